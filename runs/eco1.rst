ECO E1: release 1.1 on the routed layout of release 1.0
======================================================

Release 1.1 adds the supply-fault handling of the specification (section
Supply faults) as a functional ECO. The RTL change is ``eco/rtl.patch`` on a
copy of release 1.0's RTL, and the layout change is the scripted stage
``flow/eco.tcl``, which runs the readable patch ``eco/release_1_1.tcl`` on
release 1.0's routed database. ``make eco`` first rebuilds release 1.0 with
the flow of this commit and checks that its routed DEF is release 1.0's
(SHA-256 b1f12914, R4 and F6). The figures below are from the build of commit
0e61e86 in the clean checkout of the release run F7, whose ECO DEF has
SHA-256 8bc27de2; a build of the same files in the project's folder gave the
same file.

The patch finds every object of the base by a register or port name: the
synchronizers' and the sequencer's registers, the read data register of
``STATUS`` bit 5 and the buffered AHB and supply inputs. It adds the nine
flip-flops of the RTL change as scan flip-flops under the names that synthesis
gives them, with 27 gates of its own, and moves the functional loads of three
nets (the synchronized ``pwr_good`` on ``clk_aon`` and the synchronized
isolation and hold requests) to the gates that add the fault terms. The
controller and sequencer logic of release 1.0 is untouched, so its cells are
the base's. The six new ``clk`` flip-flops join scan chain 8 after
``u_aon/u_seq.hold_q`` and the three ``clk_aon`` ones chain 9 after
``u_aon/u_ctrl.pwr_ack``.

The stage puts each new cell at the middle of the base pins that it connects
to, inside the south always-on strip, removes the fill within 3 um of it, and
legalizes the new cells with every base cell locked. It then times hold on
every new path at the fast corner with the flow's constraints (scan enable
free, so shift paths count) and puts a delay cell before a new register's
data pin, or before the first new cell on a path into a base register, until
each has 20 ps. The touched nets lose their wires and are routed again by
incremental global routing and detailed routing, the strips are filled again
and the routed stage's checks run.

=========================================  ====================================
figure                                     E1
=========================================  ====================================
cells added                                40: 9 ``SDFHx1``, 27 gates, 4
                                           ``HB2xp67`` delay cells
base cells moved or removed                0 (fill apart)
fill cells removed, placed again           4,567 and 4,377, in the south strip
nets rerouted                              72
router violations, wiring faults           0 and 0
south strip use                            98.7% of its area (fill included)
setup, SS, flow's extraction               +43.5 ps (release 1.0: +43.1 ps)
hold, FF, flow's extraction                +9.0 ps (release 1.0: +7.2 ps)
equivalence with the RTL of the patch      equivalent, 65 s (``make equiv-eco``)
run time of the stage                      about 35 s on 8 threads
=========================================  ====================================

Hold repair on the way, at the fast corner with estimated wires::

   hold: u_aon/fault$_SDFFE_PP0P_/D, -2.6 ps, delay cell before u_aon/fault$_SDFFE_PP0P_/D
   hold: u_aon/u_regs.ahb_hrdata\[5\]$_SDFFE_PP0P_/D, -1.6 ps, delay cell before u_aon/eco_cell_status_read/C
   hold: u_aon/u_regs.write_select\[3\]$_SDFF_PP0_/D, 8.1 ps, delay cell before u_aon/u_regs.write_select\[3\]$_SDFF_PP0_/D
   hold: u_aon/fault$_SDFFE_PP0P_/D, 18.2 ps, delay cell before u_aon/fault$_SDFFE_PP0P_/D
   hold cells added: 4

The short paths come from ``rst_n`` and the AHB inputs, whose minimum input
delay is 0, to registers on the late always-on clock leaves. The delay cell
before ``ahb_hrdata[5]`` sits on the new branch only, so the base's read path
into that register, one of the slowest paths of the always-on region, keeps
its timing.

A first version placed the new flip-flops without scan and read the
constraints before the patch, so the new synchronizers' first stages lacked
their crossing exceptions and the hold loop padded a crossing with seven
delay cells. Both were fixed before any record was kept. The sign-off
command's frozen check and its figures are in the record of F7.

.. image:: eco1/eco_cells.png

The part of the south strip from x 50 to 115 um that holds the 40 new cells
(red), with their routed nets (yellow) over the other wires drawn faint
(``make eco-cells-picture``).
