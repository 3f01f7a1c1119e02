Run I1: IR drop on the 50 um bump grid
======================================

The layout of commit 4808aaa (make gds THREADS=8, release 1.1's RTL) was checked
by the sign-off command with ``--only ir,power``. This is not a whole sign-off
run. The first try, with five M9 straps a column, read 2.45% on VDD_SW at the
north-west header register file, over the 2.4% limit at the measured power.
M9's sheet resistance carries most of that drop along the columns, so the
columns were widened to nine straps, and the second try passed.

::

   PASS  power        4 of 4 items passed, 700 s
   drop/VDD_AON 0.51571 % (at most 2.4), 3.61 mV at u_aon/u_clamp_rsp.g_bit[206].u_and (4.05, 56.97)
   drop/VDD_SW 2.2531 % (at most 2.4), 15.8 mV at u_core/u_hdr_hi.u_macro (21.124, 230.784)
   drop/VSS 1.4221 % (at most 2.4), 9.96 mV at u_core/u_hdr_hi.u_macro (21.124, 230.4)
   figures: power_mw=68.728

=======  =====================  ======================  ==========================
rail     release 1.1 map (F7)   50 um grid, 5 straps    50 um grid, 9 straps (I1)
=======  =====================  ======================  ==========================
VDD_SW   1.21%                  2.45%                   2.25% (2.82% at 1.25 x)
VSS      1.26%                  1.54%                   1.42% (1.78% at 1.25 x)
VDD_AON  0.46%                  0.52%                   0.52% (0.64% at 1.25 x)
=======  =====================  ======================  ==========================

The routed layout met setup by 39.5 ps at SS and hold by 6.4 ps at FF in the
flow's own report, with 0 router violations. Nothing else of sign-off ran on it.
