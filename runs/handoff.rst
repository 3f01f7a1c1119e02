Hand-off views: abstract and hierarchical netlist
=================================================

The views were built by ``make views`` from the routed layout R4 (routed DEF
SHA-256 b1f12914) at commit 5a847b8, and checked there. The timing models are
compared with flat timing in their own record (*Timing model against the
block*).

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructed every layer from M1
to M9 over the whole outline, the supply pins too, and gave each supply only
its M9 bump landings. A chip could then neither see the block's M8 straps nor
reach its landings through the obstruction. The views step now writes every M8
and M9 strap of the three supplies as a shape of its pin and removes the
obstructions on M8 and M9. M1 to M7 stay obstructed over the outline.

``make check-abstract`` (``scripts/check_abstract.py``) holds the LEF to this:
each supply pin with its use and shapes on M8 and M9, M1 to M7 obstructed over
the whole outline, nothing obstructed on M8 and M9, and every signal pin on the
edge of its interface (mesh west, AXI east, the rest south) below M8.

=====================================  ==================  =====================
item                                   before (R4, views   after (R4, 5a847b8)
                                       of 0d5bf96)
=====================================  ==================  =====================
outline                                168.48 x 250.56 um  168.48 x 250.56 um
signal pins on their edge              1,472               1,472
VDD_SW shapes (M8, M9)                 0, 101              113 in all
VDD_AON shapes (M8, M9)                0, 21               29 in all
VSS shapes (M8, M9)                    0, 76               91 in all
obstructed layers                      M1 to M9            M1 to M7
=====================================  ==================  =====================

::

   build/luffa_omb/views/luffa_omb.lef: luffa_omb 168.48 x 250.56 um, 1472 signal pins on their sides,
   supply shapes on M8 and M9 (VDD_SW 113, VDD_AON 29, VSS 91), M1 to M7 obstructed

The check was seen to fail on the old abstract (three supply pins without M8,
M8 and M9 obstructed), and ``make test-check-abstract`` keeps two failing
cases: an abstract without a VDD_AON pin, and a mesh pin renamed into the AXI
group so that it stands on the wrong edge.

Hierarchical netlist and power intent
-------------------------------------

``make views-netlist`` writes ``luffa_omb_hier.v`` from the flat routed
netlist (``luffa_omb.v``, byte for byte the flow's ``8_route.v``), with every
VDD_SW cell in ``omb_core u_core`` and the always-on instances that the UPF
names in ``omb_aon u_aon``. The u_core port of switched scan chain N is named
``scan_out[N]``, so that the UPF can name the eight scan-out clamps.

================================================  ==========================================
check                                             result
================================================  ==========================================
equivalence, flat against hierarchical netlist    equivalent (strict), 762 outputs, 16,583
                                                  stores, 10 macros compared at their pins,
                                                  5.5 s
``make check-upf``                                736 clamps with their sources (728 of the
                                                  RTL, 8 on the scan outputs), 2 isolation
                                                  signals, 3 instances; 0 errors
isolation cells outside PD_SW that take a         736, all named by the UPF
switched output
``make test-check-upf``                           fails as it must on a renamed clamp, a
                                                  swapped source and an unnamed clamp
================================================  ==========================================

Not checked: no full IEEE 1801 checker was run on the UPF, and the abstract was
not read into a chip floorplan.
