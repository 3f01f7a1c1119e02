# Luffa-OMB

Luffa-OMB (`luffa_omb`) is the outbound MMIO ordering bridge between one mesh
stop and one I/O stack of a many-core server CPU. It takes uncached reads,
writes and fences from the cores, keeps only the order that the ordering rules
require, issues each read and write as a single-beat AXI4 transaction, and
returns read data and acknowledgements to the mesh. It is built in ASAP7 for
850 MHz with about 53,000 cells and ten SRAM macros, on a switched supply
(VDD_SW) with an always-on region (VDD_AON) in three strips along its south,
west and east edges.

![the block without wires: SRAM macros in green, the always-on strips in blue
with their cells in yellow, pins on the die edges](runs/route5/overview.png)

## Release 1.2

Release 1.2 is a new layout of the whole tree, built from commit 932f2e7. It
mends three faults of release 1.1:

- The root clock gate of the switched region now opens in the cycle in which
  a request credit falls due, because a due credit can follow a fall of the
  drain request from the always-on region while the clock is stopped. Before,
  `mesh_req_credit` rose one cycle later with `CTRL.GATE_EN` at 1 than at 0
  after a power-on, a power-up and a drain ended by `pwr_req`. The testbench
  run `+test=credits,gate_ports` compares every port for both values of
  `GATE_EN` and fails on release 1.1's RTL (doc/verification.rst).
- Every bump of VDD_SW, VSS and VDD_AON stands on one grid of 50 um pitch,
  the package's bump pitch (2 VDD_AON, 8 VDD_SW and 10 VSS), with M9 columns
  nine straps wide. `make check-floorplan` fails on two bumps closer than
  50 um or off the common grid, and its test case with one landing moved by
  half a pitch shows it failing.
- The hand-off holds a second set of mode constraints for the hierarchical
  netlist (`luffa_omb_hier_<mode>.sdc`), in which the names of the cells that
  the netlist moves into `u_aon/u_seq` and the clamp groups are rewritten.
  `make check-views-sdc` reads each set with the netlist that it serves and
  fails on any name that matches nothing; `make test-check-views-sdc` shows
  it failing on the flat files read with the hierarchical netlist.

Run F8, the release run, is `make signoff THREADS=8 SIGNOFF_OPTIONS=--record`
in a clean checkout of 932f2e7 with an empty build folder. It rebuilt every
stage to the routed DEF with SHA-256 22051237 and the sign-off command ended:

    SIGNOFF PASS luffa_omb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The own checks that `make signoff` runs after it all passed on the same layout.
The record is [runs/signoff_f8.rst](runs/signoff_f8.rst), and the measured
IR drop, idle power and isolation results are in
[runs/measured.rst](runs/measured.rst). The commit that declares the release
adds to 932f2e7 only records, documents, this README, the figures that F8
wrote to `runs/signoff.csv`, the overview picture and a comment of the picture
rules; of these the sign-off
command reads only `runs/signoff.csv`, in its record check. Release 1.2 is not
declared to the sign-off command with `--release`, because items stay open
(below).

## Earlier releases

Release 1.1 (commit 0e61e86, run F7) was a functional ECO on the routed
layout of release 1.0 (commit 7f5c3e5, run F6) that added the handling of a
supply fault. Its RTL and testbench are now those of the tree. The ECO stage,
its patches and its sign-off configuration (`eco/`, `flow/eco.tcl`,
`scripts/eco.mk`, `scripts/eco_bench.mk`, `signoff/luffa_omb_eco.toml`) stay
in the tree but are no longer built or run in CI; they run at commit a27e6d2,
where `make signoff` rebuilds release 1.1 and `make signoff-1.0` release 1.0.
Their records are runs/signoff_f6.rst, runs/eco1.rst and runs/signoff_f7.rst.

## Targets and results

Each figure names the run or check that made it, and the run table in
[runs/README.rst](runs/README.rst) gives the commit of each run. F8 is the
release run of release 1.2; its own checks are those that `make signoff` ran
after the sign-off command, on the routed netlist and DEF. Timing is at the
SS corner (0.63 V, 100 C) in mode `func`, with 5% derates and 25 ps of setup
uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit | result | source |
|---|---|---|---|
| setup and hold, every mode, SS and FF | slack at least 0 | pass in all 54 items of the sign-off command's slack check; worst setup +53.8 ps (SS), worst hold +5.9 ps (FF) | F8 |
| constraint audits: sdc, constrained, exceptions, clocks | pass | pass: 30 of 30, 26 of 26, 3 of 3, 24 of 24; 105,683 timed endpoints, 8 exceptions over 66 endpoints | F8 |
| clock `clk`, setup at SS, func | 850 MHz (1.176 ns) | +39.4 ps after routing (flow's extraction); hold +20.1 ps at SS, +6.4 ps at FF | R5 |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | F8, bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | F8, bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | F8, bench `+test=workload` |
| cells | about 50,000 planned, at most 100,000 at sign-off | 53,382 (53,298 without buffers and ties) after synthesis (sign-off's count); 65,081 after routing, fill and taps apart | F8, `make vt-mix` |
| SLVT share | at most 32% of cells | 3.3% of 65,081 cells | F8, `make vt-mix` |
| outline | die area at most 42,215 um2, the outline of the RTL freeze | die 168.48 x 250.56 um (42,214 um2), fixed in the floorplan script; core 164.16 x 246.24 um | F8, `make check-floorplan` |
| routing | no violation, signals M1 to M7, power M8 and M9 | 0 router violations (R5); sign-off routing, DRC and LVS pass | F8 |
| bumps | 50 um pitch | every bump on one 50 um grid, closest two 50.00 um apart | F8, `make check-floorplan` |
| static IR drop, each supply | 3% at 1.25 x workload power (2.4% at the measured power) | at 1.25 x: VDD_SW 2.82%, VSS 1.78%, VDD_AON 0.64%; measured VDD_SW 2.25%, VSS 1.42%, VDD_AON 0.52% at 68.73 mW (estimate: SRAM power from the 2.5 mW each) | F8, runs/measured.rst |
| idle power | at most 15% of full load | 2.9% (0.649 mW against 22.587 mW, routed netlist with its extracted parasitics, typical corner, macros apart; estimate) | F8, `make idle-power` |
| isolation simulation | no unknown block output or always-on flip-flop | pass on the routed netlist with traffic, VDD_SW collapsing 5 ns after `pwr_good` falls, clamps closed 3.48 ns after the fall | F8, `make isolation-sim` with `--collapse` |
| warning time | `pwr_good` falls at least 5 ns before VDD_SW leaves its range | clamp path 4.31 ns at SS (three `clk` cycles and 783.5 ps to `mesh_rsp_data[174]`) | R5 and the F8 checkout, `make warning-time` |
| scan shift through every chain | pattern at each scan output | pass, 10 chains, 15,895 flip-flops | F8, `make scan-shift` |
| reset, four-state | no control output unknown | pass | F8, `make reset-sim` |
| timing model against flat timing | within a few ps | 1.6 ps at SS, 0.9 ps at FF, largest over 1,446 ports | F8, `make model-check` |
| hand-off constraints | each mode's SDC names only objects of its netlist | pass for the flat and the hierarchical set, three modes each | F8, `make check-views-sdc` |
| clock skew and insertion | skew 60 ps at SS, 40 ps at FF; insertion 450 and 300 ps | skew 48.0 ps at SS (53.2 ps at the SRAM pins), 35.0 ps at FF; insertion 306 to 373 ps at SS | F8, `make clock-report` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; survivor 19 is caught by `make gating-check` at the SRAMs' clock pins, which the sign-off bench may not reach; 100 cannot be told apart | F8; doc/verification.rst |
| coverage of lines and branches | 90% | lines 98.5% (526 of 534), branches 98.7% (236 of 239) | F8 |

## Status

RTL freeze: the RTL is frozen at commit a0d10af. A change to `rtl/` after it
needs a reason from a report, a review finding or a failing test, named in its
commit: the supply-fault handling of release 1.1 (7feabd7, 057c421, applied to
`rtl/` in dfa4d49) and the root clock gate's enable of release 1.2 (932f2e7,
the failing testbench run `gate_ports`).

Closed: the specification and interface, the design review with its covering
runs (R1 to R26), the protocol models, the reference model, the full RTL at
W = 58 with the supply-fault handling, the testbench (twelve runs, among them
the port comparison for both values of `GATE_EN`) and the gating check beside
it, constraints for the three modes, the flow from synthesis through routing
and the GDS with scan, the clock trees and their trim on trial routes, port
buffers, the power grid with every bump on the 50 um grid, the die outline
fixed in the floorplan script, the UPF with all 736 clamps, the hand-off views
(`make views`) with an abstract whose supply straps on M8 and M9 are pins,
timing models within 1.6 ps of flat timing and their clock tree arcs
reconciled with the clock report (`make clock-arcs`), a set of mode constraints for each
netlist handed off, each read with its netlist, the integration notes, the
measured results, and release 1.2 with its whole sign-off run F8 and the own
checks after it.

Open, each with its best figure and cause:

- The SRAMs have typical timing and power views only, so every SRAM path and
  their share of power, IR drop and idle power are estimates (IR drop at 1.25
  times the power 2.82% on VDD_SW and idle power 2.9%, both from F8).
- With the bumps at the required 50 um pitch, VDD_SW drops 2.82% at 1.25
  times the power inside the block, which leaves 0.18% (1.29 mV) of the 3%
  to the chip's bumps and the package (runs/measured.rst). The drop is
  largest at the north-west header register file.
- The warning time of 5 ns rests on a static timing bound of 4.31 ns at SS
  (run R5); the isolation simulation has no cell delays, and the package
  controller's own detection delay is not included.
- The port comparison of `gate_ports` runs at W = 58 only. The testbench
  holds the window depth as a constant and passes no parameter to the design,
  so W = 32 was not run. `scan_out` is left out of the comparison.
- The testbench applies no `pwr_good` pulse in DRAIN or ISOLATE, and three of
  19 hand-made mutants of the fault logic survive it (doc/verification.rst).
- `OMB_ID` still reads version 2, so software cannot tell releases 1.0, 1.1
  and 1.2 apart by it.
- Only scan shift is constrained and simulated; there is no capture mode and
  no test pattern.
- Mutant 100 survives and cannot be told apart at the ports or registers.
  Mutant 19 (`GATE_EN` held at 1 in the root gate's enable) survives in the
  sign-off command's count, because both passes of `gate_ports` then stop the
  clock alike, and `make gating-check` catches it at the SRAMs' clock pins,
  which the sign-off bench may not reach (doc/verification.rst).
- The halo and the MX orientation have not been tried in a chip floorplan,
  and the bump grid has not been checked against a package's own rules or
  lined up with the chip's bump grid.
- The sign-off command's constraint audits trace every port alone
  (runs/audit_cost.rst), so a whole run needs patience 6. In F8 the four
  audits took 2 h 03 min each, side by side, and the whole sign-off command
  2 h 03 min; F7 took 4 h 44 min for the same kind of run.
- The GDS holds the time it was written in its header, so its SHA-256
  differs from one build to the next; the routed DEF is the same byte for
  byte (runs/signoff_f6.rst).
- Duplicates: the gate_ports test sets the fabric model's latencies in the
  same four lines as the workload test, and `flow/eco.tcl` repeats the
  fill-and-check block of `flow/route_detail.tcl`; both were left as they are.

## Use

The flow needs the installed sign-off command `signoff`, the PDK platform
under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD and Python 3 with
pytest. Synthesis, placement, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL through the sign-off command, the gating check and its failing case, the reference model's tests, the flow through detailed placement, equivalence of the placed netlist, the floorplan check with its failing cases, the own checks on the placed netlist and the early sign-off run |
| `make signoff` | the routed layout, its GDS and hand-off views, the whole sign-off run of `signoff/luffa_omb.toml`, then the own checks on the routed netlist and DEF, the isolation simulation with VDD_SW collapsing 5 ns after `pwr_good` falls (outside CI; 2 h 16 min, the sign-off command 2 h 03 min of it, most of it in the constraint audits in F8) |
| `make warning-time` | the clamp path behind the warning time on the routed database (`WARNING_DATABASE` names another) |
| `make dpl` | synthesis through detailed placement into `build/luffa_omb/` |
| `make route`, `make gds` | clock trees and their trim, routing, fill and the GDS |
| `make views` | GDS, LEF abstract with VDD_SW, VDD_AON and VSS, Liberty at SS and FF, flat and hierarchical netlists, SPEF, the SDC of each mode for each netlist and the UPF, in `build/luffa_omb/views/`, with `check-views-sdc` and `check-upf` |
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
| `make overview-picture` | the README picture, into `runs/route5/` |
| `make check-views-sdc`, `make test-check-views-sdc` | each hand-off SDC set read with its netlist, and the failing case of the flat set on the hierarchical netlist |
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
