Luffa-OMB integration notes
===========================

Luffa-OMB (block ``luffa_omb``) is a hard block of 168.48 by 250.56 um in
ASAP7 with two supplies. The chip places one copy beside each of its eight I/O
stacks, with the mesh stop at the west edge and the I/O fabric at the east
edge. The switched supply VDD_SW feeds the datapath and the ten SRAMs, and the
package power controller removes it when the stack idles. The always-on supply
VDD_AON feeds the configuration registers, the power handshake and the
isolation clamps, which sit in a strip along the south edge. Ground (VSS) is
shared. The block is fed from package bumps that land on its M9, so the chip
routes no power into it. The ports, registers and ordering rules are specified
in *Luffa-OMB interface*, and the internal design in *Luffa-OMB
specification*.

These notes describe release 1.2. Its figures come from run F8, ``make
signoff`` of commit 932f2e7, and from the routed layout that F8 builds (routed
DEF SHA-256 22051237). Pin positions are read from that DEF, and the figures
of the timing models from ``make views`` on it.

OMB_ID reads version 2 in every release, so software cannot tell the releases
apart by it. Release 1.0 has no supply-fault handling. There bit 5 of
``STATUS`` reads 0, the clamps close only up to 8 ``clk_aon`` cycles after
``pwr_good`` falls and not on a ``clk`` edge, and the block powers up again by
itself once ``pwr_good`` returns with ``pwr_req`` low. In release 1.1, with
``GATE_EN`` at 1, the first request credit after a power-on, a power-up or a
drain ended by ``pwr_req`` can leave one cycle later than with ``GATE_EN`` at
0. In release 1.2 ``GATE_EN`` changes nothing at the ports.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. Positions
in this document are in um from that corner, in orientation R0.

=========================  ===========================================
quantity                   value
=========================  ===========================================
die (west-east x           168.48 x 250.56 um, 42,214 um2
south-north)
core                       164.16 x 246.24 um, inset 2.16 um on each
                           side
signal pins                1,472 (west 639, east 718, south 115)
supply pins                VDD_SW, VDD_AON, VSS on M9 (`Supplies and
                           bumps`_)
north edge                 no pins
=========================  ===========================================

Pins on the west and east edges use M4 and M6, and pins on the south edge M5
and M7. An M4 pin is 0.084 um deep and 0.024 um wide, an M6 pin 0.069 by
0.032 um, and the south pins the same on M5 and M7. Pins stand at least two
tracks apart (0.096 um on M4 and M5, 0.128 um on M6 and M7), and the west and
east groups are packed at that step. The abstract gives the position of each
pin.

West edge, mesh stop:

=======  =================  ===============================================  =====
part     span (um from      ports                                            pins
         the south)
=======  =================  ===============================================  =====
south    14.61 to 56.22     ``mesh_req_credit`` and ``mesh_rsp_*`` outputs,  276
                            ``mesh_rsp_credit`` input
north    60.25 to 226.72    ``mesh_req_*`` inputs                            363
=======  =================  ===============================================  =====

East edge, I/O fabric:

=======  =================  ===============================================  =====
part     span (um from      ports                                            pins
         the south)
=======  =================  ===============================================  =====
south    24.16 to 88.67     ``axi_aw*``, ``axi_w*`` and ``axi_ar*``,         445
                            ``axi_rready``, ``axi_bready``
middle   92.69              ``axi_rlast`` (not used by the block)            1
north    133.50 to 170.56   ``axi_r*`` and ``axi_b*`` inputs                 272
=======  =================  ===============================================  =====

The switched outputs of each edge, and the ready inputs that control the AW, W
and AR channels, sit at the south end of the edge beside the always-on strips
that hold their clamps.

South edge, chip control:

=================================================  =====  ================
ports                                              pins   x (um)
=================================================  =====  ================
``ahb_htrans[0]`` (not used by the block)          1      12.18
``scan_in[9:0]``                                   10     12.25 to 12.73
``ahb_hwdata``, ``ahb_hrdata``                     64     33.66 to 66.30
``rst_n``                                          1      52.11
``clk``                                            1      52.76
``ahb_haddr``                                      12     57.49 to 58.62
``scan_en``                                        1      59.77
``ahb_hwrite``, ``ahb_hready``, ``ahb_hsel``,      7      63.63 to 64.19
``ahb_htrans[1]``, ``ahb_hsize``
``ahb_hreadyout``, ``ahb_hresp``                   2      67.73 to 69.28
``pwr_good``, ``clk_aon``, ``pwr_req``,            5      69.78 to 71.58
``aon_rst_n``, ``pwr_ack``
``scan_mode``                                      1      78.22
``scan_out[9:0]``                                  10     86.54 to 87.04
=================================================  =====  ================

Placement
---------

Orientation
~~~~~~~~~~~

Each copy must keep the mesh pins on the west and the AXI pins on the east,
which leaves two orientations.

================  ==========  ==========  =======================  =========
orientation       mesh pins   AXI pins    control pins, always-on  use
(DEF)                                     strip, VDD_AON bumps
================  ==========  ==========  =======================  =========
R0 (N)            west        east        south                    yes
MX (FS)           west        east        north                    see below
MY (FN)           east        west        south                    no
R180 (S)          east        west        north                    no
R90, R270 and     north or    south or                             no
their mirrors     south       north
================  ==========  ==========  =======================  =========

The rotated orientations would also turn the M4 and M6 edge pins onto edges
where those horizontal layers cannot leave the block. The abstract declares no
symmetry, so the chip's floorplan sets the orientation of each copy
explicitly.

R0 is the preferred orientation. With its origin on a multiple of 0.192 um in
x and y, the pins lie on the platform's routing tracks (M4 and M5 at 0.048
um, M6 and M7 at 0.064 um), as it does inside the block. MX moves the control
pins, the always-on strip and the VDD_AON bumps to the north edge and reverses
the order of the parts along the west and east edges. In MX no origin keeps
both the M4 and the M6 edge pins on their tracks, because the two layers need
origins that differ by half a track. One of the two layers then needs
off-track access or local tracks. Neither orientation has been
tried in a chip run.

Halo and blockages
~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M7 and the threshold-voltage layers over the
whole outline, so no chip wire may cross the block below M8. Signals reach it
only at the edge pins. M8 and M9 carry only the block's supplies, and the
abstract gives every one of its straps on them as a shape of the supply pin
(``make check-abstract`` holds this), with no obstruction on those layers.

=========  ===================================================  ==============
layer      block's shapes                                       chip may
=========  ===================================================  ==============
M1 to M7   cells, signal wiring, grid up to M7                  not cross
M8         horizontal straps of VDD_SW and VSS, 1.6 um wide     add nothing
           and 1.0 um apart, a pair every 5.2 um over the       over the block
           switched region, across the core from x = 2.16 to
           166.32 um, and VDD_AON straps in the south strip
M9         bump landings, 16 x 16 um of 2 um straps             land bumps
=========  ===================================================  ==============

The chip's M8 and M9 grids stop at the outline. The block is fed only through
its bump landings, so the chip's grid need not join the block's in metal. A
chip strap that does run onto the block must lie on one of the block's strap
shapes of the same supply, because the M8 pitch leaves no free track for
another net. The block's grid runs M1 to M9 inside it (*Luffa-OMB
specification, Power grid*).

The block's rows already stop 2.16 um inside its outline. The chip should keep
a placement halo of 2.16 um around each copy, the same step that the block
keeps around its macros, so that the chip's cells leave the pin ends free
for the router. This halo is a proposal that no chip floorplan has tried.

The 1,357 west and east pins are packed at two tracks, so the chip needs
routing room beside those edges for the mesh and AXI buses.

Supplies and bumps
------------------

Each supply pin is a set of bump landings on M9. A landing is 16 by 16 um, made
of five M9 straps 2 um wide with 1.5 um slots, and the package bump lands on
it. Every bump of the three rails stands on one grid of 50 um pitch, four
columns at x = 9.24, 59.24, 109.24 and 159.24 um and five rows at y = 10.16,
60.16, 110.16, 160.16 and 210.16 um in R0.

=========  ======  ========  =================================================
pin        use     landings  centres in R0 (um)
=========  ======  ========  =================================================
VDD_SW     POWER   8         x = 9.24, 109.24 at y = 60.16, 160.16 and
                             x = 59.24, 159.24 at y = 110.16, 210.16
VSS        GROUND  10        x = 59.24, 159.24 at y = 10.16, 60.16, 160.16 and
                             x = 9.24, 109.24 at y = 110.16, 210.16
VDD_AON    POWER   2         x = 9.24, 109.24 at y = 10.16
=========  ======  ========  =================================================

In MX a centre at y moves to 250.56 - y, so the rows lie at 240.40, 190.40,
140.40, 90.40 and 40.40 um, with the VDD_AON landings in the row at 240.40 um.
Neighbouring landings are 50 um apart centre to centre, 34 um edge to edge.
The outer landings lie 1.24 um inside the west and east edges, 2.16 um inside
the south edge and 32.40 um inside the north edge. The chip's bumps beside the
block must stand on the same 50 um grid, or keep the package's bump spacing
from these.

Each copy's VDD_SW must be a package supply of its own, because the package
power controller removes it for one I/O stack at a time. VDD_AON and VSS may
be shared between the copies and with the chip.

Each rail may drop at most 3% (21.0 mV of 0.70 V) at 1.25 times the power of
the sustained workload. Static drop is proportional to current, so the block's
drop at 1.25 times the measured power is its measured drop times 1.25, and the
rest of the 3% is left to the chip's bumps and the package. Sign-off
analyses the block with ideal supplies at its M9 pin shapes.

=========  ===========  ==================  ===============================  ============  ===============
rail       power (mW)   worst drop          place of the worst drop          at 1.25 x     left to bumps
                                                                             power         and package
=========  ===========  ==================  ===============================  ============  ===============
VDD_SW     68.2         15.8 mV (2.25%)     header register file             19.7 mV       1.3 mV
                                            ``u_core/u_hdr_hi`` (21.1,       (2.82%)       (0.18%)
                                            230.8)
VSS        68.7         9.96 mV (1.42%)     header register file             12.4 mV       8.6 mV
                                            ``u_core/u_hdr_hi`` (21.1,       (1.78%)       (1.22%)
                                            230.4)
VDD_AON    0.53         3.61 mV (0.52%)     response link clamp at the top   4.5 mV        16.5 mV
                                            of the west strip,               (0.64%)       (2.36%)
                                            ``u_aon/u_clamp_rsp`` bit 206
                                            (4.05, 57.0)
=========  ===========  ==================  ===============================  ============  ===============

The figures are from the sign-off command's ir and power checks on the routed
DEF of run F8, at the TT corner on the sustained workload (bench
``+test=workload``, total 68.73 mW). The power of a rail is the total that the
ir check puts on it. The figures are estimates, because the SRAMs count 2.5 mW
each on top of their typical-only Liberty power, and the SRAMs carry 51.40 mW
of the total. VDD_SW leaves only 1.3 mV of its 3% to the chip's bumps and the
package.

Power sequence
--------------

The package power controller and the block talk over a four-phase handshake.
The block takes ``pwr_req`` and ``pwr_good`` as asynchronous levels through
two-flip-flop synchronizers on ``clk_aon``, and ``pwr_good`` also through one
on ``clk``. ``pwr_ack`` comes from a ``clk_aon`` register. Both clocks must run
whenever VDD_SW is on, because the power controller steps on ``clk_aon``, the
drain and the core reset count on ``clk``, and a supply fault is isolated on
``clk``.

=============  =====  ==============================================================
port           dir    meaning
=============  =====  ==============================================================
``pwr_req``    in     power-down request, held high until VDD_SW is back
``pwr_good``   in     VDD_SW is within its range, and falls ahead of leaving it
                      (`Supply faults`_)
``pwr_ack``    out    high: isolated, core held in reset, VDD_SW may be removed
=============  =====  ==============================================================

Power-down:

1. The mesh stop stops sending to the bridge, and the package controller then
   raises ``pwr_req``.
2. The bridge stops returning request credits. Each request already captured,
   and any flit still on its way, is issued, completed and answered, and every
   response credit comes back.
3. The bridge raises isolation, which forces the outputs of the switched
   region to 0, holds the switched region in reset and raises ``pwr_ack``.
   From the rise of ``pwr_ack`` the mesh stop treats its request credits as
   void.
4. The package controller may then remove VDD_SW.

Before VDD_SW is removed, ``pwr_ack`` must be high and ``pwr_req`` must stay
high. The AHB slave, the configuration registers and ``STATUS`` stay on VDD_AON
and answer while VDD_SW is off, with the switched fields of ``STATUS`` at 0.
If ``pwr_req`` falls before isolation has been raised, the drain ends and
request credits are returned again. Once isolation is raised the power-down
completes, and ``pwr_ack`` rises before the power-up begins.

Power-up:

1. The package controller restores VDD_SW, sees it within range with
   ``pwr_good`` high, and then drops ``pwr_req``.
2. The bridge holds the switched region in reset for at least 16 ``clk``
   cycles (18.8 ns) after it sees ``pwr_good`` and then releases isolation.
   ``axi_rready`` and ``axi_bready`` rise in the next cycle. The bridge then
   drops ``pwr_ack``.
3. The bridge returns request credits anew, one per cycle.

Except while a supply fault holds the block off, ``pwr_req`` must not rise
again before ``pwr_ack`` has fallen. The response credit count restarts at 0
after the power-up, which is correct because the drain waited until all
response credits had returned.

=====================================================  ===================================
step                                                   length
=====================================================  ===================================
``pwr_req``, ``pwr_good`` to the power controller      2 ``clk_aon`` cycles (synchronizer)
``pwr_good`` falling to the clamps closed at a         at most 3 ``clk`` cycles and the
supply fault                                           clamp tree, within the warning time
supply fault or power-on with ``pwr_good`` low to      at most 8 ``clk_aon`` cycles
``pwr_ack`` high
core reset at power-up                                 at least 16 ``clk`` cycles
drain at power-down                                    set by the traffic in flight and
                                                       the return of response credits,
                                                       no bound
=====================================================  ===================================

The isolation simulation of run F8 measured these lengths on the routed
netlist, without cell delays, with the traffic that it runs (11 R and 14 B
owed at the power-down request).

=====================================================  ======  ==========  ==============
sequence                                               ns      ``clk``     ``clk_aon``
                                                               cycles      cycles
=====================================================  ======  ==========  ==============
planned power-down, ``pwr_req`` rise to ``pwr_ack``    130.0   110.5       13.0
rise
planned power-up, ``pwr_req`` fall to ``pwr_ack``      80.0    68.0        8.0
fall
planned power-up, ``pwr_req`` fall to the first        82.7    70.3        8.27
request credit
supply fault, ``pwr_good`` fall to ``pwr_ack`` rise    34.0    28.9        3.4
supply fault, ``pwr_good`` fall to the last block      3.48    3.0         0.35
output at its clamp value
power-up after the clear, ``pwr_good`` rise to         80.0    68.0        8.0
``pwr_ack`` fall
=====================================================  ======  ==========  ==============

The package controller should wait for each edge of ``pwr_ack`` rather than
for a fixed time.

Supply faults
~~~~~~~~~~~~~

A drop of ``pwr_good`` before ``pwr_ack`` has risen, or during a power-up, is a
supply fault (*Luffa-OMB interface, Supply faults* gives the exact rule). The
package controller must drop ``pwr_good`` at least 5 ns before VDD_SW leaves
its working range, with both clocks running. In that time the block closes
every clamp on a ``clk`` edge, so that the mesh stop and the fabric each see a
whole transfer or none. *Luffa-OMB specification, Supply faults* derives the
warning time from the routed clamp tree.

The block then holds the switched region in reset, raises ``pwr_ack`` within 8
``clk_aon`` cycles (80 ns) of the drop and sets ``STATUS.FAULT``, which reads
correctly over AHB with VDD_SW off. Requests in flight are lost, and the mesh
stop gets no response for them. The clamps may have withdrawn an AXI valid
before its handshake or left a write with only its AW or only its W taken, and
the fabric may still owe R and B responses to the bridge. The block stays
isolated and in reset, with ``pwr_ack`` high, until ``FAULT`` is cleared,
whatever ``pwr_good`` and ``pwr_req`` do.

Recovery from a supply fault:

1. Wait for ``pwr_ack`` high. ``STATUS`` then reads ``FAULT`` at 1 over AHB.
2. Reset the AXI interconnect path between the bridge and the I/O stack, so
   that no R or B owed to the bridge and no half-done write survives. The
   bridge holds every AXI valid and ``axi_rready`` and ``axi_bready`` at 0
   meanwhile, so no transfer is in progress at its port.
3. Reset the mesh stop's side of the link, so that it holds no request credit
   and no response of the bridge, and owes the bridge no response credit. The
   bridge starts again with no unanswered response and returns its request
   credits anew.
4. Write ``STATUS`` with bit 5 at 1, read ``STATUS`` again and repeat the
   write while ``FAULT`` reads 1. The write takes effect only while the block
   is held off, which it is from 8 ``clk_aon`` cycles after the drop of
   ``pwr_good``, so an earlier write can be lost.
5. Once ``FAULT`` is 0, the power-up steps above follow as soon as
   ``pwr_good`` is high and ``pwr_req`` low. ``FAULT`` may be cleared with
   VDD_SW still off.

A ``rst_n`` of the whole stack (the bridge, its mesh stop, its AXI
interconnect and the AHB manager), held low for at least 3 ``clk_aon``
cycles, replaces steps 2 to 4, because it resets every side of the links and
also clears ``FAULT``.

Resets
------

Both resets are active low and synchronous to their clocks, and come from
the chip's reset controller. There is no reset synchronizer inside the block
on the ``clk`` side.

=============  ===========  =================================================================
reset          clock        requirement
=============  ===========  =================================================================
``rst_n``      ``clk``      asserted and released on a ``clk`` edge, low for at least 2
                            cycles. The mesh stop, the AXI interconnect and the AHB manager
                            share it, because it drops the requests in flight. It also
                            clears ``STATUS.FAULT``.
``aon_rst_n``  ``clk_aon``  asserted and released on a ``clk_aon`` edge. Alone it changes
                            nothing and has no minimum length.
power-on       both         ``rst_n`` and ``aon_rst_n`` low together for at least 4
                            ``clk_aon`` cycles
=============  ===========  =================================================================

No port accepts a transfer while the logic behind it is in reset. The first
access after each reset is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - first access
   * - ``rst_n`` rises
     - An AHB transfer whose address phase is in the first ``clk`` cycle after
       the rise is served. If the power controller is in its on state, the
       switched region stays in reset for at least 16 more cycles, then raises
       ``axi_rready`` and ``axi_bready`` and returns request credits. The mesh
       stop sends its first request only against a credit.
   * - ``aon_rst_n`` rises alone
     - A power handshake can start in the first ``clk_aon`` cycle after the
       rise. Traffic, AHB transfers and a handshake in progress went on
       through the reset.
   * - power-on reset ends, ``pwr_good`` high, ``pwr_req`` low
     - The switched region comes up as after ``rst_n``, and ``pwr_ack`` stays 0
       throughout.
   * - power-on reset ends, ``pwr_good`` low
     - ``pwr_ack`` rises within 8 ``clk_aon`` cycles. This is no supply fault,
       and the power-up steps begin once ``pwr_good`` is high with ``pwr_req``
       low.
   * - power-on reset ends, ``pwr_good`` and ``pwr_req`` high
     - ``pwr_ack`` rises and the block is powered down.
   * - ``pwr_ack`` falls at a power-up
     - Request credits are returned anew. Credits held from before the
       power-down are void.
   * - ``STATUS.FAULT`` cleared after a supply fault
     - The power-up steps follow as soon as ``pwr_good`` is high and
       ``pwr_req`` low, and end with the fall of ``pwr_ack`` as above.

``RSP_CREDITS`` resets to 16 at each ``rst_n``. A mesh stop that buffers fewer
than 16 responses needs it written over AHB before its first request reaches
the bridge. The configuration registers keep their values across a power cycle
of VDD_SW.

Clocks
------

===========  ===============================  ==============  ===============  ==================
clock        period                           pin (R0)        capacitance      registers
                                                              SS / FF (fF)
===========  ===============================  ==============  ===============  ==================
``clk``      1.176 ns (850 MHz), 10 ns in     south, x 52.76  6.65 / 7.11      15,873 and 12 SRAM
             scan shift                       on M5                            clock pins
``clk_aon``  10 ns (100 MHz)                  south, x 70.62  6.58 / 7.04      22
                                              on M5
===========  ===============================  ==============  ===============  ==================

The two clocks are asynchronous and meet only at two-flip-flop synchronizers
inside the block, so the chip need not relate them. ``clk`` also clocks the
always-on AHB slave and sequencer (386 registers), so it must run whenever the
AHB slave is used and whenever VDD_SW is on. The core clock is gated at its
root when the core is idle, which changes nothing at the ports.

Each tree starts at its pin inside the block. The figures below are from
``make clock-report`` in run F8, extracted and without derates, counted from
the clock port through the driving cell of the constraints
(``BUFx2_ASAP7_75t_R``). The ``clk`` tree has 1,288 cells, 55 of them on
VDD_AON, and the ``clk_aon`` tree 5.

===========  ======  =====================  ======  ======  ======
clock        corner  sinks                  min ps  max ps  skew
                                                            ps
===========  ======  =====================  ======  ======  ======
``clk``      SS      15,873 registers       324.6   372.6   48.0
``clk``      SS      12 SRAM clock pins     306.5   359.7   53.2
``clk``      SS      386 always-on          330.7   366.8   36.1
``clk``      FF      15,873 registers       189.2   224.1   35.0
``clk``      FF      12 SRAM clock pins     183.9   211.6   27.6
``clk``      FF      386 always-on          197.2   216.8   19.6
``clk_aon``  SS      22 registers           78.3    78.7    0.4
``clk_aon``  FF      22 registers           42.5    43.0    0.5
===========  ======  =====================  ======  ======  ======

The limits are 450 ps insertion and 60 ps skew at SS, and 300 ps and 40 ps at
FF. All are met.

The timing models carry the tree in two ways. Their setup, hold and
clock-to-output arcs are measured from the clock pin, so they include the
block's insertion delay. Each clock pin also has ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, indexed by the transition at the pin, which the
chip's tree builder takes as the insertion of the block's clock pin. At zero
transition the max arc is the latest late arrival and the min arc the earliest
early arrival over the register and SRAM clock pins, without derates and
without a driving cell. The clock pins of the clock gates are not counted.

The models' arcs therefore lie below the clock report. ``make clock-arcs``
times the block as the models do, and again with the driving cell, and splits
the difference. On release 1.2 it rebuilt every arc within 0.5 ps.

===========  ======  ===  ======  ======  =======  ========  =========  =====
clock        corner  arc  model   report  driving  early     SRAM pin   rest
                          ps      ps      cell ps  against   ps         ps
                                                   late ps
===========  ======  ===  ======  ======  =======  ========  =========  =====
``clk``      SS      min  262.65  324.62  +33.58   +19.22    +9.18      0.00
``clk``      SS      max  339.05  372.62  +33.58   0.00      0.00       0.00
``clk_aon``  SS      min  42.35   78.29   +33.15   +2.79     0.00       0.00
``clk_aon``  SS      max  45.58   78.73   +33.15   0.00      0.00       0.00
``clk``      FF      min  164.93  189.16  +13.36   +8.54     +2.33      0.00
``clk``      FF      max  210.79  224.12  +13.33   0.00      0.00       0.00
``clk_aon``  FF      min  27.71   42.51   +13.33   +1.47     0.00       0.00
``clk_aon``  FF      max  29.69   43.01   +13.32   0.00      0.00       0.00
===========  ======  ===  ======  ======  =======  ========  =========  =====

The driving cell (``BUFx2_ASAP7_75t_R`` of the constraints) adds its own delay
and a slower edge at the pin. The clock report reads late arrivals only, and
the early arrival lies below the late one even without derates, because the
cell libraries give each input pin a range of capacitance. A max arc can end
at an SRAM clock pin, which the clock report gives a row of its own. The
chip's tree builder should take the models' arcs, with the chip's own driver
in place of the report's driving cell.

``make model-check`` compares each model with flat timing of the routed block
under the same budgets, port by port, and fails on a difference over 5 ps. In
run F8 the largest is 1.6 ps at SS (an output setup arc) and 0.9 ps at FF
(*Timing model against the block*). The models are trimmed where the layout
tool's writer leaves out a cell's arc from one output to another (the AXI
ready counters), and the check arcs of the reset synchronizer's first stage on
``clk_aon`` are left out of them, since ``rst_n`` reaches it across clocks under a maximum
delay that Liberty can't state.

===========  ======  ===========================  ===========================
clock        corner  max_clock_tree_path, rise    min_clock_tree_path, rise
                     (0 to 314 ps transition)     (0 to 314 ps transition)
===========  ======  ===========================  ===========================
``clk``      SS      339.1 to 369.7 ps            262.7 to 293.4 ps
``clk``      FF      210.8 to 223.6 ps            164.9 to 178.0 ps
``clk_aon``  SS      45.6 to 75.8 ps              42.4 to 72.6 ps
``clk_aon``  FF      29.7 to 42.7 ps              27.7 to 40.8 ps
===========  ======  ===========================  ===========================

The chip's tree should deliver ``clk`` to the block's pin earlier than to the
chip's other sinks by the block's insertion delay. The port budgets below count from
the mean clock arrival at the block's registers (the hand-off constraints
reference a register near that mean), so they hold for the chip only with the
block's pin balanced that way. Without it the input hold arcs of the models
ask for a hold time at the pin with ideal edges, which on the layout of release
1.0 reached 212 ps at SS and was not measured on release 1.2.

=================================  ===========  ===============  ===============
interface                          clock        chip's share     block's share
                                                (input and       of the cycle
                                                output delay)
=================================  ===========  ===============  ===============
mesh links (west)                  ``clk``      470 ps           681 ps
AXI4 (east)                        ``clk``      590 ps           561 ps
AHB-Lite, ``rst_n``, scan (south)  ``clk``      530 ps           621 ps
``pwr_*``, ``aon_rst_n`` (south)   ``clk_aon``  530 ps           9,445 ps
=================================  ===========  ===============  ===============

The block's share is the period less the chip's share and 25 ps of setup
uncertainty. In sign-off the inputs are driven by ``BUFx2_ASAP7_75t_R`` and
the outputs drive 10 fF. The models are written in mode ``func``
with 5% OCV derates and leave out the block's crossing exceptions, which only
cover paths between the two clocks inside the block.

Scan
----

Every flip-flop of the block is on one of ten chains, and no chain crosses a
supply or a clock. The scan flip-flops have only an inverted output, so a
chain of odd length inverts.

=====  =====================  ===========  ==========  ==========  ============
chain  ports                  clock        registers   flip-flops  polarity
=====  =====================  ===========  ==========  ==========  ============
0      ``scan_in[0]``,        ``clk``      switched    1,935       inverted
       ``scan_out[0]``
1-7    ``scan_in[1:7]``,      ``clk``      switched    1,936 each  not inverted
       ``scan_out[1:7]``
8      ``scan_in[8]``,        ``clk``      always-on   386         not inverted
       ``scan_out[8]``
9      ``scan_in[9]``,        ``clk_aon``  always-on   22          not inverted
       ``scan_out[9]``
=====  =====================  ===========  ==========  ==========  ============

Lengths and polarities are from ``make scan-shift`` on the routed netlist in
run F8, which shifted 0011 and a walking one through all ten chains at once
and passed (15,895 flip-flops).

During the whole test ``scan_mode`` must be high. It holds the isolation enable
low, so the clamps on the switched chains' outputs stay open. ``scan_en`` high
shifts, and it also drives the test enable of the clock gates. Shift runs with
both clocks at 10 ns (100 MHz), so the tester drives ``clk_aon`` as well as
``clk``, and VDD_SW must be on. In functional operation ``scan_en`` and
``scan_mode`` are held low. The scan ports keep a 530 ps budget in mode
``shift``. The chains are stitched in layout, so in the RTL the scan outputs
are driven low.

Power intent
------------

The power intent is IEEE 1801 UPF in three layers, which ``luffa_omb.upf``
loads in order. It names the hierarchy of the hierarchical netlist
``luffa_omb_hier.v``, in which the switched cells are in ``u_core``.

================================  ==================================================================
file                              contents
================================  ==================================================================
``luffa_omb_constraint.upf``      domains PD_AON (the top) and PD_SW (``u_core`` with the SRAMs),
                                  isolation of every PD_SW output to 0, block outputs driven from
                                  PD_AON, power states of the supply sets, the domains and the block
                                  (ON and SW_OFF)
``luffa_omb_config.upf``          the isolation strategy on ``u_aon/u_seq/iso_en``, active high,
                                  bound to the 736 AND2 clamps (728 in the RTL and 8 on the scan
                                  outputs), no level shifting, no retention, SW_OFF only with
                                  isolation raised
``luffa_omb_impl.upf``            supply ports and nets VDD_AON, VDD_SW and VSS, the supply sets of
                                  the domains, supply states at 0.70 V and VDD_SW off
================================  ==================================================================

PD_SW has no power switch, because the package removes VDD_SW. The chip
refines the intent by loading further files after these, with ``-update``
where a command adds to an existing object, and never edits the block's
files. At the chip level the block's files are loaded in the scope of each
copy, and the chip connects its nets to the supply ports VDD_SW, VDD_AON and
VSS of that copy, with a separate VDD_SW net for each copy.

The example layer below (``doc/examples/chip_refine.upf``) states the supply
range of the sign-off corners (0.63 V at SS, 0.70 V nominal, 0.77 V at FF) and
ties the south-edge inputs that the always-on region reads to the always-on
supply set, so that the chip's power-aware checks know that their drivers stay
powered while VDD_SW is off.

::

   # supply range of the sign-off corners
   add_power_state PD_AON.primary -supply -update \
     -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.00}}}

   add_power_state PD_SW.primary -supply -update \
     -state {ON -supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.00}}}

   # south-edge inputs read by the always-on region
   # Their drivers on the chip stay powered while the package removes VDD_SW, so they are tied to the
   # always-on supply set, which lets the chip's power-aware checks follow them.
   set_port_attributes -ports {clk clk_aon rst_n aon_rst_n pwr_req pwr_good scan_en scan_mode
     ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready} \
     -driver_supply PD_AON.primary

``make check-upf`` resolves the names of a set of UPF files in the
hierarchical netlist and checks each clamp's source. In run F8 it accepts the
block's own files on the views of release 1.2 (736 clamps, 0 errors), and the
hierarchical netlist is proven equal to the flat one. The set with the example
layer added was checked at commit 0d5bf96 on the views of release 1.0, where
the check accepts it, and has not been checked on release 1.2:

::

   $ make check-upf UPF_CHECK_STAGE= UPF_FILES="upf/luffa_omb.upf doc/examples/chip_refine.upf"
   power intent: 3 instances, 2 signals, 736 clamps with their sources, 15 ports, 1 library cells
   isolation cells: 736 take a switched output outside the domain, 0 of them unnamed
   upf check: 736 clamps with their sources, 2 signals, 3 instances, 15 ports; 0 errors

A copy of the layer with ``pwr_good`` misspelled fails the check, which names
the port that the netlist does not have. The check reads only the names in the
files. The layout flow does not read the UPF, and no full 1801 checker has
been run on it.

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/luffa_omb/views/``. Each part can also be built alone.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - view
     - file
     - command
     - notes
   * - layout
     - ``luffa_omb.gds``
     - ``make gds``, copied by ``make views``
     - The SRAM cells are empty, because the kit has no layout for them.
   * - abstract
     - ``luffa_omb.lef``
     - ``make views-layout``
     - Signal pins, the three supply pins with every M8 and M9 strap, and
       the obstruction of M1 to M7. ``make check-abstract`` checks them.
   * - timing models
     - ``luffa_omb_ss.lib``, ``luffa_omb_ff.lib``
     - ``make views-timing``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode ``func``, from the
       routed layout and its parasitics
   * - netlist
     - ``luffa_omb.v``
     - ``make views-layout``
     - flat, as routed
   * - hierarchical netlist
     - ``luffa_omb_hier.v``
     - ``make views-netlist``
     - ``u_core`` (PD_SW) and ``u_aon`` (PD_AON), proven equal to the flat
       netlist, the netlist that the UPF names
   * - parasitics
     - ``luffa_omb.spef``, ``luffa_omb_hier.spef``
     - ``make views-layout``, ``make views-netlist``
     - One extraction serves both corners, because the platform's rules hold
       one model.
   * - constraints of the flat netlist
     - ``luffa_omb_func.sdc``, ``luffa_omb_sw_off.sdc``,
       ``luffa_omb_shift.sdc``
     - ``make views-layout``
     - One file for each mode, with propagated clocks, for ``luffa_omb.v``
       and the flat SPEF.
   * - constraints of the hierarchical netlist
     - ``luffa_omb_hier_func.sdc``, ``luffa_omb_hier_sw_off.sdc``,
       ``luffa_omb_hier_shift.sdc``
     - ``make views-netlist``
     - The same constraints for ``luffa_omb_hier.v`` and the hierarchical
       SPEF, with the names of the cells that the netlist moves into
       ``u_aon/u_seq`` and the clamp groups rewritten (for example the
       isolation enable's case analysis in mode ``sw_off`` on
       ``u_aon/u_seq/u_iso_gate.g_bit[0].u_and/Y``).
       ``make check-views-sdc`` reads each set with its own netlist and
       fails on any name that matches nothing.
   * - supply list
     - ``supplies.txt``
     - ``make views-layout``
     - the supply net of every instance
   * - power intent
     - ``upf/``
     - ``make views``, ``make check-upf``
     - the three layers and the file that loads them
   * - IR drop and power
     - run F8
     - ``make signoff``
     - estimate (`Supplies and bumps`_)
   * - timing
     - run F8
     - ``make signoff``
     - worst setup slack +53.8 ps at SS and worst hold slack +5.9 ps at FF in
       the sign-off command's slack check (54 of 54 items pass). The flow's
       own report after routing gives +39.4 ps of setup slack at SS and +6.4
       ps of hold slack at FF, with no router or antenna violation.
   * - Vt mix
     - run F8
     - ``make vt-mix``
     - 65,081 standard cells, 90.5% RVT, 6.2% LVT and 3.3% SLVT (2,118
       cells), against at most 32% SLVT
   * - idle power
     - run F8
     - ``make idle-power``
     - 2.9% of full load (0.649 mW against 22.587 mW, standard cells at the
       TT corner, routed netlist with its extracted parasitics), estimate
   * - isolation
     - run F8
     - ``make isolation-sim``
     - Pass with VDD_SW collapsing 5 ns after ``pwr_good`` falls, with
       traffic in flight. 725 clamped output bits, 736 switched outputs
       forced unknown and none of them reaching always-on logic unclamped,
       762 block output bits and 417 always-on registers known over 387
       isolated samples, clamps closed 3.478 ns (3.0 ``clk`` cycles) after
       the fall. The handshake lengths are in `Power sequence`_.
   * - scan shift
     - run F8
     - ``make scan-shift``
     - pass on the routed netlist, ten chains and 15,895 flip-flops
       (`Scan`_)
   * - reset
     - run F8
     - ``make reset-sim``
     - pass on the routed netlist, 10 control outputs known over 2,549
       ``clk`` and 300 ``clk_aon`` cycles after reset
   * - clock tree
     - run F8
     - ``make clock-report``
     - `Clocks`_

The SRAMs have typical timing and power views only. The figures that rest on
them are estimates: the SRAM paths inside the block, which carry a 10%
derate, the power and IR drop, and the idle power share. The models' port arcs
pass through no SRAM, because each port is registered directly behind its
pin.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - effect on integration
   * - SRAM views are typical only.
     - SRAM paths, power, IR drop and idle power are estimates.
   * - The warning time of 5 ns rests on a static timing bound of 4.31 ns
       at SS, and the isolation simulation has no cell delays.
     - The package controller's own delay in detecting the supply's fall
       comes on top and is not part of the figure.
   * - The halo, the MX orientation and the bump landings have not been
       tried in a chip floorplan or against a package rule.
     - A chip run and the package rules decide them.
   * - VDD_SW drops 2.82% inside the block at 1.25 times the workload's
       power.
     - Only 1.3 mV (0.18%) of the 3% is left to the chip's bumps and the
       package on VDD_SW.
   * - Only scan shift is constrained and simulated.
     - There is no capture mode and no test pattern in the hand-off.
