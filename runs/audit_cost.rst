Constraint audit: the cost of one port trace
============================================

Run F4 could not finish the sign-off command's constraint audits (sdc,
constrained, exceptions, clocks). Each mode's audit session traces every port
alone, before and after the path exceptions, with
``find_timing_paths -path_delay min_max -from PORT`` (or ``-to``), and each
session ran out of its 180 minutes. This record measures one trace on the
layout of R4 in timing sessions of the project's own, finds what the time goes
into, and checks whether anything in the clocks or constraints multiplies it.

The sessions ran ``scripts/trace_cost.tcl`` (``make trace-cost``, committed
with this record) with one thread each, on F4's export of the R4 layout
(``layout/final.odb``, routed DEF SHA-256 b1f12914) and its SS parasitics,
with the mode's constraints, propagated clocks, on-chip variation, and gating
and recovery checks on, as the sign-off timing has them. Three to six sessions
ran side by side on the 15 cores, beside other work, so single times scatter by
about 30%.

Where the time goes
-------------------

An output trace takes 0.01 s. An input trace takes 6 to 14 s with clock
reconvergence pessimism removal (CRPR) on, as sign-off runs it, and 0.3 to
0.6 s with it off. A sampled profile of a session during input traces (perf,
20 s) spent nearly all of it in visiting path ends: ``visitClkedPathEnds``,
``visitCheckEnd``, ``checkEdgeEnabled``, ``exceptionTo`` and
``isGatedClkEnable``, with the netlist lookups that they make. A filtered
search visits every endpoint of the design (31,772 register data pins) and
every path stored at it, whichever port the filter names, so a trace costs in
proportion to the paths held at the endpoints.

With CRPR on, each register launches with a clock-path tag of its own, and a
tag survives at a vertex unless its arrival lies further below the worst than
the largest pessimism that could still be removed from it. That is the
early-to-late spread of the clock path, 10% of the insertion delay with the
derates of 0.95 and 1.05, or about 35 ps at the latest registers (352 ps at
SS, make clock-report on R4). In the wide cones of this design (the window's
58-entry selects, the 256-bit data paths) many launches arrive within that
window of each other, so their tags stay.

=================================  =============  ==========  ===========  ===========  ==============
func, SS, exceptions applied       clock infos    paths       paths per    vertices     input trace
                                                  stored      vertex       with > 256   (s)
=================================  =============  ==========  ===========  ===========  ==============
CRPR off                           8              1,019,980   4.0          0            0.34 to 0.63
CRPR on (as sign-off)              31,800         18,766,949  73.6         19,910       7.0 to 9.0
CRPR on, clock derates at 1.0      31,800         3,424,333   13.4         11           1.60 to 1.75
=================================  =============  ==========  ===========  ===========  ==============

The last row is a probe, not a timing setting: with no early-to-late spread on
the clock network there is no pessimism to remove, so the pruning keeps five
times fewer paths and a trace takes a fifth of the time. It shows that the
stored paths come from the clock's spread over the cones' width.

What the clocks and constraints add
-----------------------------------

Nothing in them multiplies the tags. With CRPR off the timer holds eight clock
infos, which are the two clocks, clk and clk_aon, times two edges times early
and late. A clock or generated clock defined twice, or a reconvergent clock
path, would add to that count. With CRPR on it holds 31,800, one for each of
the 15,886 registers, early and late, and no more. The constraints define no
generated clock and set case analysis only on the scan controls and, in
sw_off, on the isolation enable.

The path exceptions (the crossings' ``set_max_delay`` and hold false paths)
add about 30% to a trace: 5.9 to 9.7 s with them held back, as in an audit's
first census, against 8.7 to 12.0 s with them applied, in four sessions side
by side.

Why sw_off seemed slower
------------------------

In F4, sw_off's audit had written rows for 742 ports of its first census when
func had written 1,447, which read as half the rate. It was not. In sw_off the
705 clamped outputs are constant, so they have no paths and write no row. Both
first censuses were complete. Counted by the ports reached in the second
census, func had traced 1,031 inputs (704 in the first, 327 in the second),
sw_off 980 and shift 1,089, within 6% of each other. In these sessions an
sw_off input trace took 5.7 to 13.1 s against func's 5.9 to 14.2 s.

What it means for a run
-----------------------

The project has nothing to fix in its clocks or constraints for this. Each
mode's audit traces 704 inputs twice, and the outputs cost little. In F4, on
a loaded machine, an input trace took 9.9 s on average (1,031 in 170 minutes),
which is 3.9 hours a mode. Alone, at the 6 to 9 s measured here, it is 2.3 to
3.5 hours, plus about 15 minutes to load the layout and the constraints. The
sign-off configuration's patience is raised from 3 to 6 (6 hours a session).

Not checked
-----------

The profile has no call graph (the timer's binary is stripped), so the share
of each function is by sampled self time only. The traces were timed on SS
alone, which is the corner the audit uses, and on 5 to 20 sampled ports a mode,
not on every port.
