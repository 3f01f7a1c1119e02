Sign-off run F2
===============

The whole sign-off run on the layout of run R2, started by ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record`` in a clean checkout of commit 183188c,
which rebuilt every stage from synthesis to the GDS and the hand-off views
first. The checkout lay outside the project's folder, so the lock check had
no lock to compare with (N/A); it passes in the working copy.

Every check but the constraint audits passed:

=============  =======  ===========================================================
check          result   figure or note
=============  =======  ===========================================================
slack          pass     54 of 54 items; worst setup +30.3 ps (func and sw_off, SS),
                        worst hold +8.5 ps (FF, into an SRAM: an estimate)
electrical     pass     19 of 19; every switching port has a buffer
routing        pass     6 of 6; no short, open or rule violation
drc            pass     3 of 3, on 89 of the die's 442 windows
lvs            pass     7 of 7; SRAMs as black boxes, metal traced to the pins
ir             pass     VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.59% (limit 2.4%)
power          pass     4 of 4; SRAM power from 2.5 mW each, an estimate
grid, macros   pass     9 of 9 and 11 of 11
equiv, rtl     pass     6 of 6 each, with scan_en and scan_mode at 0
structure      pass     7 of 7, with the listed constant outputs and unread inputs
crossings      pass     8 of 8, the new ``rst_n`` synchronizer included
bench          pass     16 of 16
gatesim        pass     24 of 24, synthesized and final netlists
coverage       pass     3 of 3
mutants        pass     28 of 30 and 16 of 20 caught
size           pass     2 of 2; the synthesized netlist within 1.5 times the plan
placement      pass     4 of 4
corners,       pass     14 of 14 and 3 of 3
parasitics
antenna        N/A      the kit has no antenna rules
=============  =======  ===========================================================

The mutant survivors of this run (25, 93, 94 and 101) are caught by the
testbench of commit fa22bca, which fills every window entry with each kind of
same-stream pair and times the power-up after a supply fault; 19 and 99 are
not visible at the ports. The bench, coverage and mutant checks of that
commit pass in CI.

Constraint audits
-----------------

The checks sdc, constrained, exceptions and clocks, and goals and record
after them, rest on one audit session a mode at SS. Each traces the paths
from and to every port on its own, before and after the exceptions, and a
trace searches the whole graph. At 1,472 ports and about 65,000 cells a
trace took about 4 s, so each session needs about three hours on one
thread. The three sessions started 26 minutes into the run. The run was stopped 98
minutes in, to free the machine for run R3, when the first pass had traced
1,080 (func), 1,120 (shift) and 626 (sw_off) of the ports and the second had
not begun. So sdc, constrained, exceptions, clocks, goals and record have no
verdict from this run, and ``runs/signoff.csv`` was not written. The own
checks that ``make signoff`` runs after the command were run on the same
layout in the working copy instead (``route2.rst``).

The same audits pass in CI's early run on the placed layout, where the bits
of each bus that the constraints name alike are traced together (sdc 30 of 30,
constrained 26 of 26, exceptions 3 of 3).

Not checked
-----------

Clock skew and insertion delay have no sign-off figure from this run. The
project's own clock report on the same layout misses its skew limit (86.2 ps
against 60 ps at SS), see ``route2.rst``. The SRAMs have typical views only,
so every SRAM path and the macros' share of power and IR drop rest on
estimates.
