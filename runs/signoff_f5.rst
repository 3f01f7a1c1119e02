Sign-off run F5
===============

The whole sign-off run of commit df0dd6d, the candidate for release 1.0, in a
clean checkout that stood beside the project's folder, so the lock check
compared it with the lock. The checkout's build folder started as a copy of
the working build, and every stage from synthesis to the GDS and the views was
up to date by the content of its inputs, so no stage ran again. The run judged
the routed layout R4 (routed DEF SHA-256 b1f12914, GDS SHA-256
465044879f46356b) with patience 6, on 8 cores, from 02:58 to 07:46 (4 h 48
min):

::

   SIGNOFF FAIL luffa_omb (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed, the four constraint audits
included. The one failure is the record check:

::

   record  listed  fail  4 figures are not in runs/signoff.csv (--record writes them):
                         excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

=============  =======  ===========================================================
check          result   figure or note
=============  =======  ===========================================================
slack          pass     54 of 54 items; worst setup +57.6 ps (func and sw_off, SS),
                        worst hold +6.7 ps (FF)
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
record         fail     13 of 14; the 13 recorded figures within 2%, four audit
                        figures not recorded
antenna        N/A      the kit has no antenna rules
frozen,        N/A      nothing of the kind is configured
levels,
faults,
rebuilt
=============  =======  ===========================================================

Each of the 13 figures that F4 recorded came out as F4 recorded it, on the
same layout.

The record failure
------------------

The record check compares the run's main figures with ``runs/signoff.csv``
and fails on a main figure that the file does not hold. F4 wrote that file
with ``--record``, but its constraint audits ran out of time, so it holds no
figure of theirs, and run A1 ran the audits without ``--record``. F5 was meant
to be started with ``SIGNOFF_OPTIONS=--record``, which writes every figure of
the run, and was started without it: a dry run ``make -n signoff THREADS=8``,
meant to list the stages that were out of date, ran the sign-off command
itself, because its recipe line also calls make, and make runs such lines
under ``-n``. The sign-off command ran with the arguments that ``make
signoff`` gives it. The own checks that follow it in the same recipe were
only printed.

The fix is to write the four figures with the sign-off command. It refuses
``--record`` in an early run, so they can be written only by a run that
finishes the audits (``--only constrained,exceptions --record``, about four
and a half hours) or by the next whole run with ``--record``. Their values in
F5 were timed_endpoints 105,626, exceptions 8, excepted_endpoints 48 and
max_delays_ns 1.176, the same as the early run on R4's routed DEF gave. The
file is not edited by hand.

Constraint audits
-----------------

With patience 6 each audit session may run six hours. The three sessions
started at 03:24 beside the other checks and ended at 07:27 (shift), 07:45
(func) and 07:46 (sw_off), so the longest took 4 h 21 min, 73% of its time.
A1 took 4 h 08 min at most with 14 cores.

Own checks
----------

The own checks were run after the sign-off command in the same checkout, on
the routed netlist and DEF, by ``make`` of each with the settings that ``make
signoff`` passes (``CHECKS_NETLIST``, ``POWER_NETLIST`` and ``POWER_DEF`` on
the routed files, no stage rebuilt), from 08:00 to 08:15, and every one
passed.

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             pass: 10 chains, 15,886 flip-flops
reset simulation       pass: 10 control outputs known after reset
isolation simulation   pass: 736 switched outputs forced unknown, none unclamped,
                       762 block output bits and 407 always-on registers known
Vt mix                 pass: SLVT 3.3% of 64,885 cells
clock report           pass: clk skew 47.3 ps at SS and 25.1 ps at FF
idle power             pass: 2.8% (0.593 mW against 21.078 mW; estimate)
floorplan              pass: 58.6% utilization on the routed DEF
power intent           pass: 736 clamps with their sources, 0 errors
model check            pass: largest difference 1.6 ps at SS, 0.8 ps at FF
=====================  ==========================================================

The measured IR drop at 1.25 times the workload's power, the idle power and
the isolation simulation of this run are recorded in *Measured results of
the release candidate*.
