Run R3, the clock tree without small buffers
============================================

Run R2's layout missed the clock report's skew limit: 86.2 ps at SS against
60 ps. 430 of its 452 late registers hung below one branch of the gated tree
that crosses both SRAM columns to the south-east corner, where two BUFx6f
stages drove 38.5 and 20.5 fF at 89 and 52 ps of slew (``route2.rst``). R3
gives the tree builder BUFx8 and BUFx12f only, and is otherwise R2: the same
RTL, placement and repair, the flow of commit 426d9cd on 8 threads. The picture
is ``route3/route.png``, from ``make route-picture`` scaled to 460 pixels wide.

==========================  =======  =====  =======  =======  ==========  ==========
stage                       setup    setup  hold     hold     router      cell area
                            SS WNS   TNS    SS WNS   FF WNS   violations  um2
==========================  =======  =====  =======  =======  ==========  ==========
clock tree, repaired        +10.5    0      +25.2    +10.0    n/a
global route, repaired      +34.8    0      +30.4    +11.1    n/a
detailed route, extracted   +55.9    0      +20.2    +6.0     0           23,838
==========================  =======  =====  =======  =======  ==========  ==========

Timing is the flow's own, in ps. The tree has 1,286 cells against R2's 1,499.
Two gcell edges ended above the capacity held back for detailed routing, both
with free tracks.

Clock report
------------

===========  ======  ==================  =========  =========  ==========  =========
clock        corner  sinks               min ps     mean ps    max ps      skew ps
===========  ======  ==================  =========  =========  ==========  =========
``clk``      SS      15,867 registers    305.3      330.3      366.8       61.5
``clk``      SS      12 SRAM pins        322.6      332.9      342.8       20.2
``clk``      SS      380 always-on       314.8      327.8      343.3       28.5
``clk``      FF      15,867 registers    182.3      193.1      216.0       33.7
``clk_aon``  SS      19 registers        76.6       77.3       77.6        1.0
===========  ======  ==================  =========  =========  ==========  =========

The structure rules pass. The skew at SS still misses the limit, by 1.5 ps,
and stays open in ``signoff/pending``. At FF it now passes (R2: 46.8 ps).

Other checks on this layout
---------------------------

=====================  ==========================================================
check                  result
=====================  ==========================================================
isolation simulation   pass: 471,980 cells on VDD_SW unpowered, 736 outputs forced
scan shift             pass: 10 chains, 15,886 flip-flops
reset simulation       pass
Vt mix                 pass: SLVT 3.7% of 64,761 cells
idle power             pass: 2.8% (0.598 mW against 21.037 mW; estimate)
sign-off, partial      ``--only slack,electrical,routing,lvs,drc,ir,equiv``: all pass;
                       slack 54 of 54 (worst setup +78.5 ps at SS, hold +7.6 ps at
                       FF), IR VDD_SW 1.21%, VSS 1.26%, VDD_AON
                       0.46%, DRC on 89 of 442 windows
=====================  ==========================================================

Not run on R3: the sign-off command's whole run, so its constraint audits,
bench, coverage, mutants, gate simulation, power, grid and macros checks have
no result on this layout. The grid, the netlist and the placement are those of
R2, whose run F2 passed those checks that ended.
