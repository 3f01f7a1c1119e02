Run R5, the layout of release 1.2
=================================

R5 is the flow of commit 932f2e7 on 8 threads, from synthesis to the routed
DEF, in the project's own build. It differs from R4 in the root clock gate's
enable (``credit_pending`` enters it directly) and in the power grid, whose
bumps stand on one 50 um grid with nine-strap M9 columns. Floorplan, scan,
placement, clock tree, trim and repair settings are those of R4. Run F8
rebuilt the same routed DEF (SHA-256 22051237) from a clean checkout of the
same commit.

::

   gcell edges over the adjusted capacity: 8
   setup slow  WNS     39.4 ps  TNS        0.0 ps
   hold  slow  WNS     20.1 ps  TNS        0.0 ps
   setup fast  WNS    304.1 ps  TNS        0.0 ps
   hold  fast  WNS      6.4 ps  TNS        0.0 ps
   antenna violations: 0
   router violations: 0
   Design area 23860 um^2 59% utilization.

The eight gcell edges over capacity after global routing all had free tracks,
and detailed routing ended with no violation.

=========================  ============  ============
figure                     R4            R5
=========================  ============  ============
setup at SS (flow)         +43.1 ps      +39.4 ps
hold at FF (flow)          +7.2 ps       +6.4 ps
router violations          0             0
cells and macros           23,851 um2    23,860 um2
M9 straps a bump column    5             9
bumps                      39            20
=========================  ============  ============

The overview picture, ``route5/overview.png``, is from
``make overview-picture`` on this DEF. ``make warning-time`` on the routed
database reaches the last of 705 clamped outputs, ``mesh_rsp_data[174]``,
783.5 ps after the ``clk`` edge that sets the isolation register, so the
clamp path of a supply fault takes 3,528 + 783.5 = 4,312 ps at SS against the
5 ns warning time.
