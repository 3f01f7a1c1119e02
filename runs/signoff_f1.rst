Sign-off run F1
===============

The first whole sign-off run, on the routed database of run R1 (commit
2510381's flow on the RTL of commit d8f965c), its GDS streamed with
``make gds -o route`` because the route stage fails on its router
violations. The run reached the DRC after 53 minutes on 8 cores. It was then
stopped by its own 90-minute time limit, set by the command that started it,
while it audited the constraints of the three modes on the routed layout, each
audit having run for an hour on one thread.

Passed: lock, design, size, placement, equiv, rtl, grid, bench, crossings,
coverage, parasitics, slack (54 items, every mode and corner), corners,
gatesim (24 runs on the synthesized and final netlists), power, macros and
mutants. Failed, each now a row in ``signoff/pending``::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 20 constant outputs not listed under [[allow]]
          fail unread_input: 2 unread inputs not listed under [[allow]]: ahb_htrans[0], axi_rlast
    FAIL  lvs          6 of 7 items passed
          fail shorts: 5 shorts: VDD_SW to VSS to net29169 to net29173, ...
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 746 ports meet logic with no buffer or pad between
    FAIL  routing      4 of 21 items passed
          fail rules/Metal_Spacing/M4: 313 ... at 16.457 190.344 um ...
    FAIL  ir           1 of 3 items passed
          fail drop/VDD_SW: 4.9061 % (at most 2.4), 34.3 mV at u_core/u_hdr_hi.u_macro
          fail drop/VSS: 4.6916 % (at most 2.4), 32.8 mV at u_core/u_hdr_hi.u_macro
    FAIL  drc          3 of 5 items passed
          fail rule/M9.L.1: 2 of 'Minimum feature length of M9 : 40nm'
          fail rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm'

Diagnosis and fixes
-------------------

The structure failures are the fixed fields of single-beat transactions
(length, burst bit 1 and lock on AR and AW) and two inputs that the design
does not need (HTRANS[0] and RLAST). They are now listed under ``[[allow]]``
with that reason; the check was not run again.

The routing and LVS failures have one cause. About 580 of the router's 637
markers lie on M4 and M5 at x = 16.4 um, the pin column of the two header
register files, whose LEF puts its M4 supply stripes 24 nm from its 24 nm
pins. Every via onto a pin reaches into that gap. A LEF of the project's own
for that macro, given to sign-off as its view, or a different macro edge
toward the logic are the candidates for the next run. The 27 markers on M9 are
bump pins that do not lie on drawn metal.

The DRC failures come from the bump pins: they are drawn as 16 um squares on
M9, and the deck allows M9 at most 2 um wide. The bumps must be built from
slotted straps. The IR drop peaks at the north-west header register file,
which sits in the grid corner farthest from the VDD_SW bumps, and both VDD_SW
and VSS exceed the 2.4% limit there by about twice. The bump pattern over the
west column and the strap pitch near the macros are the next changes.

Port buffers are missing because the flow inserts none. Every input port and
every clamp output needs one, with the clamp outputs' buffers inside the
always-on strips.

Not checked
-----------

The stop left sdc, constrained, exceptions, clocks, antenna, goals and record
without a verdict from this run, and there is no verdict line. The same
constraint audits pass in CI's early run on the placed layout with ideal
clocks. The next whole run needs a longer limit. A
follow-up run of clocks, antenna and goals alone on the same layout gave
antenna N/A (the kit has no antenna rules) and was stopped after 20 minutes of
clock timing, so clock skew and insertion delay have no sign-off figure yet. The SRAMs have typical views only, so every SRAM path
and the macros' share of power rest on estimates.
