Runs
====

One row per run that decided something. Slacks are at the SS corner in mode
``func`` with 5% derates and 25 ps of setup uncertainty; before the clock tree
the clocks are ideal. Hold, overflow and DRC are given once the flow reaches
the stage that measures them.

=====  ============  =====================  ========  ==========  ======  ========  =====  ============================  ==========================
run    commit        stage reached          WNS (ps)  TNS (ns)    hold    overflow  DRC    area                          record
=====  ============  =====================  ========  ==========  ======  ========  =====  ============================  ==========================
S1     972f311       synthesis, W 32 to 64  n/a       n/a         n/a     n/a       n/a    33,034 to 72,123 cells        sizing.rst
P1     a534c54       detailed placement     -828.8    -1,864.5    n/a     n/a       n/a    8,066 um2 cells, 53.8% core   trial.rst
P2     87f85c9       detailed placement     +74.0     0           n/a     n/a       n/a    9,533 um2 cells, 58.2% core   trial.rst
R1     2510381       detailed routing       +59.8     0           +4.8    0         637    23,244 um2 cells and macros   route1.rst
F1     2510381       sign-off               pass      pass        pass    0         16     23,244 um2 cells and macros   signoff_f1.rst
R2     183188c       detailed routing       +18.7     0           +9.3    0         0      23,860 um2 cells and macros   route2.rst
F2     183188c       sign-off               +30.3     0           +8.5    0         0      23,860 um2 cells and macros   signoff_f2.rst
R3     426d9cd       detailed routing       +78.5     0           +7.6    0         0      23,838 um2 cells and macros   route3.rst
R4     9fce551       detailed routing       +43.1     0           +7.2    0         0      23,851 um2 cells and macros   route4.rst
F4     9fce551       sign-off               +57.6     0           +6.7    0         0      23,851 um2 cells and macros   signoff_f4.rst
T1     5e41df2       audit trace probes     n/a       n/a         n/a     n/a       n/a    23,851 um2 cells and macros   audit_cost.rst
A1     5e41df2       constraint audits      n/a       n/a         n/a     n/a       n/a    23,851 um2 cells and macros   audits_a1.rst
F5     df0dd6d       sign-off               +57.6     0           +6.7    0         0      23,851 um2 cells and macros   signoff_f5.rst
F6     7f5c3e5       sign-off               +57.6     0           +6.7    0         0      23,851 um2 cells and macros   signoff_f6.rst
E1     0e61e86       ECO on R4's routing    +43.5     0           +9.0    0         0      23,857 um2 cells and macros   eco1.rst
F7     0e61e86       sign-off of the ECO    +57.0     0           +7.9    0         0      23,857 um2 cells and macros   signoff_f7.rst
I1     4808aaa       IR and power checks    n/a       n/a         n/a     n/a       n/a    n/a                           ir1.rst
R5     932f2e7       detailed routing       +39.4     0           +6.4    8 edges   0      23,860 um2 cells and macros   route5.rst
F8     932f2e7       sign-off               +53.8     0           +5.9    8 edges   0      23,860 um2 cells and macros   signoff_f8.rst
=====  ============  =====================  ========  ==========  ======  ========  =====  ============================  ==========================

The commit is the one whose committed files rebuild the run. P1 is the flow of
commit a534c54, which had no repair step. Hold is the worst of the SS and FF
corners. R1 ran on the RTL of commit d8f965c, from a placement at +58.5 ps. F1
is the sign-off command's whole run on the layout of R1, where pass means that
its slack check passed in every mode and corner, and DRC counts the deck's
markers (the router's 637 stand in row R1). R2 is the frozen RTL (commit
a0d10af) through the flow of commit 183188c, rebuilt by ``make signoff`` from a
clean checkout, and F2 the sign-off run that it started. F2's slack is the
sign-off command's worst over all modes and corners, and its hold the worst at
FF. R3 changes only the clock tree's buffers, and its slack and hold are those
of the sign-off command's slack check on it. R4 adds the clock tree trim on
trial routes, and its slack and hold are the flow's own after detailed
routing. F4 is the whole sign-off run that ``make signoff`` started on R4 in a
clean checkout; it ended ``SIGNOFF FAIL`` because its four constraint audits
ran out of time, and every other check passed.

T1 times single traces of the constraint audit in timing sessions of the
project's own on the layout of R4. A1 is the sign-off command's four
constraint audits (sdc, constrained, exceptions and clocks) alone on the
routed layout of R4 with patience 6; all four passed in 4 h 29 min.

F5 is the sign-off command's whole run of commit df0dd6d on the layout of R4,
with patience 6, in a clean checkout whose stages were all up to date. It
ended ``SIGNOFF FAIL`` on its record check alone: every check that judges the
design passed, the four constraint audits included, and four audit figures
were missing from ``signoff.csv``, because the run was started without
``--record``. The own checks passed on the same layout afterwards.

F6 is the release run: ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``
from a clean checkout of commit 7f5c3e5 with an empty build folder. It rebuilt
every stage to the routed DEF of R4 (SHA-256 b1f12914) and ended
``SIGNOFF PASS``, 28 checks passed and none failed; the own checks that
followed passed. Release 1.0 is built from commit 7f5c3e5.

E1 is the ECO of release 1.1 (``make eco``) on the routed database of release
1.0, rebuilt by the flow and checked against R4's routed DEF. Its slack and
hold are the flow's own after the ECO's detailed routing, and the area counts
its 40 added cells.

F7 is the release run of release 1.1: ``make signoff THREADS=8
SIGNOFF_OPTIONS=--record`` in a clean checkout of commit 0e61e86, which
rebuilt release 1.0's routed DEF and the ECO (DEF SHA-256 8bc27de2) and ended
``SIGNOFF PASS``, 29 checks passed and none failed, the frozen and
equivalence checks among them. Release 1.1 is built from commit 0e61e86.

I1 is the sign-off command's ir and power checks alone (``--only ir,power``)
on the layout of commit 4808aaa, the first with every bump on one 50 um grid,
with release 1.1's RTL; it is no whole run. R5 is the flow of commit 932f2e7,
release 1.2's RTL and power grid, on 8 threads in the project's own build; its
slack and hold are the flow's own after detailed routing, and its overflow
counts the gcell edges over capacity after global routing, all of which had
free tracks. F8 is the release run of release 1.2: ``make signoff THREADS=8
SIGNOFF_OPTIONS=--record`` in a clean checkout of commit 932f2e7 with an empty
build folder, which rebuilt R5's routed DEF (SHA-256 22051237) and ended
``SIGNOFF PASS``, 28 checks passed and none failed; the own checks that
followed passed. Release 1.2 is built from commit 932f2e7.
Its slack and hold are the sign-off command's worst over all modes and
corners.
