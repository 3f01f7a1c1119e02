Verification
============

The testbench ``luffa_omb_tb`` is written from *Luffa-OMB interface*. It
drives the block through a model of the mesh stop, which sends flits against
request credits and returns response credits, a model of the AXI fabric with
settable ready backpressure, latency, error responses and reordering, and an
AHB-Lite manager. The models drive on the falling edge of ``clk``, and a
scoreboard judges the outputs a quarter period before each rising edge. It
checks every response against its request and the R or B that the fabric
returned, the ordering rules at the AXI handshakes, the AXI and credit
protocols, the register map and the power handshake.

A run lists its tests in ``+test``, and each test starts from a power-on. The
run ends with ``BENCH PASS`` only when every test has passed. A failed check
prints ``BENCH FAIL`` with the edge number and stops the run, and a watchdog
stops any test that runs past 12,000 cycles. The sign-off command builds the
bench in Verilator and runs it on the RTL, on the synthesized and routed
netlists, and on each mutant. ``tb/bench.f`` builds the same bench in the
simulator.

Runs
----

The sign-off command allows twelve runs, which together must finish within 40
seconds.

==============================  ===========================================================
run                             what it checks
==============================  ===========================================================
``+test=smoke,ahb``             a few requests of each kind, and the register map with
                                reset values, unmapped addresses, refused sizes,
                                back-to-back transfers, ``STATUS`` and ``RSP_CREDITS``
                                under traffic
``+test=order``                 ordering rules 1 to 4 case by case, with R or B held per
                                queue, and the races of the design review
``+test=random +seed=1``,       random traffic with random backpressure, latencies and
``+test=random +seed=2``        response delays, ``RSP_CREDITS`` changed under traffic, idle
                                gaps and peripheral regions
``+test=errors,reset_core``     SLVERR and DECERR on R and B with ``ERR_COUNT``, and
                                ``rst_n`` alone in mid-traffic with a read in the first cycle
                                after it
``+test=reset_aon``             ``aon_rst_n`` alone in mid-traffic and during a drain, and a
                                ``pwr_req`` change in the first ``clk_aon`` cycle after it
``+test=reset_aon_power``       ``aon_rst_n`` after a power-down, during a power-up and
                                during a drain
``+test=power,supply_fault``    the power-down and power-up handshake with response
                                credits withheld, and supply faults
``+test=workload``              lone requests with the core clock stopped and capture to AXI
                                valid within 7 cycles, then the sustained workload
                                (``FIGURE issue_per_cycle`` and ``FIGURE return_per_cycle``)
``+test=shared_queue``          32 write and 32 read streams sharing the 32 queues in pairs,
                                with the issue rate at least 0.97 per cycle
``+test=credits,gate_ports``    ``RSP_CREDITS`` raised and lowered under traffic, then a
                                power-down, and the ports with ``GATE_EN`` at 0 and 1 (see
                                `Ports with the clock gated`_)
``+test=regions``               Device order of one stream across peripheral regions
==============================  ===========================================================

Every run uses the default window depth, W = 58, which the testbench package
also holds as a constant. No run at W = 32 was made, because the bench does not
pass a window depth to the design.

Ports with the clock gated
--------------------------

*Luffa-OMB interface, Power sequence* requires that stopping the core clock
changes nothing at the ports. ``gate_ports`` runs one scenario with
``CTRL.GATE_EN`` written 0 during the core reset of the power-on, and again
with ``GATE_EN`` left at its reset value 1, and compares every output except
``scan_out`` at every sample. ``scan_out`` is driven low in the RTL and
shows the last flip-flop of a chain in a stitched netlist, so it is left out.

The scenario has five segments:

==========================  ==============================================================
segment                     steps
==========================  ==============================================================
power-on                    power-on reset with ``pwr_good`` high and ``pwr_req`` low, the
                            mesh stop takes all W request credits and sends nothing
power-down                  ``pwr_req`` rises with the core idle, the drain completes and
                            ``pwr_ack`` rises
power-up                    ``pwr_req`` falls, the core is held in reset for 16 cycles,
                            isolation drops, the core goes idle, and the request credits
                            return after ``pwr_ack`` falls
traffic                     12 reads, writes and fences, until every credit is back
drain ended by ``pwr_req``  6 requests whose R and B come 80 cycles after their handshake,
                            ``pwr_req`` rises before they complete, the mesh stop
                            withholds response credits, and ``pwr_req`` falls 40 cycles
                            after the last response, with 6 request credits due
==========================  ==============================================================

The pass with ``GATE_EN`` at 0 is recorded and the pass with ``GATE_EN`` at 1
is compared with it, each edge against the same edge of the same segment. A
first pass, not compared, leaves the datapath registers and the fabric model's
memory as the two others find them. The two clocks repeat their phases every
1,250 ``clk`` cycles (1.47 us, 147 ``clk_aon`` cycles), so a pass lasts 1,250
cycles and each segment starts at a fixed edge of it, with the noise of the
models reseeded. A lag in one segment therefore does not move the next.

On the RTL the test passes in the simulator and in Verilator (54 requests,
3,724 cycles after ``credits``). On release 1.1's ``omb_idle``, where a request
credit that falls due while the root clock gate is closed opens the gate only
one edge late, ``+test=credits,gate_ports`` fails in both at edge 4818 with
``gate ports: power-on: mesh_req_credit 0 with GATE_EN 1, 1 with GATE_EN 0``.
With the failure printed instead of stopping the run, the power-up (edge 5209)
and the drain ended by ``pwr_req`` (edge 5626) show the same difference, and
the power-down and traffic segments match.

The test does not catch mutant 19 below, because with it both passes stop the
clock.

Mutants
-------

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in the control logic, and counts a mutant as caught when a bench run
fails or hangs. Run F8 gave the following, with ``gate_ports`` in the
bench.

==================  ===========  ===================  ========
draw                caught       proved equivalent    limit
==================  ===========  ===================  ========
all modules         29 of 30     2                    26 of 30
control logic       19 of 20     2                    14 of 20
==================  ===========  ===================  ========

Two mutants survive in the sign-off command's count, and neither can be told
apart at the ports or at a register that AHB reads.

Mutant 19 holds ``GATE_EN`` at 1 in the enable of the root clock gate
(``omb_idle``), so the core clock stops when the core is idle even with gating
turned off. The interface requires that stopping the clock changes nothing at
the ports, and no register shows whether the clock runs. In a bench on the RTL
with gating off, random traffic and idle gaps over 1,805 cycles, every output
of the mutant matched the block's, payload lines outside valid and AHB read
data included. The clock can be seen only at the clock pins of the SRAM
macros, and the sign-off command's design check refuses a bench that reaches
inside the design, a ``bind`` to the macro included (``bench/inside``). So no
sign-off run catches this mutant.

``make gating-check`` catches it beside the sign-off bench. It builds the same
bench in the simulator with ``tests/clock_probe.sv``, which binds a probe to
every ``fakeram7_64x256`` and counts the rising edges at its clock pin, and runs
``+test=clock_gate``. Against *Luffa-OMB specification, Idle detection and
clock gating* the test checks the following.

=======================================  =============================================
state                                    bank clocks
=======================================  =============================================
``GATE_EN`` 1 (reset value), idle        stop within 3 edges of the last response or
                                         request credit at the ports, then none for 40
                                         edges
``GATE_EN`` cleared                      run from the edge after the write, at every
                                         edge of the following traffic and idle time
``GATE_EN`` set again while idle         stop at once
flit captured while stopped              run from the edge after the capture
=======================================  =============================================

On the RTL it passes (25 requests, 612 cycles). ``make test-gating-check``
runs it on a copy of ``omb_idle`` with mutant 19 applied, where it fails with
``0 of 8 bank clocks rose at edge 342, expected all``. With the test added to
the first sign-off run (``+test=smoke,ahb,clock_gate``) and the probe in the
bench, the sign-off command's mutants check caught 30 of 30 and 19 of 20, but
its design check failed on the ``bind``, so the sign-off bench does not carry
it. Both gating targets run in CI.

Mutant 100 loads the address of the first ingress stage (``s1_addr`` in
``omb_ingress``) at every edge of the core clock instead of only after a valid
flit. The receive register loads a new address only at an edge that also sets
``rx_valid``, and the core clock always runs at the next edge, at which both
versions load that address. At every later edge the mutant reloads the value
that the stage already holds. The two differ only before the first flit after
a reset, or after a flit sent while the core is in reset, which the link does
not allow. The stage is then not valid, and the difference reaches only the
write data pins of the header macros while their write enable is low.

Release 1.1
-----------

The testbench of release 1.1 is release 1.0's with the supply-fault behaviour
of *Luffa-OMB interface, Supply faults*. It is kept as ``eco/tb.patch``, which
``make eco-src`` applies with the RTL patch to a copy, and the sign-off
configuration of release 1.1 runs it. The twelve-run limit is kept by joining
``reset_aon`` and ``reset_aon_power`` into one run, so the run list differs
from the table above in two rows.

============================================================  ==============================================
run                                                           what it checks
============================================================  ==============================================
``+test=reset_aon,reset_aon_power``                           as in release 1.0, and a fall of ``pwr_good``
                                                              early in a power-up is a fault that waits for
                                                              the clear
``+test=power,supply_fault``                                  as in release 1.0, each fault ending with the
                                                              clear of ``FAULT``
``+test=fault_states,fault_pulses,fault_hold,reset_ports``    a fault in RUN, DRAIN, ISOLATE and RELEASE
                                                              with R, B and half AW and W pairs owed,
                                                              ``pwr_good`` pulses of 0.05 to 15 ns at random
                                                              phases, clears that must do nothing and the
                                                              hold-off until the clear, nothing accepted in
                                                              reset, and accesses in the first cycle after
                                                              each reset and after the clear
============================================================  ==============================================

``make eco-bench-on-1.0`` runs each new or changed test alone on release 1.0's
RTL and fails unless every one fails there, and CI runs it with
``make eco-function``. On the RTL of release 1.1 the sign-off command caught
29 of 30 mutants over all modules and 19 of 20 in the control logic, with
lines at 98.5% and branches at 98.7% (``make eco-function`` on commit
057c421). The survivors are release 1.0's two, mutant 19 and the reload of
``s1_addr`` above, drawn as mutant 100 in release 1.1. Three of 19 further
mutants of the fault logic, made by hand outside the sign-off command, survive
the bench: they change nothing at the ports, or show ``CORE_RESET`` one read
after ``ISO``, which the interface allows. The gate simulation of the new
tests runs only in the sign-off command's whole run, and no pulse of
``pwr_good`` is applied in DRAIN or ISOLATE.
