Sign-off run F7: the release run of release 1.1
===============================================

The whole sign-off run of release 1.1, started by

::

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record

in a clean checkout of commit 0e61e86 that stood beside the project's folder,
so that the lock check compared it with the lock. The checkout was cloned at
commit 61674d5 with an empty build folder, and ``make eco-views THREADS=8``
built every stage there from synthesis to release 1.0's routed layout (routed
DEF SHA-256 b1f12914, as R4 and F6), the ECO and its GDS and views. The
checkout then moved to commit 0e61e86, which adds the testbench patch, a fix
of the RTL and layout patches, the isolation simulation with a collapsing
supply, idle power on routed parasitics, the picture targets and the sign-off
configuration's own targets. ``make signoff`` rebuilt what those changed (the
RTL copy, its synthesis, the ECO stage, the GDS and the views) from 19:37 to
19:48. Release 1.0's stages
were up to date, and ``make eco`` checked its routed DEF again. The ECO's
routed DEF has SHA-256 8bc27de2, the same as two builds of the same files in
the project's folder. The GDS holds the time it was written (SHA-256
f2bdc121ff923e17 in this run).

The sign-off command ran on 2026-12-21 from 19:48 to 00:32 (4 h 44 min) with
patience 6 on 8 of the machine's 15 cores, on ``signoff/luffa_omb_eco.toml``,
and ended as below. Beside it the machine ran two CI runs (``.ci/run`` in
clean clones of 0e61e86 and 4079558, 21 min each, both passed) and the own
checks on a copy of the same layout in the project's folder. The constraint
audits took 4 h 42 min, against 4 h 03 min in F6, with that load beside them.

::

   SIGNOFF PASS luffa_omb_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record


=============  =======  ===========================================================
check          result   figure or note
=============  =======  ===========================================================
frozen         pass     3 of 3: placement, pins and outline of release 1.0 with 0
                        changes; 40 cells added, 0 removed, 0 resized, 0 moved,
                        80 nets rerouted
goals          pass     6 of 6; the locked three (issue and return rate 1, die area
                        42,214 um2); the ECO's own: 0 cells moved, 0 removed, 40
                        added (at most 100)
equiv, rtl     pass     6 of 6 each, against the resynthesized RTL of release 1.1
                        and its Verilog, with scan_en and scan_mode at 0
slack          pass     54 of 54 items; worst setup +57.0 ps (SS), worst hold
                        +7.9 ps (FF)
sdc, constrained, exceptions, clocks
               pass     30 of 30, 26 of 26, 3 of 3 and 24 of 24; 105,680 timed
                        endpoints, 8 exceptions over 66 endpoints (48 in F6: the
                        new synchronizers' first stages)
crossings      pass     10 of 10; 13 crossings, the three new synchronizers
                        among them
electrical     pass     19 of 19
routing        pass     6 of 6
drc            pass     3 of 3, on 89 of the die's 442 windows
lvs            pass     7 of 7; SRAMs as black boxes, metal traced to the pins
ir             pass     VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (limit 2.4%)
power          pass     4 of 4; 68.77 mW, SRAM power from 2.5 mW each, an estimate
grid, macros   pass     9 of 9 and 11 of 11
structure      pass     7 of 7, with the listed constant outputs and unread inputs
design, bench  pass     14 of 14 and 16 of 16
gatesim        pass     24 of 24, synthesized and final netlists
coverage       pass     3 of 3; lines 98.5%, branches 98.7%
mutants        pass     2 of 2; 29 of 30 and 19 of 20 caught
size           pass     2 of 2; 53,227 (53,151 without buffers and ties) cells in the resynthesized netlist
placement      pass     4 of 4
corners,       pass     14 of 14 and 3 of 3
parasitics
lock           pass     1 of 1
record         N/A      figures written to ``runs/signoff.csv`` (``--record``),
                        not compared
antenna        N/A      the kit has no antenna rules
levels,        N/A      nothing of the kind is configured
rebuilt,
faults
=============  =======  ===========================================================

Release 1.0 against release 1.1
-------------------------------

====================================  ====================  ====================
figure                                release 1.0 (F6)      release 1.1 (F7)
====================================  ====================  ====================
setup slack, worst (SS)               +57.6 ps              +57.0 ps
hold slack, worst (FF)                +6.7 ps               +7.9 ps
IR drop VDD_SW, VSS, VDD_AON          1.21%, 1.26%, 0.46%   1.21%, 1.26%, 0.46%
power on the workload                 68.76 mW              68.77 mW
cells after routing, fill and taps    64,885                64,925
apart
registers                             15,886                15,895
clamps closed after ``pwr_good``      up to 8 ``clk_aon``   3.48 ns in the
falls                                 cycles (27.0 ns in    simulation, 4.36 ns
                                      the simulation of     at SS by timing
                                      release 1.1's)
frozen check                          not configured        0 cells moved, 0
                                                            removed, 0 resized,
                                                            40 added, 80 nets
                                                            rerouted
====================================  ====================  ====================

The cell counts after routing are those of ``make vt-mix``. The clamp close
time of release 1.0 is from the isolation simulation of release 1.1 run on
its routed netlist (*Isolation simulation of release 1.1*).

.. image:: eco1/eco_cells.png

The 40 cells of the ECO (red) in the south always-on strip, with their routed
nets (yellow).

Own checks
----------

``make signoff`` then ran the own checks on the ECO's routed netlist and
layout: scan shift, reset, the isolation simulation with VDD_SW collapsing 5
ns after ``pwr_good`` falls, Vt mix, clock report, idle power, floorplan,
UPF and model check. All passed:

::

   scan shift: 10 chains, 15,895 flops, 1 inverting, 19 clamp enables checked, PASS
   reset (aon-first): 10 control outputs known over 2549 clk and 300 clk_aon cycles after reset, PASS
   isolation: 736 switched outputs forced unknown, 0 reach always-on logic unclamped,
     762 block output bits and 416 always-on registers known over 387 isolated samples, PASS
   vt mix: 64,925 standard cells, RVT 58,467 (90.1%), LVT 4,307 (6.6%), SLVT 2,151 (3.3%), PASS
   clock report: 0 misses against slow skew 60 ps and insertion 450 ps, fast skew 40 ps
     and insertion 300 ps, PASS

::

   idle power: standard cells 0.679 mW idle against 22.798 mW at full load, 3.0% (limit 15%),
     routed parasitics, PASS
   floorplan check: PASS (0 failures)
   upf check: 736 clamps with their sources, 2 signals, 3 instances, 0 ports; 0 errors
   model check ss: PASS (largest difference 1.6 ps, output setup, over 1,446 ports)
   model check ff: PASS (largest difference 0.8 ps, output setup)

The hierarchical hand-off netlist of the views was proved equal to the flat
routed one (``EQUIVALENT (mode strict)``) before the sign-off command started.
``make signoff`` ended at 00:43 with status 0, 5 h 06 min after it started.

