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
[runs/README.rst](runs/README.rst) gives the commit of each run. R2 is the
routed layout of the frozen RTL, rebuilt by `make signoff` from a clean
checkout of commit 183188c, and F2 the whole sign-off run that it started. R3
is the current flow (commit 426d9cd), which differs from R2 only in the clock
tree's buffers, with the sign-off command's layout and timing checks run on
it. Timing is at the SS corner (0.63 V, 100 C) in mode `func`, with 5% derates
and 25 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
timing views are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup and hold, every mode, SS and FF | slack at least 0 | pass in all 54 items of the sign-off command's slack check; worst setup +78.5 ps (SS), worst hold +7.6 ps (FF) | R3; F2 on R2: pass, +30.3 and +8.5 ps |
| clock `clk`, setup at SS, func | 850 MHz (1.176 ns) | +43.1 ps after routing (flow's extraction); hold +22.0 ps at SS, +7.2 ps at FF | R4, runs/route4.rst |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| cells | about 50,000 planned, 1.5 times as a bound | 53,624 after synthesis at W = 58; 64,761 after routing, fill and taps apart | R3 |
| SLVT share | at most 32% of cells | 3.3% of 64,885 cells after routing | R4, `make vt-mix` |
| outline | about 1.5:1, 53% starting utilization | core 164.16 x 246.24 um, die 168.48 x 250.56 um (42,214 um2), 53.0% | R2, doc/spec.rst |
| routing | no violation, signals M1 to M7, power M8 and M9 | 0 router violations; sign-off routing, DRC and LVS pass | R3 |
| static IR drop, each supply | 3% at 1.25 x workload power (2.4% at the measured power) | VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (estimate: SRAM power from the 2.5 mW each) | R3 |
| idle power | at most 15% of full load | 2.8% (0.593 mW against 21.078 mW, routed netlist, typical corner, macros apart; estimate) | R4, `make idle-power` |
| isolation simulation | no unknown block output or always-on flip-flop | pass on the routed netlist, every VDD_SW cell unpowered | R4, `make isolation-sim` |
| scan shift through every chain | pattern at each scan output | pass, 10 chains, 15,886 flip-flops, routed netlist | R4, `make scan-shift` |
| reset, four-state | no control output unknown | pass, routed netlist | R4, `make reset-sim` |
| clock skew and insertion | skew 60 ps at SS, 40 ps at FF; insertion 450 and 300 ps | skew 47.3 ps at SS, 25.1 ps at FF; insertion 305 to 352 ps at SS | R4, `make clock-report` (R3: 61.5 ps, R2: 86.2 ps) |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at commit fa22bca (F2, on the testbench before it: 28 and 16) | `make function` |
| coverage of lines and branches | 90% | pass | F2 |

The design is not signed off. F2 passed every check that ended, but its
constraint audits (sdc, constrained, exceptions, clocks, and goals and record
after them) need about four hours on this design, and the run was stopped
before they ended, so it has no verdict line. R3 has had only the layout and
timing checks listed above. The project's clock report misses its skew limit
by 1.5 ps, which stands in `signoff/pending` with its figure.

## Status

RTL freeze: the RTL is frozen at commit a0d10af. A change to `rtl/` after it
needs a reason from a report, a review finding or a failing test, named in its
commit. Coverage runs in CI from the freeze on.

Closed: the specification and interface, the design review with its covering
runs (R1 to R18), the protocol models, the reference model, the full RTL at
W = 58, the testbench (twelve runs), constraints for the three modes, the flow
from synthesis through routing and the GDS with scan, the clock trees, port
buffers, the power grid and bumps, the UPF, the hand-off views (`make views`),
and the own checks on the routed layout. The synthesized netlist grew to
53,624 cells with the region registers; W stays at 58, the depth chosen after
the first synthesis.

Open: the clock skew of `clk` (61.5 ps against the specification's 60 ps at
SS), and a whole sign-off run of the current flow, left to finish its
constraint audits, which gives the verdict and the record of figures
(`runs/signoff.csv`).

## Use

The flow needs the installed sign-off command `signoff`, the PDK platform
under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD and Python 3 with
pytest. Synthesis, placement, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL through the sign-off command, the reference model's tests, the flow through detailed placement, equivalence of the placed netlist, the floorplan check, the own checks on the placed netlist and the early sign-off run |
| `make signoff` | every stage to the GDS and the hand-off views, then the whole sign-off run and the own checks on the routed layout (outside CI; about 5 hours on 8 threads, 4 of them in the constraint audits) |
| `make dpl` | synthesis through detailed placement into `build/luffa_omb/` |
| `make route`, `make gds` | clock trees, routing, fill and the GDS |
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
- `runs/`: run table and run records
