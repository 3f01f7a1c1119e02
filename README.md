# Luffa-OMB

Luffa-OMB (`luffa_omb`) is the outbound MMIO ordering bridge between one mesh
stop and one I/O stack of a many-core server CPU. It takes uncached reads,
writes and fences from the cores, keeps only the order that the ordering rules
require, issues each read and write as a single-beat AXI4 transaction, and
returns read data and acknowledgements to the mesh. It is built in ASAP7 for
850 MHz with about 54,000 cells and ten SRAM macros, on a switched supply
(VDD_SW) with an always-on region (VDD_AON) in three strips along its south,
west and east edges.

![the block without wires: SRAM macros in green, the always-on strips in blue
with their cells in yellow, pins on the die edges](runs/eco1/overview.png)

## Release 1.2, in progress

Release 1.1 (built from commit 0e61e86, signed off in run F7) is the signed-off
release. The figures and pictures below are release 1.1's. Release 1.2 is a new
layout of the tree and is not signed off. Its state at this commit:

- `rtl/` and `tb/` now hold release 1.1's RTL and testbench. The ECO of release
  1.1 (`eco/`, `flow/eco.tcl`, `scripts/eco.mk`, `scripts/eco_bench.mk`,
  `signoff/luffa_omb_eco.toml`) is no longer built or run in CI, and runs at
  commit a27e6d2.
- Bumps: every bump now stands on one 50 um grid (2 VDD_AON, 8 VDD_SW and 10
  VSS), and the floorplan check fails on two bumps closer than 50 um. The
  sign-off command's ir and power checks alone (run I1, `--only ir,power` on
  the layout of commit 4808aaa, not a whole run) read 2.25% on VDD_SW, 1.42% on
  VSS and 0.52% on VDD_AON against 2.4%, that is 2.82%, 1.78% and 0.64% at 1.25
  times the workload's power of 68.73 mW. The specification's Power grid
  section and the integration notes' Supplies and bumps section still describe
  the map of release 1.1.
- The views step writes a second set of mode constraints for the hierarchical
  netlist and reads each set with its netlist (`make check-views-sdc`). It has
  not yet run on a routed layout.
- Open: the request credit that the root clock gate delays by one cycle when
  `CTRL.GATE_EN` is 1. Taking `credit_pending` into the gate's enable makes the
  testbench set `reset_aon,reset_aon_power` fail (pwr_ack rose without a
  power-down request), so that change is reverted until its cause is found.
  The testbench run that compares the ports for both values of `GATE_EN` is
  not yet in the tree.
- Open: a whole sign-off run of release 1.2.

## Release 1.1

Release 1.1 adds the handling of a supply fault (a fall of `pwr_good` while
the block may be running) as a functional ECO on the routed layout of release
1.0. It changes only the always-on region:

- `pwr_good` has a two-flip-flop synchronizer of its own on `clk`, so the
  clamps close on a `clk` edge at most three cycles after it falls. The
  package controller must drop `pwr_good` at least 5 ns before VDD_SW leaves
  its range; the path behind that figure takes 4.36 ns at SS on the ECO's
  layout (`make warning-time`).
- A fault that either clock domain samples always leads to the whole fault
  sequence: clamps closed, the switched region held in reset, `pwr_ack` high
  and `STATUS.FAULT` set.
- The block stays off until software clears `STATUS.FAULT` (bit 5, written
  with 1 while the block is held off) or `rst_n` resets it, after the AXI path
  and the mesh stop's side have been reset (integration notes, Supply faults).
- Every port, budget and clamp value and the planned power-down and power-up
  stay as in release 1.0.

Release 1.0's RTL and testbench stay as they are. The RTL and testbench
changes are `eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to
a copy. `make eco` rebuilds release 1.0, checks that its routed DEF is
release 1.0's (SHA-256 b1f12914), and runs the scripted ECO stage
(`flow/eco.tcl` with the patch `eco/release_1_1.tcl`), which adds 40 cells in
the south always-on strip, moves no cell of release 1.0 and reroutes 72 nets
(runs/eco1.rst). The sign-off configuration of release 1.1 is
`signoff/luffa_omb_eco.toml`: release 1.0's limits, a `[frozen]` table that
keeps placement, pins and outline of release 1.0, the equivalence checks
against the resynthesized RTL of release 1.1, and its own targets (no cell of
release 1.0 moved or removed, at most 100 cells added).

Release 1.1 is built from commit 0e61e86. Run F7, the release run, is
`make signoff THREADS=8 SIGNOFF_OPTIONS=--record` in a clean checkout of that
commit: it rebuilt release 1.0's routed DEF (SHA-256 b1f12914), ran the ECO to
the ECO's routed DEF (SHA-256 8bc27de2), and the sign-off command ended:

    SIGNOFF PASS luffa_omb_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The frozen check found placement, pins and outline of release 1.0 unchanged,
with 40 cells added and 80 nets rerouted (the frozen check's count, where the
ECO stage's router counts 72), and the equivalence checks proved
the ECO's netlist equal to the resynthesized RTL of release 1.1. The record is
[runs/signoff_f7.rst](runs/signoff_f7.rst), with a table of release 1.0
against release 1.1. Each new bench test fails on release 1.0 and passes on
release 1.1 (runs/bench_1_1.rst), and the isolation simulation with VDD_SW
collapsing at the warning time fails on release 1.0 and passes on release 1.1
(runs/isolation_1_1.rst). The commit that declares the release adds to
0e61e86 only records, documents, the README, the figures that F7 wrote to
`runs/signoff.csv`, the `warning-time` target with its script, and the
picture options; of these the sign-off command reads only `runs/signoff.csv`,
in its record check. Release 1.1 is not declared to the sign-off command with
`--release`, because items stay open (below).

## Release 1.0

Release 1.0 is built from commit 7f5c3e5. Run F6, the release run, is
`make signoff THREADS=8 SIGNOFF_OPTIONS=--record` from a clean checkout of
that commit with an empty build folder: it rebuilt every stage, came to the
routed DEF of R4 (SHA-256 b1f12914), and the sign-off command ended:

    SIGNOFF PASS luffa_omb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The own checks that `make signoff` runs after it passed on the same layout.
The record of F6 is [runs/signoff_f6.rst](runs/signoff_f6.rst), the measured
IR drop, idle power and isolation results are in
[runs/measured.rst](runs/measured.rst), and the notes for the chip team, with
the hand-off views and the commands that build them, are
[doc/integration.rst](doc/integration.rst). `make signoff THREADS=8` from a
clean checkout of the commit that declares the release rebuilds the same
routed DEF and compares its figures with those in `runs/signoff.csv`. The
commit that declares the release adds to 7f5c3e5 only F6's record, the figures
that F6 wrote to `runs/signoff.csv` and edits of this README, the run table,
the measured results and the integration notes; none of them is an input of a
stage, and the sign-off command reads only `runs/signoff.csv`, in its record
check. From 7f5c3e5 itself, whose `runs/signoff.csv` lacks the four audit
figures, the run needs `SIGNOFF_OPTIONS=--record`, as F6 had. Release 1.0 is
not declared to the sign-off command with `--release`, because items stay open
(below).

## Targets and results

Each figure names the run or check that made it, and the run table in
[runs/README.rst](runs/README.rst) gives the commit of each run. F7 is the
release run of release 1.1 and F6 that of release 1.0; their own checks are
those that `make signoff` ran after the sign-off command, on the routed
netlist and DEF. Timing is at the SS
corner (0.63 V, 100 C) in mode `func`, with 5% derates and 25 ps of setup
uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | limit | result | source |
|---|---|---|---|
| setup and hold, every mode, SS and FF | slack at least 0 | pass in all 54 items of the sign-off command's slack check; worst setup +57.0 ps (SS), worst hold +7.9 ps (FF) | F7 (F6: +57.6, +6.7) |
| constraint audits: sdc, constrained, exceptions, clocks | pass | pass: 30 of 30, 26 of 26, 3 of 3, 24 of 24 | F7 |
| clock `clk`, setup at SS, func | 850 MHz (1.176 ns) | +43.1 ps after routing (flow's extraction); hold +22.0 ps at SS, +7.2 ps at FF | R4, runs/route4.rst |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | F7, bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | F7, bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | F7, bench `+test=workload` |
| cells | about 50,000 planned, at most 100,000 at sign-off | 53,227 after resynthesis of release 1.1 (sign-off's count; 53,614 for release 1.0); 64,925 after the ECO's routing, fill and taps apart (64,885 for release 1.0) | F7, F6 |
| SLVT share | at most 32% of cells | 3.3% of 64,925 cells after the ECO | F7, `make vt-mix` |
| outline | die area at most 42,215 um2, the outline of the RTL freeze | die 168.48 x 250.56 um (42,214 um2), fixed in the floorplan script; core 164.16 x 246.24 um, 53.0% at the floorplan, 58.6% after routing | F6, R4, `make check-floorplan` |
| routing | no violation, signals M1 to M7, power M8 and M9 | 0 router violations (R4, E1); sign-off routing, DRC and LVS pass | F7 |
| frozen layout of release 1.0 | placement, pins and outline unchanged | 0 changes; 40 cells added, 0 moved, removed or resized; 80 nets rerouted | F7 |
| static IR drop, each supply | 3% at 1.25 x workload power (2.4% at the measured power) | at 1.25 x: VDD_SW 1.51%, VSS 1.57%, VDD_AON 0.57%; measured VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (estimate: SRAM power from the 2.5 mW each) | F7, runs/measured.rst |
| idle power | at most 15% of full load | 3.0% (0.679 mW against 22.798 mW, routed netlist with its extracted parasitics, typical corner, macros apart; estimate); release 1.0 2.8% with parasitics from placement | F7, `make idle-power` |
| isolation simulation | no unknown block output or always-on flip-flop | pass on the ECO's routed netlist with traffic, VDD_SW collapsing 5 ns after `pwr_good` falls, clamps closed 3.48 ns after the fall; release 1.0's netlist fails it | F7, `make isolation-sim` with `--collapse` |
| scan shift through every chain | pattern at each scan output | pass, 10 chains, 15,895 flip-flops, the ECO's routed netlist | F7, `make scan-shift` |
| reset, four-state | no control output unknown | pass, the ECO's routed netlist | F7, `make reset-sim` |
| timing model against flat timing | within a few ps | 1.6 ps at SS, 0.8 ps at FF, largest over 1,446 ports | F7, `make model-check` |
| clock skew and insertion | skew 60 ps at SS, 40 ps at FF; insertion 450 and 300 ps | skew 47.3 ps at SS, 25.1 ps at FF; insertion 305 to 352 ps at SS | F7, `make clock-report` (R3: 61.5 ps, R2: 86.2 ps) |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 on release 1.1; survivor 19 is caught by `make gating-check` at the SRAMs' clock pins, which the sign-off bench may not reach; 100 (99 in release 1.0) cannot be told apart | F7; doc/verification.rst |
| coverage of lines and branches | 90% | lines 98.5%, branches 98.7% | F7 |

## Status

RTL freeze: the RTL is frozen at commit a0d10af. A change to `rtl/` after it
needs a reason from a report, a review finding or a failing test, named in its
commit. Release 1.1 leaves `rtl/` as it is; its RTL is `eco/rtl.patch`, whose
commits name their reasons (7feabd7, 057c421). Coverage runs in CI from the
freeze on, for release 1.0 and for the RTL copy of release 1.1.

Closed: the specification and interface, the design review with its covering
runs (R1 to R26), the protocol models, the reference model, the full RTL at
W = 58, the testbench (twelve runs) and the gating check beside it,
constraints for the three modes, the flow from synthesis through routing and
the GDS with scan, the clock trees and their trim on trial routes, port
buffers, the power grid and bumps, the die outline fixed in the floorplan
script, the UPF with all 736 clamps, the hand-off views (`make views`) with an
abstract whose supply straps on M8 and M9 are pins and timing models within
1.6 ps of flat timing (runs/timing_model.rst, runs/handoff.rst), the models'
clock tree arcs reconciled with the clock report (`make clock-arcs`), the
integration notes, the measured results, and release 1.0 with its whole
sign-off run F6. For release 1.1: the supply-fault RTL and its testbench as
patches, each new test failing on release 1.0, the ECO stage on release 1.0's
routed database, equivalence of the ECO's netlist with the RTL of release 1.1,
the isolation simulation with VDD_SW collapsing at the warning time and the
measured lengths of the power handshakes (runs/isolation_1_1.rst), the
warning time, idle power on routed parasitics, the pictures, and the own
checks on the ECO's layout (scan shift of 15,895 flip-flops, reset,
isolation, Vt mix, clock report, idle power, floorplan, UPF and model check,
all passed in F7), and release 1.1 with its whole sign-off run F7.

Open, each with its best figure and cause:

- The SRAMs have typical timing and power views only, so every SRAM path and
  their share of power, IR drop and idle power are estimates (IR drop at 1.25
  times the power 1.57% at worst and idle power 3.0%, both from F7).
- The warning time of 5 ns rests on a static timing bound of 4.36 ns at SS;
  the isolation simulation has no cell delays, and the package controller's
  own detection delay is not included.
- The testbench applies no `pwr_good` pulse in DRAIN or ISOLATE, and three of
  19 hand-made mutants of the fault logic survive it (doc/verification.rst).
- `OMB_ID` still reads version 2 in release 1.1, so software cannot tell the
  releases apart by it.
- Only scan shift is constrained and simulated; there is no capture mode and
  no test pattern.
- Mutant 99 of release 1.0 (100 in release 1.1) survives and cannot be told
  apart at the ports or registers. Mutant 19 survives in the sign-off
  command's count, and `make gating-check` catches it at the SRAMs' clock
  pins, which the sign-off bench may not reach (doc/verification.rst).
- The halo, the MX orientation and the bump spacing have not been tried in a
  chip floorplan or against a package rule.
- The sign-off command's constraint audits trace every port alone and take
  about four hours a mode on this design (runs/audit_cost.rst), so a whole
  run needs patience 6 and about five hours (4 h 44 min for the sign-off
  command in F7, 4 h 42 min for its audits with other work beside them).
- The GDS holds the time it was written in its header, so its SHA-256
  differs from one build to the next; the routed DEF is the same byte for
  byte (runs/signoff_f6.rst).

## Use

The flow needs the installed sign-off command `signoff`, the PDK platform
under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD and Python 3 with
pytest. Synthesis, placement, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on the RTL through the sign-off command, the gating check and its failing case, the reference model's tests, the flow through detailed placement, equivalence of the placed netlist, the floorplan check, the own checks on the placed netlist and the early sign-off run, all for release 1.0; then testbench, coverage and mutants on the RTL copy of release 1.1 and the new tests run on release 1.0's RTL, where each must fail |
| `make signoff` | release 1.1: release 1.0 to its routed layout, the ECO, its GDS and hand-off views, then the whole sign-off run of `signoff/luffa_omb_eco.toml` and the own checks on the ECO's layout, the isolation simulation with VDD_SW collapsing 5 ns after `pwr_good` falls (outside CI; 5 h 06 min in F7, the sign-off command 4 h 44 min of it, most of it in the constraint audits) |
| `make signoff-1.0` | the same for release 1.0 and `signoff/luffa_omb.toml` (F6 took 4 h 53 min) |
| `make eco` | release 1.0's routed layout, checked against its DEF's SHA-256, and the ECO stage into `build/luffa_omb_eco/` |
| `make eco-gds`, `make eco-views` | the GDS and the hand-off views of the ECO's layout |
| `make eco-src`, `make eco-synth` | the RTL and testbench copy of release 1.1 with `eco/*.patch` applied, and its synthesis with release 1.0's settings |
| `make equiv-eco` | the ECO's routed netlist against the RTL of release 1.1 |
| `make eco-function` | testbench, coverage and mutants on the RTL of release 1.1 through the sign-off command |
| `make eco-bench-on-1.0` | each new or changed test of release 1.1 on release 1.0's RTL; fails unless every one fails |
| `make warning-time` | the clamp delay behind the warning time on the ECO's layout (`WARNING_DATABASE` names another) |
| `make eco-pictures` | the README picture and the close-up of the ECO's cells |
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
