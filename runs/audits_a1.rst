Run A1: the constraint audits on the routed layout
==================================================

The four checks that F4 could not finish (sdc, constrained, exceptions and
clocks) were run alone on the routed layout R4, with the sign-off
configuration's patience raised from 3 to 6:

::

   signoff run signoff/luffa_omb.toml --only sdc,constrained,exceptions,clocks --out build/signoff/audits -j 14

The working copy stood at commit 5e41df2 when the run started (routed DEF
SHA-256 b1f12914, the layout of R4, which every later commit of this record
rebuilds byte for byte). The run began at 21:48, exported the layout and
extracted it, ran the timing of each mode at SS, and started the three audit
sessions (one a mode, one thread each) at 22:08.

All four passed, and the four rows that stood for them in ``signoff/pending``
are removed:

::

   PASS  exceptions   3 of 3 items passed, 16118 s
   PASS  constrained  26 of 26 items passed, 16122 s
   PASS  clocks       24 of 24 items passed, 16122 s
   PASS  sdc          30 of 30 items passed, 16126 s
   figures: timed_endpoints=1.0563e+05 exceptions=8 excepted_endpoints=48 max_delays_ns=1.176
   SIGNOFF PARTIAL luffa_omb (not signed off): 4 passed

Time
----

Each audit session spent 7 minutes loading the layout, the parasitics and the
constraints, then traced the clock pairs and every port before the path
exceptions, judged the exceptions, and traced every port again after them.
Inputs cost 5 to 15 s a trace and outputs almost nothing (*Constraint audit:
the cost of one port trace*), so the time follows the 704 inputs.

=======  =============  =================  ===========  ===========  ==================
mode     session start  first census done  session end  length       per input trace,
                                                                     after loading
=======  =============  =================  ===========  ===========  ==================
func     22:08          by 00:07           02:10        4 h 02 min   10.0 s
sw_off   22:08          by 00:07           02:16        4 h 08 min   10.3 s
shift    22:08          by 00:07           01:52        3 h 44 min   9.2 s
=======  =============  =================  ===========  ===========  ==================

The last column divides the time after loading (from 22:15) by the 1,408
input traces, so it also carries the clock pairs, the outputs and the
exceptions' own searches. The whole command took 4 h 29 min (16,126 s), of which 20 minutes went to the
layout, the extraction and the timing of the modes ahead of the audits. Patience
6 allows each tool 6 hours, so the longest session used 69% of it. The census
rows bear out the explanation of F4's counts: the first census wrote 1,447
rows in func, 1,444 in shift and 742 in sw_off, whose 705 clamped outputs have
no path, the same counts as F4 wrote. The traces of the second census, with
the exceptions applied, ran slower (up to 15 s an input over the mesh request
data) than those of the first (about 7 s).

The machine was not idle throughout. Beside the three sessions ran: a bench
and design check of the sign-off command on 4 threads (22:05 to 22:11), timing
sessions of the model comparison on 4 threads (until about 22:35), a rebuild of
every layout stage and the views on 8 threads with the model trim and check on
4 (22:38 to 23:00), and the CI script on a clean clone on 8 threads (23:44 to
23:57). The 15 cores were never all busy, and the sessions run on one thread
each, so these slowed them little, but the times above are for this machine
as it was, not for an idle one.

Items
-----

================  ==========================================================================
check             what it found
================  ==========================================================================
sdc               every mode reads its constraints without error, and periods (1.176 and
                  10 ns), uncertainty, 5% derates, port budgets, drivers and loads hold at
                  all three corners; nothing helps timing
constrained       no input, output, clock pin or endpoint unconstrained in any mode, no
                  loop cut without ``set_disable_timing``, every path between the clocks
                  timed or bounded, 105,626 timed endpoints
exceptions        8 exceptions, each with a reason, each matching paths (48 endpoints), no
                  blanket; the largest bound 1.176 ns
clocks            a built tree to 15,896 clock pins in each mode; clock-pin slew 37.0 ps at
                  TT (limit 60); registers on port paths within 24.5 ps of the mean at SS
                  (limit 58.8), 15.7 ps at FF; ``clk_aon`` within 0.6 ps
================  ==========================================================================

No miss was found, so nothing in the design or the constraints changed. A
whole run (``make signoff``) started first in a session should now hold the
audits: they took at most 4 h 08 min here, against the 3 h 36 min that F4 took
in all with its audits cut at 3 hours.
