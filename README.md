# Luffa-OMB

Luffa-OMB (`luffa_omb`) is the outbound MMIO ordering bridge between one mesh
stop and one I/O stack of a many-core server CPU. It takes uncached reads,
writes and fences from the cores, keeps only the order that the ordering rules
require, issues each read and write as a single-beat AXI4 transaction, and
returns read data and acknowledgements to the mesh. It is built in ASAP7 for
850 MHz with about 51,000 cells and ten SRAM macros, on a switched supply
(VDD_SW) with an always-on region (VDD_AON) along its south edge.

![placed layout](runs/trial/place.png)

## Targets and results

Each figure names the run or check that made it; the run table in
[runs/README.rst](runs/README.rst) gives the commit of each run.
Timing is at the SS corner (0.63 V, 100 C) in mode `func`, with 5% derates
and 25 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
timing views are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup and hold, every mode, SS and FF | slack at least 0 | pass in all 54 items of the sign-off command's slack check | runs/signoff_f1.rst |
| clock `clk`, setup at SS, func | 850 MHz (1.176 ns) | +59.8 ps after routing and extraction (flow's timing); hold +24.8 ps at SS, +4.8 ps at FF | runs/route1.rst |
| placed worst slack, ideal clocks | at least -0.059 ns | +74 ps, TNS 0 | runs/trial.rst |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| cells | about 50,000 planned, 100,000 bound | 51,140 after synthesis at W = 58 | runs/sizing.rst |
| SLVT share | at most 32% of cells | 2.3% after synthesis, 4.8% after placement | `make vt-mix` |
| outline | about 1.5:1, 53% starting utilization | core 162.0 x 241.9 um, 53.8% | runs/trial.rst |
| routing | clean, signals M1 to M7, power M8 and M9 | 637 router violations at the header register files' pins; DRC 16 markers at the M9 bump pins | runs/signoff_f1.rst |
| isolation simulation | no unknown block output or always-on flip-flop | pass on the placed netlist | `make isolation-sim` |
| scan shift through every chain | pattern at each scan output | pass, 10 chains, 15,379 flip-flops | `make scan-shift` |
| reset, four-state | no control output unknown | pass | `make reset-sim` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | `make function` |
| static IR drop, each supply | 3% at 1.25 x workload power (2.4% at the measured power) | VDD_SW 4.91%, VSS 4.69%, fails | runs/signoff_f1.rst |
| idle power | at most 15% of full load | 1.5% (0.299 mW against 20.27 mW, routed netlist, typical corner, macros apart; estimate) | `make idle-power` with POWER_NETLIST and POWER_DEF set to the routed stage |

The design is not signed off: the sign-off run F1 failed on routing, LVS
shorts, port buffers, IR drop and DRC at the bump pins. Each miss stands in
`signoff/pending` with its figure.

## Status

Closed: the specification and interface, the design review with its covering
runs, the protocol models, the reference model, the full RTL at W = 58, the
testbench (twelve runs, mutants and coverage above their bars), constraints
for the three modes, the flow from synthesis through detailed placement with
its floorplan, power grid, scan swap and stitching, the UPF, and the own
checks of scan shift, reset, isolation and Vt mix.

Open: clean detailed routing (637 router violations at the header register
files' pin column), the full sign-off run and its pending list, IR drop, the
hand-off views (LEF, Liberty, a hierarchical netlist matching the UPF, SPEF),
and RTL freeze.

## Use

The flow needs the installed sign-off command `signoff`, the PDK platform
under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD and Python 3 with
pytest. Synthesis, placement, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: testbench on the RTL through the sign-off command, the reference model's tests, the flow through detailed placement, equivalence of the placed netlist, the floorplan check and the early sign-off run |
| `make dpl` | synthesis through detailed placement into `build/luffa_omb/` |
| `make picture` | the placed layout as `build/luffa_omb/place.png` |
| `make function` | testbench and mutants on the RTL through the sign-off command |
| `make own-checks` | scan shift, reset, isolation and Vt mix on the placed netlist |
| `make idle-power` | idle against full-load standard-cell power |
| `make route`, `make gds` | clock tree, routing, fill and the GDS (outside CI; the route stage fails while router violations remain) |
| `signoff run signoff/luffa_omb.toml` | the whole sign-off run on the routed layout |
| `make model` | the Murphi models (outside CI; needs the Debian package `rumur`) |

`build/` is made by the flow. Stages are rerun when the content of their
inputs changes.

## Documents

- `doc/spec.rst`: the specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering as seen at the ports
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: run table and run records
