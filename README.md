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
run that it started. Later commits rebuild the same routed layout (routed DEF
SHA-256 b1f12914); A1 ran the constraint audits on it at commit 5e41df2, and
the views and the model check come from `make views` at commit 9c7c4f0. Timing is
at the SS corner (0.63 V, 100 C) in mode `func`, with 5% derates and 25 ps of
setup uncertainty. Figures that rest on the SRAMs' typical-only timing views
are estimates.

| target | limit | result | source |
|---|---|---|---|
| constraint audits: sdc, constrained, exceptions, clocks | pass | pass: 30 of 30, 26 of 26, 3 of 3, 24 of 24; port registers within 24.5 ps of the mean clock arrival at SS | A1, runs/audits_a1.rst |
| setup and hold, every mode, SS and FF | slack at least 0 | pass in all 54 items of the sign-off command's slack check; worst setup +57.6 ps (SS), worst hold +6.7 ps (FF) | F4 |
| clock `clk`, setup at SS, func | 850 MHz (1.176 ns) | +43.1 ps after routing (flow's extraction); hold +22.0 ps at SS, +7.2 ps at FF | R4, runs/route4.rst |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| cells | about 50,000 planned, 1.5 times as a bound | 53,614 after synthesis at W = 58 (sign-off's count); 64,885 after routing, fill and taps apart | F4; R4, `make vt-mix` |
| SLVT share | at most 32% of cells | 3.3% of 64,885 cells after routing | R4, `make vt-mix` |
| outline | die area at most 42,215 um2, the outline of the RTL freeze | die 168.48 x 250.56 um (42,214 um2), fixed in the floorplan script; core 164.16 x 246.24 um, 53.0% at the floorplan, 58.6% after routing | R4, `make check-floorplan` |
| routing | no violation, signals M1 to M7, power M8 and M9 | 0 router violations; sign-off routing, DRC and LVS pass | R4, F4 |
| static IR drop, each supply | 3% at 1.25 x workload power (2.4% at the measured power) | VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (estimate: SRAM power from the 2.5 mW each) | F4 |
| idle power | at most 15% of full load | 2.8% (0.593 mW against 21.078 mW, routed netlist, typical corner, macros apart; estimate) | R4, `make idle-power` |
| isolation simulation | no unknown block output or always-on flip-flop | pass on the routed netlist through a power-down handshake and a supply fault, every VDD_SW cell unpowered and its state lost | R4, `make isolation-sim` at commit 1567805 |
| scan shift through every chain | pattern at each scan output | pass, 10 chains, 15,886 flip-flops, routed netlist | R4, `make scan-shift` |
| reset, four-state | no control output unknown | pass, routed netlist | R4, `make reset-sim` |
| timing model against flat timing | within a few ps | 1.6 ps at SS, 0.8 ps at FF, largest over 1,446 ports | R4, `make model-check` |
| clock skew and insertion | skew 60 ps at SS, 40 ps at FF; insertion 450 and 300 ps | skew 47.3 ps at SS, 25.1 ps at FF; insertion 305 to 352 ps at SS | R4, `make clock-report` (R3: 61.5 ps, R2: 86.2 ps) |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; survivor 19 is caught by `make gating-check` at the SRAMs' clock pins, which the sign-off bench may not reach; 99 cannot be told apart | F4; doc/verification.rst |
| coverage of lines and branches | 90% | pass | F4 |

The design is not yet signed off by a whole run. F4 ended `SIGNOFF FAIL`: 24
checks passed and the four constraint audits (sdc, constrained, exceptions and
clocks) ran out of their 180 minutes. Each traces every port alone, which costs
about 8 s an input on this design, because clock reconvergence pessimism
removal keeps a path for each launching register near the worst at all 31,772
endpoints (runs/audit_cost.rst). Run A1 then ran the four alone on R4's routed
layout with patience 6, and all four passed: sdc 30 of 30, constrained 26 of
26, exceptions 3 of 3 and clocks 24 of 24, in 4 h 29 min, the longest mode
4 h 08 min (runs/audits_a1.rst), so their rows left `signoff/pending`, which
is removed. The own checks pass on R4.

## Status

RTL freeze: the RTL is frozen at commit a0d10af. A change to `rtl/` after it
needs a reason from a report, a review finding or a failing test, named in its
commit. Coverage runs in CI from the freeze on.

Closed: the specification and interface, the design review with its covering
runs (R1 to R18), the protocol models, the reference model, the full RTL at
W = 58, the testbench (twelve runs) and the gating check beside it,
constraints for the three modes, the flow from synthesis through routing and
the GDS with scan, the clock trees and their trim on trial routes, port
buffers, the power grid and bumps, the die outline fixed in the floorplan
script, the UPF with all 736 clamps, the hand-off views (`make views`) with an
abstract whose supply straps on M8 and M9 are pins and timing models within
1.6 ps of flat timing (runs/timing_model.rst, runs/handoff.rst), the
integration notes, the own checks on the routed layout, and the cost of the
constraint audits (runs/audit_cost.rst). The synthesized netlist has 53,624
cells with the region registers (53,614 by the sign-off command's count).

Open: a whole `make signoff` run of this commit with patience 6, started first
in a session (about five hours, going by F4 and A1), the record of the IR drop,
idle power and isolation results from that run, and the release 1.0 that it
would judge. Known gaps, each written down where it belongs:

- The SRAMs have typical timing views only, so every SRAM path and their
  share of power and IR drop are estimates.
- The isolation simulation runs no traffic, so requests lost in a supply
  fault are not simulated (specification, own checks).
- The recovery of the AXI side from a supply fault is not specified: a
  clamped valid may leave an R or B owed by the fabric (integration notes,
  open items).
- Only scan shift is constrained and simulated; there is no capture mode and
  no test pattern.
- Mutant 99 survives and cannot be told apart at the ports or registers.
  Mutant 19 survives in the sign-off command's count, and `make gating-check`
  catches it at the SRAMs' clock pins, which the sign-off bench may not
  reach (doc/verification.rst).

## Use

The flow needs the installed sign-off command `signoff`, the PDK platform
under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD and Python 3 with
pytest. Synthesis, placement, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL through the sign-off command, the gating check and its failing case, the reference model's tests, the flow through detailed placement, equivalence of the placed netlist, the floorplan check, the own checks on the placed netlist and the early sign-off run |
| `make signoff` | every stage to the GDS and the hand-off views, then the whole sign-off run and the own checks on the routed layout, the model check included (outside CI; the constraint audits alone take 4 to 5 hours, runs/audits_a1.rst) |
| `make dpl` | synthesis through detailed placement into `build/luffa_omb/` |
| `make route`, `make gds` | clock trees and their trim, routing, fill and the GDS |
| `make views` | GDS, LEF abstract with VDD_SW, VDD_AON and VSS, Liberty at SS and FF, flat and hierarchical netlists, SPEF, the SDC of each mode and the UPF, in `build/luffa_omb/views/` |
| `make function` | testbench, coverage and mutants on the RTL through the sign-off command |
| `make gating-check` | the core clock at the SRAM banks with clock gating on and off, on the RTL (in CI, with `test-gating-check` on mutant 19) |
| `make model-check` | each corner's timing model against flat timing of the routed block, port by port |
| `make check-abstract` | supply pins on M8 and M9, M1 to M7 obstructed, signal pins on their edges |
| `make trace-cost` | the time of one constraint-audit trace on a sign-off run's layout |
| `make own-checks` | scan shift, reset, isolation and Vt mix (on the placed netlist unless `CHECKS_NETLIST` names another) |
| `make clock-report` | skew and insertion delay of both clocks on the routed layout |
| `make clock-arcs` | the models' clock tree arcs against the block, and their difference from the clock report split by cause |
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
