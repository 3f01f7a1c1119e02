Trial placement at W = 58
=========================

The first placement of the full design (51,140 cells after synthesis, ten
macros) at 850 MHz. The core is 162.0 by 241.9 um at 53.8% utilization, with
the macro columns on the east side and the always-on strips along the south
edge and up the lowest part of the west and east edges.

Run P1, placement without repair
--------------------------------

The flow of that commit placed the netlist as synthesized and timed it at SS
in mode ``func`` with ideal clocks::

    worst slack max -828.8
    tns max -1864.5

Nearly every failing path ended behind a net that nothing had buffered. The
isolation enable reached about 730 clamps from one gate, a 392-load net drove
the idle detection, and scan_en reached about 16,700 scan enable pins. Global
placement adds no buffers, and the flow had no repair step, because a buffer
that repair adds joins no region and would land on switched rows between
always-on cells.

Run P2, repair with region assignment
-------------------------------------

Detailed placement now runs ``repair_design`` and ``repair_timing`` and then
assigns every added cell to a supply: a cell that drives only always-on cells
or outputs, and is fed by nothing switched, joins the nearest always-on strip
and VDD_AON, and every other added cell goes to switched rows on VDD_SW. The
stage checks the result and fails on a cell outside its region::

    [INFO RSZ-0038] Inserted 2322 buffers in 1168 nets.
    region check: 2401 always-on cells, 58151 switched cells; 0 outside their region,
      0 on the wrong supply, 0 named for the other supply
    worst slack max 73.95
    tns max 0.00

The isolation enable got a tree of 28 buffers inside the strips and scan_en a
tree of 612 cells, 16 of them in the south strip.

==============================  ==========  ==========
figure                          P1          P2
==============================  ==========  ==========
worst slack, func, SS (ps)      -828.8      +74.0
total negative slack (ns)       -1,864.5    0
standard-cell area (um2)        8,066       9,533
utilization after placement     55.4%       58.2%
==============================  ==========  ==========

The worst paths that remain run from the completion matrix through the
ready reduction and the age select to the window's ``empty`` and
``occupancy`` registers (18 to 23 gates, about 690 ps of logic and 220 ps of
wire over up to 140 um), then from the free-slot search of ingress to its
slot register, and from the round-robin mask of the response drain to its
per-queue pointers.

Not checked
-----------

Clocks are ideal, so neither hold nor clock skew is known, and the wire load
comes from placement estimates. The SRAM paths rest on the typical-only
timing views with a 10% derate, so their slacks are estimates. Routing
congestion was judged only from the picture.
