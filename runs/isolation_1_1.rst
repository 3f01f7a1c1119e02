Isolation simulation of release 1.1
===================================

Release 1.1 closes the isolation clamps on a ``clk`` edge within three cycles
of a fall of ``pwr_good``, records the fault in ``STATUS.FAULT`` and stays
isolated until software clears it. The isolation simulation of release 1.0
could not show any of this, because it kept VDD_SW up until ``pwr_ack``
answered a supply fault. It now has a second mode,
``ISOLATION_SIM_OPTIONS=--collapse``, in which VDD_SW collapses at the warning
time after ``pwr_good`` falls, with traffic in flight. The mode fails on the
routed netlist of release 1.0 and passes on the routed netlist of the ECO.

Both runs used the routed netlist and database of their release, with the
switched cells taken from the database:

::

   make isolation-sim CHECKS_STAGE= CHECKS_NETLIST=<build>/8_route.v CHECKS_DATABASE=<build>/8_route.odb \
     ISOLATION_SIM_OPTIONS=--collapse

============  ======================================  ==================
release       layout                                  routed DEF SHA-256
============  ======================================  ==================
1.0           ``build/luffa_omb``, run R4             b1f12914
1.1           ``build/luffa_omb_eco``, the ECO on R4  95d85f82
============  ======================================  ==================

The sequence
------------

The testbench changes every input on the falling edge of ``clk`` and samples
every output and every always-on register 10 ps before each rising edge of
``clk`` and of ``clk_aon``. With ``--collapse`` it runs these steps:

1. Reset, then full-rate mesh traffic of Normal reads and writes against a
   fabric that returns R after 20 cycles and B after 24, with random AXI ready
   inputs, so that AW and W of a write often complete apart.
2. A planned power-down with 11 R and 14 B still owed when ``pwr_req`` rises,
   ``pwr_good`` falling after ``pwr_ack``, VDD_SW collapsing 5 ns later, a read
   of ``STATUS`` with VDD_SW off, and the planned power-up.
3. A supply fault in traffic. ``pwr_good`` falls 50 ps after a rising edge of
   ``clk``, the latest phase for its synchronizer, one edge after a request was
   captured, with 11 R and 12 B owed and AHB reads of ``STATUS`` running before
   and after the fall. VDD_SW collapses 5 ns (``--warning-ns``) after the fall.
4. With VDD_SW off, ``STATUS.FAULT`` must read 1. The mesh stop and the fabric
   drop their side of the traffic, ``FAULT`` is cleared by a write of bit 5,
   VDD_SW returns, ``pwr_good`` rises, and the power-up must complete and
   answer a burst of 40 requests.

A collapse forces every switched net that an always-on cell or an output port
reads to unknown, and sets every switched register, clock gate and memory to
unknown. The run passes when no always-on register and no control output is
ever unknown, no block output is unknown from the collapse until ``pwr_ack``
falls, every output known after reset is known again after each power-up, and
each handshake completes in its limit.

Release 1.0
-----------

::

   supply fault: pwr_good fell at 1642.334 ns, VDD_SW collapsed at 1647.335 ns
   measured clamp close, pwr_good fall to the last block output at its clamp value: 26.998 ns, 23.0 clk cycles, 2.70 clk_aon cycles
   ERROR control output mesh_req_credit unknown at 1648.154 ns (clk) in phase ISOLATED
   ERROR control output axi_awvalid unknown at 1648.154 ns (clk) in phase ISOLATED
   ERROR always-on register u_aon/u_regs.ahb_hrdata[8]$_SDFFE_PP0P_ unknown at 1649.330 ns (clk) in phase ISOLATED
   ERROR always-on register u_aon/u_regs.err_count[0]$_SDFF_PP0_ unknown at 1649.330 ns (clk) in phase ISOLATED
   ERROR STATUS 0000000e with VDD_SW off after the supply fault, FAULT (bit 5) not 1
   isolation: 736 switched outputs forced unknown, 0 reach always-on logic unclamped, FAIL, 765 unknown
   signals (25 always-on registers, 7 control outputs, 733 output bits), 6 other errors

Release 1.0 closes the clamps only after ``pwr_good`` has passed the
``clk_aon`` synchronizer, the power controller and the ``clk`` synchronizer,
27.0 ns after the fall in this run and up to 8 ``clk_aon`` cycles in general.
From the collapse at 5.0 ns until then, the open clamps pass the unknown
switched outputs to the request credit, the response valid, every AXI valid
and ready, and the payloads. The open status clamps feed unknown values to the
always-on registers behind them, so ``ahb_hrdata`` captured an unknown
``STATUS`` in the data phase of a read, and ``err_count`` added an unknown
error count and kept it, the case of finding R22 (*Design review*). ``STATUS``
reads ``0x0000000e`` after the fault, because release 1.0 has no ``FAULT``
bit. The fault sequence itself completed, and the block powered up and
answered the burst after ``pwr_good`` returned.

Release 1.1
-----------

::

   traffic at the supply fault: 602 requests sent, 566 answered, 11 R and 12 B owed, last capture 0.050 ns before, AHB reads of STATUS across it
   supply fault: pwr_good fell at 1642.334 ns, VDD_SW collapsed at 1647.335 ns
   measured fault sequence, pwr_good fall to pwr_ack rise: 33.966 ns, 28.9 clk cycles, 3.40 clk_aon cycles
   measured clamp close, pwr_good fall to the last block output at its clamp value: 3.478 ns, 3.0 clk cycles, 0.35 clk_aon cycles
   STATUS 0000002e with VDD_SW off after the supply fault
   STATUS 0000000e with VDD_SW off after FAULT was cleared
   traffic after the fault: 40 requests sent and answered
   isolation: 736 switched outputs forced unknown, 0 reach always-on logic unclamped, 762 block output bits
   and 416 always-on registers known over 387 isolated samples, 695 output bits unknown after as before, PASS

The clamps closed at the third rising edge of ``clk`` after the fall, 1.52 ns
before the collapse, and no output or always-on register went unknown. The
same run with ``--warning-ns 3.4`` fails with 750 unknown signals, the first at
the collapse, and with ``--warning-ns 3.5`` it passes, so in this simulation
the clamps need 3.48 ns.

=====================================  ==============================  ==============================
figure                                 release 1.0                     release 1.1
=====================================  ==============================  ==============================
result with ``--collapse``             FAIL                            PASS
unknown at samples after the collapse  765                             0
clamp close after the fall             26.998 ns (23.0 ``clk``)        3.478 ns (3.0 ``clk``)
fault sequence, fall to ``pwr_ack``    53.966 ns (5.40 ``clk_aon``)    33.966 ns (3.40 ``clk_aon``)
``STATUS`` with VDD_SW off after it    ``0x0000000e``                  ``0x0000002e``
result without ``--collapse``          PASS                            PASS
=====================================  ==============================  ==============================

Handshake lengths
-----------------

The lengths below are those of release 1.1 with ``--collapse``. The run
without it has no traffic. On both releases it gave a planned power-down of
120 ns (12 ``clk_aon`` cycles, 102 ``clk`` cycles), and a planned power-up of
80 ns to the fall of ``pwr_ack`` and 84.5 ns to the first credit. Its fault,
with ``pwr_good`` falling on a ``clk_aon`` edge, took 60 ns to ``pwr_ack`` on
release 1.0 and 40 ns on release 1.1.

=============================================================  =======  ==============  ==================
step                                                           ns       ``clk`` cycles  ``clk_aon`` cycles
=============================================================  =======  ==============  ==================
planned power-down, ``pwr_req`` rise to ``pwr_ack`` rise       130.000  110.5           13.00
planned power-up, ``pwr_req`` fall to ``pwr_ack`` fall         80.000   68.0            8.00
planned power-up, ``pwr_req`` fall to the first credit         83.856   71.3            8.39
fault sequence, ``pwr_good`` fall to ``pwr_ack`` rise          33.966   28.9            3.40
clamp close, ``pwr_good`` fall to the last clamped output      3.478    3.0             0.35
power-up after a fault, ``pwr_good`` rise to ``pwr_ack`` fall  80.000   68.0            8.00
=============================================================  =======  ==============  ==================

The power-down starts on a ``clk_aon`` edge and ends on one, so it counts in
whole ``clk_aon`` cycles. Its length follows the traffic that it drains.

Changes to the check
--------------------

The mode without ``--collapse``, which CI runs on the placed netlist of release
1.0, keeps its sequence with two changes. It now samples before each rising
edge instead of at the falling edge, so that a value which goes unknown just
before an edge is caught, which gave 617 isolated samples where release 1.0's
run F6 counted 618 on the same layout. After the fault it writes bit 5 of
``STATUS`` before the power-up, which release 1.0 ignores and release 1.1
needs. It passes on the placed and routed netlists of release 1.0 and on the
routed netlist of the ECO.

``make test-isolation-sim`` gained the case ``isolation_short_warning``, which
runs ``--collapse --warning-ns 1`` and must fail on an unknown
``mesh_req_credit``. It failed as it must on the placed netlist of release 1.0
and on the ECO.

What was not checked
--------------------

The simulation has no cell delays. The clamp close time is the time of the
``clk`` edge that sets the isolation register, and the clock insertion delay,
the register's clock-to-output delay and the isolation enable tree to the
farthest clamp come on top of it. The warning time must cover those from the
ECO layout's timing at SS, which this run does not measure.

Each mode ran once, with one seed and one phase of ``pwr_good`` against both
clocks, and no other phase or pulse length was simulated on the netlist. The
collapse forces the nets at the boundary of the switched region, not every
switched net, and the inner nets go unknown only through the lost state. The
clamp close time covers the 725 output bits behind clamps. The AHB outputs,
``pwr_ack`` and the two scan outputs of the always-on chains have no clamp.
