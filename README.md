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

Figures are from commit `FIGURE_COMMIT` unless a row names another run.
Timing is at the SS corner (0.63 V, 100 C) in mode `func`, with 5% derates
and 25 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
timing views are estimates.

| target | limit | result | source |
|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) | placed worst slack +74 ps, TNS 0, ideal clocks (estimate) | runs/trial.rst |
| capture to AW or AR valid | at most 7 cycles | 6 (edges from capture to the first that samples valid) | bench `+test=workload` |
| requests issued per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| 32-byte returns per cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| cells | about 50,000 planned, 100,000 bound | 51,140 after synthesis at W = 58 | runs/sizing.rst |
| SLVT share | at most 32% of cells | 2.3% after synthesis, 5.2% after placement | runs/trial.rst |
| outline | about 1.5:1, 53% starting utilization | core 162.0 x 241.9 um, 53.8% | runs/trial.rst |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow; not yet routed | |
| setup and hold in every mode, both corners | slack at least 0 | not yet run (clock tree and routing next) | |
| static IR drop, each supply | 3% at 1.25 x workload power | not yet run | |
| idle power | at most 15% of full load | not yet run | |
| isolation simulation of the final netlist | no unknown block output or always-on flip-flop | not yet run | |

The design is not signed off. Open items stand in `signoff/pending`.

## Status

Closed: the specification and interface, the design review with its covering
runs, the protocol models, the reference model, the full RTL at W = 58, the
testbench, constraints for the three modes, and the flow from synthesis
through detailed placement with its floorplan, power grid, scan swap and
stitching.

Open: clock tree synthesis, routing, GDS, the UPF, the full sign-off run, and
the project's own measurements of idle power, the isolation simulation, the
scan shift simulation, the reset simulation and the Vt mix of the final
netlist.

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
| `make function` | the testbench through the sign-off command |
| `make model` | the Murphi models (outside CI; needs the Debian package `rumur`) |

`build/` is made by the flow. Stages are rerun when the content of their
inputs changes.

## Documents

- `doc/spec.rst`: the specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering as seen at the ports
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: run table and run records
