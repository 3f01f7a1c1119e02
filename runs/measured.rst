Measured results of release 1.0
===============================

The figures below are the block's measured IR drop, idle power and isolation
simulation for release 1.0, built from commit 7f5c3e5. Each comes from the
release run F6, ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` from a
clean checkout of that commit, on the routed layout R4 (routed DEF SHA-256
b1f12914): the IR drop from the sign-off command's ir and power checks, which
passed in its whole run (``SIGNOFF PASS``), and the idle power and isolation
results from the own checks that ``make signoff`` ran after it in the same
checkout (*Sign-off run F6: the release run*). Run F5, on the same layout,
gave the same figures.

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
VSS        68.76        8.79 mV (1.26%)     10.99 mV (1.57%)    21.0 mV (3%)  10.01 mV (1.43%)
VDD_AON    0.54         3.20 mV (0.46%)     4.00 mV (0.57%)     21.0 mV (3%)  17.00 mV (2.43%)
=========  ===========  ==================  ==================  ============  ================

These figures are estimates. Each SRAM counts 2.5 mW, the requirement's
figure, because the SRAMs have typical-only views, and the SRAMs carry 51.40
mW of the 68.76 mW total. The worst drop of VDD_SW and VSS lies at the header
register files on the west side (``u_core/u_hdr_lo`` and ``u_core/u_hdr_hi``),
where that estimate weighs most.

Idle power
----------

``make idle-power`` simulates the routed netlist with the simulator in two
windows of 1,000 ``clk`` cycles, one at full load (a request captured, an AR
and an R in every cycle) and one idle with VDD_SW on, and computes the power
of each window at the TT corner from its activity.

=================  ============  ============
group              load (mW)     idle (mW)
=================  ============  ============
sequential         9.292         0.211
combinational      6.561         0.041
clock gates        5.225         0.341
standard cells     21.078        0.593
SRAMs, apart       28.791        1.289
=================  ============  ============

::

   idle power: standard cells 0.593 mW idle against 21.078 mW at full load, 2.8% (limit 15%), PASS

The limit is on standard-cell power, 15% of full load, and the block idles at
2.8%. The figure is an estimate: the parasitics are estimated from placement,
the corner is typical, and the SRAMs are left out because their power views
are typical-only.

Isolation simulation
--------------------

``make isolation-sim`` runs the routed netlist in four-state simulation
through a power-down handshake and a supply fault. At each power-down every
output of a VDD_SW cell is forced unknown and every VDD_SW register loses its
state, then VDD_SW returns and the power-up handshake runs. A cell counts as
switched when its power pin is on VDD_SW in the routed database.

::

   isolation: 736 switched outputs forced unknown, 0 reach always-on logic unclamped,
   762 block output bits and 407 always-on registers known over 618 isolated samples,
   695 output bits unknown after as before, PASS

No block output and no always-on register went unknown. The simulation runs no
traffic across the power-down, so requests lost in a fault are not simulated,
and it assumes that VDD_SW stays up until ``pwr_ack`` answers a supply fault
(*Luffa-OMB integration notes*, section Open items).

Commands
--------

=================  ===========================================  ============================
result             command                                      where in run F6
=================  ===========================================  ============================
IR drop, power     ``make signoff`` (the sign-off command's     ``build/signoff/luffa_omb/``
                   ir and power checks)                         ``ir/``, ``power/``
idle power         ``make idle-power`` on the routed netlist    ``build/luffa_omb/idle_power/``
isolation          ``make isolation-sim`` on the routed         ``build/luffa_omb/checks/``
                   netlist                                      ``isolation/``
=================  ===========================================  ============================

``make signoff`` runs the last two after the sign-off command, with
``CHECKS_NETLIST``, ``POWER_NETLIST`` and ``POWER_DEF`` naming the routed
netlist and DEF, and did so in F6.
