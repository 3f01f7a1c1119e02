Sign-off run F6: the release run
================================

The whole sign-off run of commit 7f5c3e5, started by

::

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record

in a clean checkout that stood beside the project's folder, so that the lock
check compared it with the lock. The checkout's build folder started empty,
so every stage from synthesis to the GDS and the hand-off views was rebuilt
first, from 08:52 to 09:08. The rebuilt routed DEF has SHA-256 b1f12914, the
same as R4's, so F6 judged the layout of R4. The GDS holds the time it was
written in its header, so its SHA-256 (3cb815c63fc2b0f9 in this run) differs
from one build to the next while the routed DEF does not.

The sign-off command ran on 2026-12-21 from 09:08 to 13:37 (4 h 29 min) with
patience 6 on 8 of the machine's 15 cores, and ended as below. The only other
work on the machine was a CI run of the same commit (``.ci/run`` in a clean
clone, 14.5 min, passed) from 09:42 to 09:57.

::

   SIGNOFF PASS luffa_omb: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

=============  =======  ===========================================================
check          result   figure or note
=============  =======  ===========================================================
slack          pass     54 of 54 items; worst setup +57.6 ps (func, SS), worst
                        hold +6.7 ps (func, FF)
sdc            pass     30 of 30
constrained    pass     26 of 26; 105,626 timed endpoints
exceptions     pass     3 of 3; 8 exceptions over 48 endpoints
clocks         pass     24 of 24
electrical     pass     19 of 19
routing        pass     6 of 6; no short, open or rule violation
drc            pass     3 of 3, on 89 of the die's 442 windows
lvs            pass     7 of 7; SRAMs as black boxes, metal traced to the pins
ir             pass     VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (limit 2.4%)
power          pass     4 of 4; 68.76 mW, SRAM power from 2.5 mW each, an estimate
grid, macros   pass     9 of 9 and 11 of 11
equiv, rtl     pass     6 of 6 each, with scan_en and scan_mode at 0
structure      pass     7 of 7, with the listed constant outputs and unread inputs
crossings      pass     8 of 8
design, bench  pass     14 of 14 and 16 of 16
gatesim        pass     24 of 24, synthesized and final netlists
coverage       pass     3 of 3; lines 98.5%, branches 98.7%
mutants        pass     29 of 30 and 19 of 20 caught; survivors 19 and 99
size           pass     2 of 2; 53,614 cells
placement      pass     4 of 4
corners,       pass     14 of 14 and 3 of 3
parasitics
lock, goals    pass     2 of 2 and 3 of 3
record         N/A      16 figures written to ``runs/signoff.csv`` (``--record``),
                        not compared
antenna        N/A      the kit has no antenna rules
frozen,        N/A      nothing of the kind is configured
levels,
faults,
rebuilt
=============  =======  ===========================================================

Every figure that F5 gave came out the same, on the same layout. With
``--record`` the record check writes the figures and compares none, so it
is not applicable in this run; a later run without ``--record`` compares its
figures with these.

Constraint audits
-----------------

The three audit sessions (one a mode at SS, one thread each) started at 09:33
beside the other checks. Each ran until its last port was traced:

=======  ========  ========  ============
mode     start     end       time
=======  ========  ========  ============
shift    09:33     13:10     3 h 37 min
func     09:33     13:32     3 h 59 min
sw_off   09:33     13:36     4 h 03 min
=======  ========  ========  ============

The longest took 68% of the six hours that patience 6 allows (F5: 4 h 21
min, A1: 4 h 08 min).

The audits wrote their four figures to ``runs/signoff.csv`` with the rest of
the run's figures (``--record``): timed_endpoints 105,626, exceptions 8, excepted_endpoints 48
and max_delays_ns 1.176, as F5 and A1 gave them.

Own checks
----------

``make signoff`` ran the own checks after the sign-off command, in the same
checkout, on the routed netlist and DEF (``CHECKS_NETLIST``, ``POWER_NETLIST``
and ``POWER_DEF``), from 13:37 to 13:45. No stage was out of date, and every
one passed; none printed a failure:

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             pass: 10 chains, 15,886 flip-flops, 2 inverting
reset simulation       pass: 10 control outputs known after reset
isolation simulation   pass: 736 switched outputs forced unknown, none unclamped,
                       762 block output bits and 407 always-on registers known
Vt mix                 pass: SLVT 3.3% of 64,885 cells
clock report           pass: clk skew 47.3 ps at SS and 25.1 ps at FF, insertion
                       304.8 to 352.1 ps at SS
idle power             pass: 2.8% (0.593 mW against 21.078 mW; estimate)
floorplan              pass: 58.6% utilization on the routed DEF
power intent           pass: 736 clamps with their sources, 0 errors; the
                       hierarchical netlist equal to the flat one
model check            pass: largest difference 1.6 ps at SS, 0.8 ps at FF
=====================  ==========================================================

The measured IR drop at 1.25 times the workload's power, the idle power and
the isolation simulation of this run are recorded in *Measured results of
release 1.0*.

Between this run and the release
--------------------------------

The commit that declares release 1.0 adds to commit 7f5c3e5 this record, the
figures that F6 wrote to ``runs/signoff.csv``, and edits of the README, the
run table, the integration notes and the measured results. None of these
files is an input of a stage of the flow, and of the sign-off command only
``runs/signoff.csv`` is read, by its record check, which compares a run's
figures with it.
