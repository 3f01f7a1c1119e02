Sign-off run F8: the release run of release 1.2
===============================================

The whole sign-off run of release 1.2, started by

::

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record

in a clean checkout of commit 932f2e7 that stood beside the project's folder,
with an empty build folder, so that the lock check compared it with the lock.
``make signoff`` built every stage from synthesis to the routed layout, its
GDS and the hand-off views from 18:15 to 18:24 on 2026-12-22. The routed DEF
has SHA-256 22051237, the same as run R5 in the project's folder. The GDS
holds the time it was written (SHA-256 b3efacca75712d68 in this run). The
views step read each hand-off SDC set with its own netlist (three files each,
no warning) and proved the hierarchical netlist equal to the flat one.

The sign-off command ran from 18:24 to 20:27 (2 h 03 min) with patience 6 on
8 of the machine's 15 cores, on ``signoff/luffa_omb.toml``, and ended as
below. Beside it the machine ran the CI of the same commit (``.ci/run`` in a
clean clone, passed in 7.5 min), a run of the sign-off command's ir and power
checks on the same DEF in the project's folder, and the own checks there. The
four constraint audits took 2 h 03 min each, side by side, against 4 h 42 min
in F7.

::

   SIGNOFF PASS luffa_omb: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

=============  =======  ===========================================================
check          result   figure or note
=============  =======  ===========================================================
goals          pass     3 of 3; issue and return rate 1, die area 42,214 um2
                        (at most 42,215)
equiv, rtl     pass     6 of 6 each, with scan_en and scan_mode at 0; 2,412 of
                        2,412 macro inputs proved equal
slack          pass     54 of 54 items; worst setup +53.8 ps (SS), worst hold
                        +5.9 ps (FF)
audits         pass     sdc 30 of 30, constrained 26 of 26, exceptions 3 of 3 and
                        clocks 24 of 24; 105,683 timed endpoints, 8 exceptions
                        over 66 endpoints
crossings      pass     10 of 10; 13 crossings
electrical     pass     19 of 19
routing        pass     6 of 6; 0 router violations, no net above M9
drc            pass     3 of 3; 258 rules, 0 violations
lvs            pass     7 of 7; SRAMs as black boxes, metal traced to the pins,
                        0 of 68,012 nets open
ir             pass     VDD_SW 2.25%, VSS 1.42%, VDD_AON 0.52% (limit 2.4%)
power          pass     4 of 4; 68.73 mW, 51.40 mW of it in the SRAMs at 2.5 mW
                        each, an estimate
grid, macros   pass     9 of 9 and 11 of 11
structure      pass     7 of 7, with the listed constant outputs and unread inputs
design, bench  pass     14 of 14 and 16 of 16; twelve runs, ``gate_ports`` among
                        them
gatesim        pass     24 of 24, synthesized and final netlists, four start
                        states
coverage       pass     3 of 3; lines 98.5% (526 of 534), branches 98.7% (236 of
                        239)
mutants        pass     2 of 2; 29 of 30 and 19 of 20 caught; survivors 19 and 100
size           pass     2 of 2; 53,382 cells (53,298 without buffers and ties)
placement      pass     4 of 4
corners,       pass     14 of 14 and 3 of 3
parasitics
lock           pass     2 of 2
record         N/A      16 figures written to ``runs/signoff.csv``
                        (``--record``), not compared
antenna        N/A      the kit has no antenna rules
frozen,        N/A      nothing of the kind is configured
levels,
rebuilt,
faults
=============  =======  ===========================================================

Release 1.1 against release 1.2
-------------------------------

====================================  ====================  ====================
figure                                release 1.1 (F7)      release 1.2 (F8)
====================================  ====================  ====================
setup slack, worst (SS)               +57.0 ps              +53.8 ps
hold slack, worst (FF)                +7.9 ps               +5.9 ps
bumps                                 39, columns 25 um     20, one 50 um grid
                                      apart
IR drop VDD_SW, VSS, VDD_AON          1.21%, 1.26%, 0.46%   2.25%, 1.42%, 0.52%
power on the workload                 68.77 mW              68.73 mW
cells after synthesis                 53,227                53,382
cells after routing, fill and taps    64,925                65,081
apart
wire length                           790,495 um (1.0)      786,093 um
clamp path behind the warning time    4.36 ns               4.31 ns
first request credit, ``GATE_EN`` 1   one cycle after       same cycle as
                                      ``GATE_EN`` 0         ``GATE_EN`` 0
====================================  ====================  ====================

Release 1.1's wire length is release 1.0's, the figure that F7 did not write
for the ECO. The cell counts after routing are those of ``make vt-mix``.

Own checks
----------

``make signoff`` then ran the own checks on the routed netlist and layout in
the same checkout, from 20:27 to 20:31, and all passed:

::

   scan shift: 10 chains, 15,895 flops, 1 inverting, 19 clamp enables checked, PASS
   reset (aon-first): 10 control outputs known over 2549 clk and 300 clk_aon cycles after reset, PASS
   isolation: 736 switched outputs forced unknown, 0 reach always-on logic unclamped, 762 block
     output bits and 417 always-on registers known over 387 isolated samples, PASS
   vt mix: 65,081 standard cells, RVT 58,907 (90.5%), LVT 4,056 (6.2%), SLVT 2,118 (3.3%), PASS
   clock report: 0 misses against slow skew 60 ps and insertion 450 ps, fast skew 40 ps and
     insertion 300 ps, PASS
   idle power: standard cells 0.649 mW idle against 22.587 mW at full load, 2.9% (limit 15%), PASS
   bumps: 2 VDD_AON, 8 VDD_SW, 10 VSS, closest two 50.00 um apart
   floorplan check: PASS (0 failures)
   upf check: 736 clamps with their sources, 2 signals, 3 instances, 0 ports; 0 errors
   model check ss: PASS
   model check ff: PASS

The isolation simulation ran with VDD_SW collapsing 5 ns after ``pwr_good``
falls, with traffic in flight, and the clamps closed 3.478 ns after the fall.
``make warning-time`` in the same checkout afterwards reached the last
clamped output, ``mesh_rsp_data[174]``, 783.5 ps after the clock edge.

Not run or not judged here: the gating check and its failing case run in CI
and not in ``make signoff``; ``make clock-arcs`` ran in the project's folder
on R5's identical DEF; the port comparison of ``gate_ports`` runs at W = 58
only; the IR drop and power rest on the SRAMs' 2.5 mW estimate.
