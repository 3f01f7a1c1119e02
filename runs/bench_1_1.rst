Testbench of release 1.1
========================

The testbench of release 1.1 is release 1.0's with the supply-fault behaviour of
*Luffa-OMB interface, Supply faults* added. ``eco/tb.patch`` carries it, with
the run list of ``design.json``, and ``make eco-src`` applies it after the RTL
patch. The sign-off command allows twelve runs and release 1.0 used all of
them, so ``reset_aon`` and ``reset_aon_power`` now share a run, and the new
tests form one new run. Each test starts from a power-on, and ``reset_aon``
runs first in its run, so its stimulus is the one of release 1.0.

==========================================================  ===========================================
run                                                         change
==========================================================  ===========================================
``+test=reset_aon,reset_aon_power``                         two runs of release 1.0 joined; the fall of
                                                            ``pwr_good`` early in a power-up is now a
                                                            fault that waits for the ``FAULT`` clear
``+test=power,supply_fault``                                every fault now ends with the clear, and
                                                            the timed power-up counts from the clear
``+test=fault_states,fault_pulses,fault_hold,reset_ports``  new
==========================================================  ===========================================

Checks
------

The scoreboard counts the clamps as closed at the first sample with
``axi_rready`` at 0, which never happens while the switched region runs. At
that sample every switched output must be 0, requests in flight count as lost,
and from then on every switched output must stay 0 and ``pwr_ack`` high until
the clear. When ``pwr_good`` stays low, the clamps must be closed 3 ``clk``
cycles after the fall and ``pwr_ack`` high 8 ``clk_aon`` cycles after it, and
``STATUS`` must then read ``0000002e``. Every ``STATUS`` read is checked against
the expected ``FAULT``, and every read of the polling process that shows ``ISO``
needs ``axi_rready``, ``axi_bready``, the request credit and the valids at 0 in
the cycle it shows. Before a clear the fabric model drops what it owes and the
mesh stop model its credits. The scoreboard's history of ``STATUS`` expects
``DRAINING`` only while a request is unanswered, since a poll now reads the
isolation step of a power-down.

==================  ==========================================================================
test                what it checks
==================  ==========================================================================
``fault_states``    A lasting fall in RUN, twice in random traffic with two R and two B held
                    by the fabric and an AW without its W, then a W without its AW. In DRAIN,
                    with the drain held by those. In ISOLATE, as soon as ``STATUS`` shows
                    ``ISO`` with ``pwr_ack`` low. In RELEASE twice with the core still in
                    reset, and twice after isolation is released, once 1 ns after a
                    ``clk_aon`` edge so that ``pwr_ack`` falls once before the fault raises it.
                    In RUN and DRAIN the fabric then offers the held R and B to the clamped
                    block. Each fault is held for 200 to 400 cycles, then cleared, and a flit
                    goes out in the cycle after the first request credit. After the first
                    fault 16 responses leave with credits withheld.
``fault_pulses``    24 pulses of 0.05 to 15 ns at random phases in mid-traffic, four of them
                    over a ``clk_aon`` edge and no ``clk`` edge. Each ends as the whole fault
                    sequence or leaves the block undisturbed, judged from ``pwr_ack``,
                    ``STATUS`` and the scoreboard. A pulse over an edge of either clock must
                    be a fault, and clears from the fall to ``pwr_ack`` do nothing. Three
                    pulses of 1.3 to 4 ns late in a power-up, with clears after them.
``fault_hold``      Clears that do nothing: while running, from the fall until ``pwr_ack``,
                    after a power-down, and a write with bit 5 at 0. 2,100 cycles held off
                    with ``pwr_good`` high and ``pwr_req`` low, through a power-down request,
                    a pulse of ``pwr_good`` and ``aon_rst_n``, with no output changing. The
                    clear with ``pwr_good`` low, with ``pwr_req`` high, repeated from a fall
                    early in a power-up, and by ``rst_n``, each with its power-up.
``reset_ports``     ``rst_n`` in mid-traffic, with held R released in the cycle before it:
                    nothing accepted from the first edge with ``rst_n`` low, ``STATUS`` in
                    the first cycle after the rise, the first credit 17 edges after it at the
                    earliest and a flit in the next cycle. A fall of ``pwr_good`` while
                    ``rst_n`` is low is no fault. A power-up with ``STATUS`` read in every
                    cycle. A fault in the first ``clk_aon`` cycle after ``aon_rst_n`` rises,
                    with an AHB read in the first ``clk`` cycle.
==================  ==========================================================================

On release 1.0
--------------

``make eco-bench-on-1.0`` runs each new or changed test alone with the 1.1
testbench on the RTL of release 1.0, and fails unless each one fails. All six
failed, with these first lines:

===================  ===============================================================================
test                 first failure on release 1.0
===================  ===============================================================================
``fault_states``     edge 225: switched-region outputs still open 3 clk cycles after pwr_good fell
``fault_pulses``     edge 321: pulse 0 of 1.032 ns: STATUS 00002500 after the clears, expected FAULT at 1
``fault_hold``       edge 243: switched-region outputs still open 3 clk cycles after pwr_good fell
``reset_ports``      edge 1819: switched-region outputs still open 3 clk cycles after pwr_good fell
``supply_fault``     edge 553: switched-region outputs still open 3 clk cycles after pwr_good fell
``reset_aon_power``  edge 5107: switched-region outputs open again after a supply fault, before FAULT
                     was cleared (payload outputs of a core that left reset under a late hold)
===================  ===============================================================================

The check that nothing accepts a transfer in reset passes on release 1.0,
whose clamps were already 0. ``reset_ports`` fails there on its last part.

On release 1.1
--------------

``make eco-function`` on the RTL of commit 7feabd7 failed two runs with the
same miss:

::

   FAIL  bench        14 of 16 items passed
     fail run/test=reset_aon,reset_aon_power: BENCH FAIL edge 7922: reset_aon_power: aon_rst_n during a
       power-up (6): STATUS 0000000a, isolation or the core reset ended after a supply fault
     fail run/test=fault_states,fault_pulses,fault_hold,reset_ports: BENCH FAIL edge 3951: fault_states:
       supply fault early in RELEASE (0): STATUS 0000000a, isolation or the core reset ended after a
       supply fault
   ERROR coverage     ... does not pass
   ERROR mutants      ... with no mutant on, run test=reset_aon,reset_aon_power ... does not pass

When ``pwr_good`` fell in the last clock cycles of a power-up's core reset, the
clk side took no fault while the hold register was set, and the power
controller had not yet seen the fall. The release count then ended the hold,
the fault was taken one cycle later and the hold set again. For that cycle
``STATUS`` read ``ISO`` 1, ``CORE_RESET`` 0 and ``FAULT`` 0, 9 ``clk`` cycles
after the fall, and the core left reset for a cycle behind closed clamps.
*Luffa-OMB interface, Supply faults* requires the switched region to be held
in reset from one cycle after the clamps close until ``FAULT`` is cleared.

Commit 057c421 makes the clk side take the fault while the synchronized hold
request is low (``!pwr_good_clk && !hold_req_sync`` in ``omb_aon``). On it
``make eco-function`` passes:

=============================  ===========================  ==================
check                          result                       bar
=============================  ===========================  ==================
bench                          16 of 16 items, 5.1 s        all
coverage, lines and branches   98.5% and 98.7%              90%
mutants, all and control       29 of 30 and 19 of 20        26 of 30, 14 of 20
=============================  ===========================  ==================

The two survivors are those of release 1.0, which *Verification, Mutants*
explains: ``GATE_EN`` held at 1 in the enable of the root clock gate (mutant
19) and ``s1_addr`` loaded at every edge (now mutant 100). Two mutants of each
draw were proved equivalent. The lines not reached are the saturation of
``ERR_COUNT``, the wait of INIT for isolation and hold, and the default state
of the power controller. An earlier version of this testbench, without the
checks of ``CORE_RESET`` after a fault, gave the same figures on the RTL of
commit 7feabd7.

Nineteen mutants of the fault logic, made by hand in a copy of that RTL (fault
bit, fault request, clear condition, hold and isolation terms, ``STATUS`` bit),
were run on the runs with power tests. Sixteen failed. The three that passed cannot
be told apart at the ports: isolation kept only by the hold register, the hold
register set one cycle after the isolation register, and the supply counted
bad without the fault request while the synchronized fault bit already covers
it.

Not checked: the block with VDD_SW off (the isolation simulation does that on
the netlist), a fault and a clear in the same cycle beyond what repeated
clears reach, and pulses in DRAIN and ISOLATE, which run only in RUN and late
in a power-up.

Commands
--------

::

   make eco-src
   make eco-function THREADS=4
   make eco-bench-on-1.0
