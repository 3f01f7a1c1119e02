Run R2, the frozen RTL routed clean
===================================

The RTL frozen at commit a0d10af (power-on reset of the controller, peripheral
regions) through the whole flow of commit 183188c on 8 threads, with the
changes below from run R1. Timing is the functional mode at the flow's own
extraction, in ps. The picture is ``route2/route.png``, from ``make
route-picture`` scaled to 460 pixels wide.

==========================  =======  =====  =======  =======  ==========  ==========
stage                       setup    setup  hold     hold     router      cell area
                            SS WNS   TNS    SS WNS   FF WNS   violations  um2
==========================  =======  =====  =======  =======  ==========  ==========
placed (ideal clocks)       +61.6    0      n/a      n/a      n/a
clock tree, repaired        +3.9     0      +22.2    +7.9     n/a
global route, repaired      +11.4    0      +35.1    +10.2    n/a
detailed route, extracted   +18.7    0      +26.9    +9.3     0           23,860
==========================  =======  =====  =======  =======  ==========  ==========

Synthesis gave 53,624 cells (R1: 51,140), and the floorplan step an outline of
164.16 x 246.24 um of core at 53.0%. After routing there are 65,347 cells
besides fill and taps. Global routing left 4 gcell edges above the capacity
held back for detailed routing, each with free tracks. Stage times: placement
69 s, detailed placement 41 s, tree 96 s, global route 34 s, detailed route
46 s.

Changes from R1
---------------

Header register files. The router's 584 markers at x = 16.4 um came from the
kit LEF of ``fakeregfile_128x64``, whose M4 supply stripes start 24 nm from its
24 nm M4 pins. A V4 onto a pin needs M4 at least 84 nm long (minimum area),
and a 96 nm stripe wants 72 nm of space, so no access was legal in any
orientation. The flow and sign-off now read a copy written at run time with
the stripes and the M4 obstruction starting 0.24 um in from the pin edge. The
20 markers at the SRAM columns went with them: the router had stalled on the
header markers before it reached those.

Bumps and grid. The 16 um bump squares broke M9's 2 um maximum width, were not
on drawn metal (27 "Port Not Drawn") and left short M9 pieces. Each bump now
lands on five 2 um straps with 1.5 um slots, the straps run on as the rail's
column, and M8 straps went from 25 to 5.2 um pitch. VDD_SW and VSS columns
alternate 25 um apart, which puts a bump of each rail within 25 um of the
north-west header macros that carried F1's worst drop.

Port buffers. Every port but the two clocks got a buffer at its pin (1,466
buffers), on the supply and in the strip of what it connects. Repair turned
771 of them into hold cells, which still count as buffers.

Always-on nets with switched loads. The isolation simulation, now run with
each cell's supply from the database, failed on R1's layout: ``scan_en``
reached 66 always-on test-enable pins, among them those of the isolation and
hold registers, through six repair buffers on VDD_SW. A buffer put on VDD_SW
for switched loads had been given always-on loads by a later repair. Each of
271 always-on nets that feed switched cells now hands them to a VDD_SW buffer
of its own before any repair, and the simulation passes on R2.

Hold at global route is repaired with a 10 ps margin instead of 5, because a
trial of the new RTL with the old margin ended 0.6 ps short at FF after
extraction.

Own checks on the routed layout
-------------------------------

=====================  ==========================================================
check                  result
=====================  ==========================================================
isolation simulation   pass: 472,053 cells on VDD_SW unpowered, 736 outputs forced,
                       762 output bits and 407 always-on registers known
clock report           fail: ``clk`` skew 86.2 ps at SS (limit 60), 46.8 ps at FF
                       (limit 40); insertion 313 to 399 ps at SS (limit 450);
                       structure rules pass
=====================  ==========================================================

The skew miss is open in ``signoff/pending``. R1's tree, on the same script,
had 57.8 ps with 111 always-on registers; R2 has 380 and the port buffers, and
the cause of the wider spread has not yet been found. The arrivals at SS
form two groups: 15,415 registers between 313 and 370 ps around a mean of 335
ps, and 452 between 380 and 400 ps, among them the AXI skid buffers and
retire registers near the east edge behind the gated branch and part of the
always-on registers. 430 of the late ones hang below one branch
of the gated tree that crosses both SRAM columns to the south-east corner. A
timing report of one of them (``u_issue.u_w_buffer.read_pointer[1]``, SS,
extracted as in the clock report, no derates) shows why. Below the root gate
its clock passes nine buffers and arrives at 377 ps, where the register that
the port budgets take as the mean passes five buffers and a leaf clock gate
and arrives at 316 ps. Two BUFx6f on the long run south (``clkbuf_5_5_0`` and
``clkbuf_6_24_0``) drive 38.5 and 20.5 fF at 89 and 52 ps of slew and take 39
and 43 ps, and two leaf buffers stand in series at the end of the branch. Run R3
leaves the smaller buffers out of the tree (``route3.rst``). The other own checks and
sign-off on this layout are in ``signoff_f2.rst``.
