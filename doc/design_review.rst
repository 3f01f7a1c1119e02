Design review
=============

The plan of Luffa-OMB was reviewed against its requirements before design work
began. Each finding below was shown with a concrete failing case and fixed in
the plan, and each names the test or run that covers it. Finding R11 was found
while the window was designed and was reviewed the same way. Findings R13 to
R18 come from a second review of the plan against the requirements. Three of
them were already handled by the design, and their rows say where. Findings
R19 to R23 come from the review of the plan of release 1.1, which adds the
handling of a supply fault. R24 and R25 were found while its RTL was
designed, and R26 by its testbench. Bench runs are named by their plusargs
(``+test=order``). The netlist checks run on the placed and stitched netlist
in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A store and then a fence of core 3 are captured on consecutive cycles.
       The fence's dependency row is computed while the store is not yet in
       the window, so the row is empty and the fence is acknowledged before
       the store's B. The opposite race leaves a bit set for an entry whose
       column was cleared while the row was in flight.
     - serious
     - The row of a request also compares against the request one stage
       ahead of it, and column clears during allocation are applied before
       the row is written.
     - Window pipeline model (``make model``), with each bypass removed as a
       check that the model fails. ``+test=order`` cases with dependent
       requests on consecutive cycles and a completion during allocation.
   * - R2
     - Stream (5, 2) posts a Normal write to a buffer and then a Normal write
       to a flag with one AXI ID. The fabric may apply the flag first, while
       the in-order B responses hide it.
     - serious
     - Back-to-back issue only for two Device requests of one stream in one
       direction. Every other pair of one stream waits for completion.
     - ``+test=random`` (fabric model that applies Normal writes of one ID in
       either order) and the ``+test=order`` case with two Normal writes.
   * - R3
     - 32 store streams and 32 load streams share the 32 queues in pairs. With
       completion order per queue each queue alternates write and read and
       issues once per L+5 cycles, 0.91 requests per cycle at L = 30.
     - serious
     - The ordering rules compare streams. The queue keeps only the AXI ID and
       the response order.
     - ``+test=shared_queue`` asserts the issue rate at full load.
   * - R4
     - The write-data bank was chosen at allocation, in the cycle in which the
       select picks the entry whose read it must avoid, which puts the choice
       on the select loop.
     - minor
     - The row is fixed with the slot, and the bank is chosen in the cycle of
       the SRAM write from the registered read address of that cycle.
     - Assertion in the store logic that no bank is read and written in one
       cycle, active in every bench run. Placed timing of the select loop
       (``runs/``).
   * - R5
     - AW for write A is valid and AWREADY is high. With ready seen through a
       register, the output register either presents A again (a duplicate
       write and a stray B) or drops a valid before its handshake.
     - serious
     - AWREADY, WREADY and ARREADY drive the load enables of their output and
       skid registers in the same cycle. Their pins sit beside their channels
       at the south end of the east edge.
     - ``+test=random`` with random ready backpressure and the bench's
       protocol assertions (valid held, payload stable, each transfer once).
       Floorplan check of pin sides.
   * - R6
     - The drain ended when the last response was sent. The mesh stop returned
       that response's credit 80 cycles later, after a power cycle had reset
       the counter to full, and the bridge could then send one response more
       than the mesh stop holds.
     - serious
     - The response credit count is a configuration register, the counter of
       unanswered responses resets to 0, and the drain also waits until every
       credit has returned.
     - ``+test=power`` withholds response credits across a power-down and
       checks that ``pwr_ack`` waits and that the count restarts.
   * - R7
     - ``aon_rst_n`` alone in mid-traffic with a reset state that isolates: a
       pending AWVALID is clamped before its handshake, owed responses are
       lost, and an R of an old read is matched to a new request.
     - serious
     - The power controller's reset state follows ``pwr_good``. With the
       supply good it resets into the on state and the core keeps running.
       R15 replaced this: ``aon_rst_n`` alone now changes nothing.
     - ``+test=reset_aon``, with a ``pwr_req`` change in the first cycle after
       the reset. ``+test=power`` for the reset with ``pwr_good`` low.
   * - R8
     - ``rst_n`` rises and the AHB manager starts a NONSEQ in the first cycle.
       A reset synchronizer keeps the slave in reset with HREADYOUT high, so
       a write is lost or a read returns the reset value.
     - serious
     - Both resets are synchronous to their clocks and act directly, with no
       internal synchronizer.
     - ``+test=reset_core`` and ``+test=ahb`` (write and read in the first
       cycle after reset).
   * - R9
     - The isolation enable register lies on the ``clk_aon`` chain. Shifting
       0011 raises it every other cycle, and every clamped scan output of the
       switched region reads 0.
     - serious
     - The clamp enable is the isolation register ANDed with the inverse of
       ``scan_mode``, with case analysis in mode ``shift``.
     - Scan shift simulation through every chain of the final netlist
       (``make scan-shift``), which also requires the clamp enables to stay
       open in scan mode.
   * - R10
     - The request credit output was placed with the request inputs in the
       north part of the west edge, 190 um from its clamp. The always-on net
       crosses only switched rows, repair buffers it on VDD_SW, and the output
       is unknown with VDD_SW off.
     - serious
     - Every output of the switched region and every input that controls an
       output channel sits at the south end of its edge.
     - Floorplan check of pin sides and supply regions in CI. Isolation
       simulation of the final netlist (``make isolation-sim``).
   * - R11
     - Streams A and B share queue 7. A's read waits for an older write of A,
       so B's younger read issues first. The first R of ID 7 answers B's
       read, but matching to the oldest issued entry by capture age hands it
       to A.
     - serious
     - R and B are matched by issue order. The window keeps, for each queue
       and direction, a list of issued entries in AR or AW handshake order.
     - Window pipeline model, with age matching as a check that the model
       fails. ``+test=order`` case with two streams in one queue.
   * - R12
     - Stream (2, 9) sends two Device writes. The issue matrix gives the
       younger a bit on the elder, but the younger already shares every
       completion wait of the elder and needs the same channel, and the select
       takes the oldest ready entry, so the younger can never be picked first.
       The matrix held 2,256 flip-flops at W = 48 that change no output.
     - minor
     - The issue matrix is removed. Rule 1 order rests on the oldest-first
       select, and only the completion and age matrices remain.
     - Window pipeline model without the issue matrix, with a select that may
       take any ready entry as a check that the model fails. ``+test=order``
       and ``+test=random`` check rule 1 at the AW and AR handshakes.
   * - R13
     - Two streams share queue 7. The read of the first waits for its own
       write, so the read of the second issues first and its R comes back
       first. Matching R to the issued entry of the queue with the oldest
       capture gives that R to the wrong read.
     - serious
     - Already fixed by R11. R and B are matched in AR and AW handshake order
       through the issued lists of each queue and direction.
     - As R11: window pipeline model with age matching as a check that the
       model fails, and the ``+test=order`` case with two streams in one
       queue.
   * - R14
     - A mesh stop that buffers 8 responses is connected with
       ``RSP_CREDITS`` at its reset value of 16. The bridge sends 16
       responses before the first credit returns and overflows the buffer.
     - serious
     - Already handled. The count of unanswered responses starts at 0 and is
       compared with the live register, so a lowered value governs every
       later pick and the drain never waits for it. The interface document
       requires ``RSP_CREDITS`` to be written before the first request when
       the mesh stop holds fewer than 16.
     - ``+test=credits`` raises the register mid-traffic, lowers it below the
       unanswered count and then powers down.
   * - R15
     - With ``pwr_good`` high, ``aon_rst_n`` pulses after a finished
       power-down (``pwr_req`` and ``pwr_ack`` high, VDD_SW still on). The
       controller resets into DRAIN with isolation and hold released, so
       ``pwr_ack`` falls while ``pwr_req`` is high and the rail may be removed
       under open clamps. A pulse during power-up releases a core whose
       16-cycle reset has not ended.
     - serious
     - The ``clk_aon`` domain is reset only when ``aon_rst_n`` and the
       synchronized ``rst_n`` are low together. Its reset state INIT
       isolates and holds the core and leaves only when both are in place,
       through the normal power-up with ``pwr_ack`` at 0.
     - ``+test=reset_aon`` and ``+test=reset_aon_power``, with ``aon_rst_n``
       alone in mid-traffic, after a finished power-down and during a
       power-up.
   * - R16
     - ``clk_aon``, ``aon_rst_n`` and ``scan_en`` reach always-on flip-flops
       through buffers. Placed in switched rows, such a buffer is on VDD_SW,
       and with the rail off the always-on logic loses its clock or reset.
     - serious
     - The clock trees of the always-on registers were already built from
       buffers inside the always-on strips. ``scan_en`` was not safe: on the
       routed layout it reached 66 always-on test-enable pins through six
       repair buffers on VDD_SW, because a later repair had hung always-on
       loads below a buffer that an earlier one had put on VDD_SW. Before
       repair, every always-on net that also feeds switched cells now hands
       them to a switched buffer of its own, so no later repair can mix them.
     - Isolation simulation of the final netlist (``make isolation-sim``),
       which takes each cell's supply from the layout and treats every cell
       on VDD_SW as unpowered. It failed on the routed layout before the fix.
   * - R17
     - The AW, W and AR outputs leave at the east edge, but their clamps sit
       in the south strip. The clamped nets cross switched rows, repair
       buffers them on VDD_SW, and the outputs are unknown with the rail off.
     - serious
     - Already handled. The clamps of the east and west outputs stand in
       narrow always-on strips beside their pins (*Luffa-OMB specification,
       Floorplan*), so no clamped net crosses switched rows.
     - Isolation simulation of the final netlist (``make isolation-sim``) and
       the floorplan check of supply regions (``make check-floorplan``).
   * - R18
     - Stream (3, 6) writes a DMA descriptor in one peripheral and then the
       doorbell of another, both Device, back to back with one AXI ID. The
       AXI ordering model keeps Device order of one ID only within one
       peripheral, so the fabric may deliver the doorbell first.
     - serious
     - Region registers map addresses to up to four peripheral regions, and
       each window entry keeps the region of its request. Two Device requests
       of one stream issue back to back only within one region, and every
       other pair of the stream waits for completion.
     - ``+test=regions``. Message model with a fabric that reorders Device
       requests of one ID across regions, and with the old rule as a check
       that the model fails.
   * - R19
     - The plan counted the R and B still owed after a fault in always-on
       counters. ``axi_rvalid``, ``axi_bvalid`` and the AXI ready inputs feed
       only the core, so their port buffers are on VDD_SW. With the rail off a
       counter reads their outputs as unknown in the isolation simulation and
       sees no pulse in silicon, so owed R are taken and never counted.
       Tapping the pins ahead of the buffers needs always-on wires of up to
       158 um beside switched rows, which R10 forbids.
     - serious
     - No always-on counters. After a fault the block stays off until
       software clears ``STATUS.FAULT``. *Luffa-OMB integration notes, Supply
       faults* gives what must be reset first.
     - The isolation simulation (``make isolation-sim``), with VDD_SW
       collapsing at the warning time after ``pwr_good`` falls, and ``make
       check-upf``, both run by ``make signoff`` on the routed layout.
   * - R20
     - AR valid and ready are high in cycle n, and ``pwr_good`` falls 300 ps
       before edge n+1. An always-on counter on a short path samples no
       handshake, and the fabric behind its 590 ps budget samples one. The
       owed count reads 0, the block powers up, and the late R is matched to
       the first new read of its ID.
     - serious
     - As R19: the power-up after a fault waits until ``STATUS.FAULT`` is
       cleared.
     - ``+test=fault_states`` (a fault in RUN, DRAIN, ISOLATE and RELEASE
       with R, B and half AW and W pairs owed) and ``+test=fault_hold``, which
       check that the block stays isolated with ``pwr_ack`` high until the
       bit is cleared, and an access in the first cycle after the clear.
   * - R21
     - ``pwr_good`` glitches low for 2 ns with VDD_SW healthy while an AW is
       at the port with AWREADY high. An isolation enable driven from
       ``pwr_good`` with no clock reaches the 75 AW clamps with the skew of
       its tree, so the fabric's edge sees ``axi_awaddr[12]`` already 0 with
       ``axi_awvalid`` still 1 and takes a write to the wrong address.
     - serious
     - ``pwr_good`` gets a two-flip-flop synchronizer on ``clk`` that sets the
       isolation register, so the clamps close on a ``clk`` edge within three
       cycles. *Luffa-OMB specification, Supply faults* derives the warning
       time that the package controller must give before VDD_SW leaves its
       range.
     - ``+test=fault_pulses`` (24 pulses of 0.05 to 15 ns at random phases in
       mid-traffic, under the bench's protocol checks). The isolation
       simulation (``make isolation-sim`` with ``--collapse``), which ``make
       signoff`` runs on the routed layout, and the timing of the clamp tree
       behind the warning time (``make warning-time``).
   * - R22
     - With the clamps closed from ``pwr_good`` without a clock, a ``clk``
       edge inside the clamp delay lets ``ERR_COUNT`` add an unknown error
       flag and keep it until a write or ``rst_n``.
     - serious
     - As R21. The new crossings are two-flip-flop synchronizers under the
       existing crossing bound (see R24).
     - The sign-off command's crossing check, and the isolation simulation,
       which requires every always-on flip-flop to stay known.
   * - R23
     - With the clamps of ``axi_rready`` and ``axi_bready`` at 1, both outputs
       are high through ``rst_n``, the 16-cycle core reset and INIT, so a port
       takes transfers while the logic behind it is in reset.
     - minor
     - Already handled. Every clamp, the two ready outputs included, has an
       idle value of 0, and the supply-fault handling keeps it.
     - ``+test=reset_ports``, and the bench check in every run that no port
       accepts a transfer while the logic behind it is in reset.
   * - R24
     - ``pwr_good`` pulses low for 4 ns between two ``clk_aon`` edges in RUN.
       With the one new synchronizer of the plan, the ``clk`` side closes the
       clamps and records the fault, but the power controller never sees it
       and keeps ``pwr_ack`` low, so the package controller takes the
       isolated block for a running one.
       A pulse of 0.5 ns that only a ``clk_aon`` edge samples does the
       opposite: the controller powers the block down and up again with no
       fault recorded, and an owed R meets a new read.
     - serious
     - Three new synchronizers instead of one: ``pwr_good`` on ``clk``, the
       controller's fault request on ``clk`` and the fault bit on
       ``clk_aon``. A fault that the ``clk_aon`` side sees is sent to the
       ``clk`` side and recorded in the fault bit, and the controller counts
       the recorded bit as a bad supply, so either side seeing a pulse leads
       to the whole fault sequence.
     - ``+test=fault_pulses``, which requires the whole fault sequence or no
       effect after each pulse, four of them over a ``clk_aon`` edge and no
       ``clk`` edge. The sign-off command's crossing check.
   * - R25
     - ``pwr_good`` pulses low in RUN and only the ``clk`` side samples it, so
       the fault bit is set at once. Software polling ``STATUS`` writes the
       clear 20 ns later, before the bit has reached the power controller.
       The controller never leaves RUN, and the core comes out of its
       16-cycle reset and runs on after a brief close. A fault in RELEASE,
       with ``pwr_ack`` still high from the power-down, fails the same way.
     - serious
     - The clear takes effect only while the controller holds the block off,
       that is while its synchronized ``pwr_ack``, isolate request and hold
       request are all high. A fault in the same cycle wins over the clear.
     - ``+test=fault_hold`` and ``+test=fault_pulses``, which write the clear
       while a fault is on its way to the power controller and check that
       ``STATUS.FAULT`` stays set and the block stays isolated.
   * - R26
     - ``pwr_good`` falls in the last cycles of the 16-cycle core reset of a
       power-up. With the ``clk`` side counting a fault only while the hold
       register is clear, the controller has not yet seen the fall when the
       release count ends the hold, the fault is taken one cycle later and
       the hold set again, so the core leaves reset for one cycle behind
       closed clamps with ``FAULT`` still 0.
     - serious
     - The ``clk`` side counts ``pwr_good`` low whenever the synchronized hold
       request is low, the release count included, so the hold never ends
       after the supply has failed.
     - ``+test=fault_states`` (a fault early in RELEASE) and
       ``+test=reset_aon,reset_aon_power`` (a fall in a power-up), which
       failed on the first RTL of release 1.1 (*Testbench of release 1.1*, On
       release 1.1).
