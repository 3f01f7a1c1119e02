Measured results of release 1.1
===============================

The figures below are the block's measured IR drop, idle power and isolation
simulation for release 1.1, the ECO E1 on the routed layout of release 1.0
(ECO DEF SHA-256 8bc27de2). Each comes from the release run F7,
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` in a clean checkout of
commit 0e61e86: the IR drop from the sign-off command's ir and power checks,
and the idle power and isolation results from the own checks that
``make signoff`` ran after it in the same checkout (*Sign-off run F7: the
release run of release 1.1*). Release 1.0's figures are those of F6
(*Measured results of release 1.0* in the history of this file).

IR drop
-------

The sign-off command's ir check solves the static drop of each supply net at
the TT corner, with every instance's power from its power check on the
sustained workload (bench ``+test=workload``) and ideal supplies at the
block's M9 bump landings. The power of a rail is the sum of the instance
powers that the check puts on it (the ``ir/<net>.tcl`` scripts of the run).

::

   VDD_SW   Worstcase IR drop: 8.48e-03 V   Percentage drop  : 1.21 %
   VSS      Worstcase IR drop: 8.79e-03 V   Percentage drop  : 1.26 %
   VDD_AON  Worstcase IR drop: 3.20e-03 V   Percentage drop  : 0.46 %

The requirement is 3% (21.0 mV of 0.70 V) at 1.25 times the workload's power.
The grid is a linear network driven by fixed instance currents, so the drop
at 1.25 times the power is the measured drop times 1.25.

=========  ===========  ==================  ==================  ============  ================
rail       power (mW)   worst drop at the   worst drop at 1.25  limit         left to bumps
                        workload's power    x the power                       and package
=========  ===========  ==================  ==================  ============  ================
VDD_SW     68.22        8.48 mV (1.21%)     10.60 mV (1.51%)    21.0 mV (3%)  10.40 mV (1.49%)
VSS        68.77        8.79 mV (1.26%)     10.99 mV (1.57%)    21.0 mV (3%)  10.01 mV (1.43%)
VDD_AON    0.55         3.20 mV (0.46%)     4.00 mV (0.57%)     21.0 mV (3%)  17.00 mV (2.43%)
=========  ===========  ==================  ==================  ============  ================

The ECO's 40 cells add 0.01 mW to VDD_AON and leave every worst drop as in
release 1.0. These figures are estimates. Each SRAM counts 2.5 mW, the
requirement's figure, because the SRAMs have typical-only views, and the SRAMs
carry 51.40 mW of the total. The worst drop of VDD_SW and VSS lies at the
header register files on the west side (``u_core/u_hdr_lo`` and
``u_core/u_hdr_hi``), where that estimate weighs most.

Idle power
----------

``make idle-power`` simulates the routed netlist with the simulator in two
windows of 1,000 ``clk`` cycles, one at full load (a request captured, an AR
and an R in every cycle) and one idle with VDD_SW on, and computes the power
of each window at the TT corner from its activity, with the parasitics
extracted from the routed layout (the SPEF of the hand-off views).

=================  ============  ============
group              load (mW)     idle (mW)
=================  ============  ============
sequential         9.323         0.218
combinational      7.083         0.041
clock gates        6.393         0.420
standard cells     22.798        0.679
SRAMs, apart       28.791        1.289
=================  ============  ============

::

   idle power: standard cells 0.679 mW idle against 22.798 mW at full load, 3.0% (limit 15%),
   routed parasitics, PASS

The limit is on standard-cell power, 15% of full load, and the block idles at
3.0%. Release 1.0 gave 2.8% in F6 with parasitics estimated from placement,
and 2.9% from its routed parasitics. The figure is an estimate: the corner is
typical, and the SRAMs are left out because their power views are
typical-only. 47 of 67,855 drivers have no parasitics (tie cells and unread
register file outputs, which have no wires).

Isolation simulation
--------------------

``make isolation-sim --collapse`` runs the routed netlist in four-state
simulation with mesh and AXI traffic, through a planned power-down and
power-up and then a supply fault, in which VDD_SW collapses 5 ns after
``pwr_good`` falls without waiting for ``pwr_ack``. At each power-down every
output of a VDD_SW cell is forced unknown and every VDD_SW register loses its
state. A cell counts as switched when its power pin is on VDD_SW in the
routed database.

::

   supply fault: pwr_good fell at 1642.334 ns, VDD_SW collapsed at 1647.335 ns
   measured clamp close, pwr_good fall to the last block output at its clamp value: 3.478 ns, 3.0 clk cycles
   STATUS 0000002e with VDD_SW off after the supply fault
   isolation: 736 switched outputs forced unknown, 0 reach always-on logic unclamped,
   762 block output bits and 416 always-on registers known over 387 isolated samples,
   695 output bits unknown after as before, PASS

No block output and no always-on register went unknown. The lengths of the
power handshakes that it measures are in *Luffa-OMB integration notes*,
section Power sequence. Release 1.0's routed netlist fails the same simulation
with 765 unknown signals, because its clamps close only 27.0 ns after the fall
(*Isolation simulation of release 1.1*).

Commands
--------

=================  ===========================================  ===================================
result             command                                      where in run F7
=================  ===========================================  ===================================
IR drop, power     ``make signoff`` (the sign-off command's     ``build/signoff/luffa_omb_eco/``
                   ir and power checks)                         ``ir/``, ``power/``
idle power         ``make idle-power`` on the routed netlist    ``build/luffa_omb_eco/idle_power/``
isolation          ``make isolation-sim`` on the routed         ``build/luffa_omb_eco/checks/``
                   netlist, with ``--collapse``                 ``isolation/``
=================  ===========================================  ===================================

``make signoff`` runs the last two after the sign-off command on the ECO's
layout, with ``CHECKS_NETLIST``, ``POWER_NETLIST`` and ``POWER_DEF`` naming
its routed netlist and DEF and ``ECO_ISOLATION_OPTIONS`` giving
``--collapse --warning-ns 5``.
