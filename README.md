# Luffa-OMB

Luffa-OMB (`luffa_omb`) is the outbound MMIO ordering bridge between one mesh
stop and one I/O stack of a many-core server CPU. It takes uncached reads,
writes and fences from the cores, keeps only the order that the ordering rules
require, issues each read and write as a single-beat AXI4 transaction, and
returns read data and acknowledgements to the mesh. It is built in ASAP7 for
850 MHz with about 54,000 cells and ten SRAM macros, on a switched supply
(VDD_SW) with an always-on region (VDD_AON) along its south edge.

![routed layout](runs/route4/route.png)

## Targets and results

Each figure names the run or check that made it. The run table in
[runs/README.rst](runs/README.rst) gives the commit of each run. R4 is the
routed layout of the frozen RTL through the current flow, rebuilt by `make
signoff` from a clean checkout of commit 9fce551, and F4 the whole sign-off
run that it started. Later commits rebuild the same routed layout. Timing is
at the SS corner (0.63 V, 100 C) in mode `func`, with 5% derates and 25 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only timing views
are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup and hold, every mode, SS and FF | slack at least 0 | pass in all 54 items of the sign-off command's slack check; worst setup +57.6 ps (SS), worst hold +6.7 ps (FF) | F4 |
| clock `clk`, setup at SS, func | 850 MHz (1.176 ns) | +43.1 ps after routing (flow's extraction); hold +22.0 ps at SS, +7.2 ps at FF | R4, runs/route4.rst |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| cells | about 50,000 planned, 1.5 times as a bound | 53,614 after synthesis at W = 58 (sign-off's count); 64,885 after routing, fill and taps apart | F4; R4, `make vt-mix` |
| SLVT share | at most 32% of cells | 3.3% of 64,885 cells after routing | R4, `make vt-mix` |
| outline | about 1.5:1, 53% starting utilization | core 164.16 x 246.24 um, die 168.48 x 250.56 um (42,214 um2), 53.0%; 58.6% after routing | R4, `make check-floorplan` |
| routing | no violation, signals M1 to M7, power M8 and M9 | 0 router violations; sign-off routing, DRC and LVS pass | R4, F4 |
| static IR drop, each supply | 3% at 1.25 x workload power (2.4% at the measured power) | VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (estimate: SRAM power from the 2.5 mW each) | F4 |
| idle power | at most 15% of full load | 2.8% (0.593 mW against 21.078 mW, routed netlist, typical corner, macros apart; estimate) | R4, `make idle-power` |
| isolation simulation | no unknown block output or always-on flip-flop | pass on the routed netlist through a power-down handshake and a supply fault, every VDD_SW cell unpowered and its state lost | R4, `make isolation-sim` at commit 1567805 |
| scan shift through every chain | pattern at each scan output | pass, 10 chains, 15,886 flip-flops, routed netlist | R4, `make scan-shift` |
| reset, four-state | no control output unknown | pass, routed netlist | R4, `make reset-sim` |
| clock skew and insertion | skew 60 ps at SS, 40 ps at FF; insertion 450 and 300 ps | skew 47.3 ps at SS, 25.1 ps at FF; insertion 305 to 352 ps at SS | R4, `make clock-report` (R3: 61.5 ps, R2: 86.2 ps) |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; survivors 19 and 99 cannot be told apart at the ports | F4 |
| coverage of lines and branches | 90% | pass | F4 |

The design is not signed off. F4 ended `SIGNOFF FAIL`: 24 checks passed and
four could not finish. The constraint audits (sdc, constrained, exceptions and
clocks) trace each of the 1,472 ports alone on the routed layout, and a mode
needs about six hours on one thread, so each ran out of its 180 minutes. This
is a limit of the sign-off command on a design of this size, not a miss found
in the design. The four now stand in `signoff/pending` as tool rows, which
no run has read yet. The early run of the sign-off command on
R4's routed DEF, which traces the bits of a bus together, passes sdc,
constrained and exceptions, and `make clock-report` stands in for clocks.
The own checks pass on R4.

## Status

RTL freeze: the RTL is frozen at commit a0d10af. A change to `rtl/` after it
needs a reason from a report, a review finding or a failing test, named in its
commit. Coverage runs in CI from the freeze on.

Closed: the specification and interface, the design review with its covering
runs (R1 to R18), the protocol models, the reference model, the full RTL at
W = 58, the testbench (twelve runs), constraints for the three modes, the flow
from synthesis through routing and the GDS with scan, the clock trees and
their trim on trial routes, port buffers, the power grid and bumps, the UPF,
the hand-off views (`make views`), the own checks on the routed layout, and a
whole sign-off run (F4). The synthesized netlist grew to 53,624 cells with the
region registers (53,614 by the sign-off command's count); W stays at 58, the
depth chosen after the first synthesis.

Open: the four constraint audits, which need a run of about seven hours
(sign-off's `patience` raised to 7 or more) to give a verdict. Known gaps,
each written down where it belongs:

- The SRAMs have typical timing views only, so every SRAM path and their
  share of power and IR drop are estimates.
- The scan-out clamps are not listed in the UPF (specification, power intent).
- The isolation simulation runs no traffic, so requests lost in a supply
  fault are not simulated (specification, own checks).
- Mutants 19 and 99 survive and cannot be told apart at the ports
  (runs/signoff_f4.rst).

## Use

The flow needs the installed sign-off command `signoff`, the PDK platform
under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD and Python 3 with
pytest. Synthesis, placement, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL through the sign-off command, the reference model's tests, the flow through detailed placement, equivalence of the placed netlist, the floorplan check, the own checks on the placed netlist and the early sign-off run |
| `make signoff` | every stage to the GDS and the hand-off views, then the whole sign-off run and the own checks on the routed layout (outside CI; about 4 hours on 8 threads, 3 of them in the constraint audits, which run out of time) |
| `make dpl` | synthesis through detailed placement into `build/luffa_omb/` |
| `make route`, `make gds` | clock trees and their trim, routing, fill and the GDS |
| `make views` | GDS, LEF abstract with VDD_SW, VDD_AON and VSS, Liberty at SS and FF, flat and hierarchical netlists, SPEF, the SDC of each mode and the UPF, in `build/luffa_omb/views/` |
| `make function` | testbench, coverage and mutants on the RTL through the sign-off command |
| `make own-checks` | scan shift, reset, isolation and Vt mix (on the placed netlist unless `CHECKS_NETLIST` names another) |
| `make clock-report` | skew and insertion delay of both clocks on the routed layout |
| `make idle-power` | idle against full-load standard-cell power |
| `make check-upf` | every element that the UPF names, in the hierarchical netlist |
| `make picture`, `make route-picture` | the placed and routed layout as PNG |
| `make model` | the Murphi models (outside CI; needs the Debian package `rumur`) |

`build/` is made by the flow. Stages are rerun when the content of their
inputs changes.

## Documents

- `doc/spec.rst`: the specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering as seen at the ports
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/verification.rst`: the testbench, its runs, the gating check and the mutants
- `doc/integration.rst`: notes for integrating the block into the chip
- `runs/`: run table and run records
