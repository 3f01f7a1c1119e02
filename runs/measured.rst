Measured results of release 1.2
===============================

The figures below are the block's measured IR drop, idle power and isolation
simulation for release 1.2, the layout of commit 932f2e7 (routed DEF SHA-256
22051237). Each comes from the release run F8,
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` in a clean checkout of
that commit: the IR drop from the sign-off command's ir and power checks, and
the idle power and isolation results from the own checks that
``make signoff`` ran after it in the same checkout (*Sign-off run F8: the
release run of release 1.2*). The figures of earlier releases are in the
history of this file.

IR drop
-------

The sign-off command's ir check solves the static drop of each supply net at
the TT corner, with every instance's power from its power check on the
sustained workload (bench ``+test=workload``, 68.73 mW in all) and ideal
supplies at the block's M9 bump landings, 2 VDD_AON, 8 VDD_SW and 10 VSS
bumps on one 50 um grid.

::

   drop/VDD_SW 2.2531 % (at most 2.4), 15.8 mV at u_core/u_hdr_hi.u_macro (21.124, 230.784)
   drop/VSS 1.4221 % (at most 2.4), 9.96 mV at u_core/u_hdr_hi.u_macro (21.124, 230.4)
   drop/VDD_AON 0.51571 % (at most 2.4), 3.61 mV at u_aon/u_clamp_rsp.g_bit[206].u_and (4.05, 56.97)

The requirement is 3% (21.0 mV of 0.70 V) at 1.25 times the workload's power.
The grid is a linear network driven by fixed instance currents, so the drop
at 1.25 times the power is the measured drop times 1.25.

=========  ==================  ==================  ============  ================
rail       worst drop at the   worst drop at 1.25  limit         left to bumps
           workload's power    x the power                       and package
=========  ==================  ==================  ============  ================
VDD_SW     15.77 mV (2.25%)    19.71 mV (2.82%)    21.0 mV (3%)  1.29 mV (0.18%)
VSS        9.95 mV (1.42%)     12.44 mV (1.78%)    21.0 mV (3%)  8.56 mV (1.22%)
VDD_AON    3.61 mV (0.52%)     4.51 mV (0.64%)     21.0 mV (3%)  16.49 mV (2.36%)
=========  ==================  ==================  ============  ================

These figures are estimates. Each SRAM counts 2.5 mW, the requirement's
figure, because the SRAMs have typical-only views, and the SRAMs carry most
of the total. The worst drop of VDD_SW and VSS lies at the north-west header
register file ``u_core/u_hdr_hi``, where that estimate weighs most. With
half the bumps of release 1.1's map, VDD_SW leaves only 1.29 mV of the 3% to
the chip's bumps and the package.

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
sequential         9.438         0.183
combinational      6.866         0.038
clock gates        6.283         0.428
standard cells     22.587        0.649
SRAMs, apart       28.791        1.289
=================  ============  ============

::

   idle power: standard cells 0.649 mW idle against 22.587 mW at full load, 2.9% (limit 15%),
   routed parasitics, PASS

The limit is on standard-cell power, 15% of full load, and the block idles at
2.9%. The figure is an estimate: the corner is typical, and the SRAMs are left
out because their power views are typical-only. 46 of 68,009 drivers have no
parasitics (tie cells and unread register file outputs, which have no wires).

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
   762 block output bits and 417 always-on registers known over 387 isolated samples,
   695 output bits unknown after as before, PASS

No block output and no always-on register went unknown. The lengths of the
power handshakes that it measures are in *Luffa-OMB integration notes*,
section Power sequence.

Commands
--------

=================  ===========================================  ===================================
result             command                                      where in run F8
=================  ===========================================  ===================================
IR drop, power     ``make signoff`` (the sign-off command's     ``build/signoff/luffa_omb/``
                   ir and power checks)                         ``ir/``, ``power/``
idle power         ``make idle-power`` on the routed netlist    ``build/luffa_omb/idle_power/``
isolation          ``make isolation-sim`` on the routed         ``build/luffa_omb/checks/``
                   netlist, with ``--collapse``                 ``isolation/``
=================  ===========================================  ===================================

``make signoff`` runs the last two after the sign-off command, with
``CHECKS_NETLIST``, ``POWER_NETLIST`` and ``POWER_DEF`` naming the routed
netlist and DEF and ``SIGNOFF_ISOLATION_OPTIONS`` giving
``--collapse --warning-ns 5``.
