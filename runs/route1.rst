Run R1, clock tree and routing
==============================

The placed database (placed setup slack +58.5 ps at SS with ideal clocks) was taken
through the new stages cts, grt and route, with the slow and the fast corner loaded
together from the tree on. Timing is the functional mode (func.sdc), worst over all
endpoints, in ps. The area column counts standard cells and macros. The
routed picture is ``route1/route.png``.

=========================  =======  =======  =======  =======  ========  ==========  ==========
stage                      setup    setup    hold     hold     overflow  router      cell area
                           SS WNS   SS TNS   SS WNS   FF WNS             violations  um2
=========================  =======  =======  =======  =======  ========  ==========  ==========
placed (ideal clocks)      +58.5    0        n/a      n/a      n/a       n/a
clock tree, repaired       +39.6    0        +16.4    +7.9     n/a       n/a         23,141
global route, repaired     +36.2    0        +26.9    +9.5     0 (6)     n/a         23,244
detailed route, extracted  +59.8    0        +24.8    +4.8     n/a       637         23,244
=========================  =======  =======  =======  =======  ========  ==========  ==========

Overflow: global routing left no gcell edge over its real tracks. Six edges use
1 track more than the capacity that the layer adjustments (M2 0.3, M3 0.25, M4 to M7 0.2)
hold back for detailed routing. Stage times on 8 threads: tree 90 s, global route 29 s,
detailed route with fill and extraction 84 s, GDS 136 s.

Clock tree. clk has 15,364 sinks behind 635 clock gates. The tree builder reported a
latency of 320 to 342 ps at SS and a skew of 22.6 ps; the timer, with the 5% derates,
gives 281 to 391 ps for the registers and SRAM pins. The root gate is reached 292 ps
before the last register, as a root gate is. clk_aon (17 registers) has 61 ps and 0.4 ps.
22 tree buffers are always-on (13 in the south strip, 9 in the west one); every cell
passes the region check. The ten SRAMs' 12 clock pins were taken off the gated net
before the tree and hung after it on buffers of their own; each buffer whose SRAM came
more than 15 ps after the registers' mean was fed one level higher. They then lay
between -23 and +11 ps of the mean at SS (before: +5 to +47 ps).

Hold took 3,674 buffers after the tree and 1,714 more at global route, where the
clock nets' wire values from the routes replaced the M5 estimate (hold at FF had fallen
to -10.6 ps on scan inputs).

Detailed routing does not close: 637 violations, nearly all on M4 at the pin edge of
the two header macros (fakeregfile_128x64 at x = 16.4 um), for example

    Metal Spacing  srcs: net:u_core/_017370_ net:VSS           (16.451, 171.504) M4
    Metal Spacing  srcs: net:u_core/_017370_ inst:u_core/u_hdr_lo.u_macro

The kit's LEF of that macro has 24 nm square pins on M4 whose ends lie 24 nm from its
own M4 supply stripes, between the pin column and the obstruction, which starts at
0.1 um. Every via onto such a pin needs M4 beyond the pin, into that gap. The router's
count stops falling after five rounds (DRT-9910). The other violations are 27 "Port
Not Drawn" and 6 Min Step on M9 at the supply bump pins, and a few at the SRAM columns.
The fix is a header macro LEF of the project's own with the supply stripes pulled back
from the pin column (given to sign-off as the macro's LEF) or the header macros
rotated so that their pins face a free channel. Neither was tried.

Unchecked: sign-off was not run on the routed DEF. The GDS was streamed once from the
routed DEF (with violations). The SRAMs have no layout and stay empty cells there.
