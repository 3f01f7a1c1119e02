Luffa-OMB interface
===================

Luffa-OMB (block ``luffa_omb``) accepts uncached reads, writes and fences from
one mesh stop, issues each read and write as a single-beat AXI4 transaction to
the I/O fabric, and returns read data and acknowledgements to the mesh. This
document gives what is seen at the ports and in the configuration registers.
The testbench and the reference model are written from it.

All times are in cycles of ``clk`` unless a clock is named. A signal is sampled
on the rising edge of its clock. "Capture" of a request is the rising edge of
``clk`` at which ``mesh_req_valid`` is high.

Parameters
----------

============  =======  ===================================================
name          default  meaning
============  =======  ===================================================
``W``         58       window depth, the number of requests that can be
                       waiting or in flight on AXI (32 to 64)
============  =======  ===================================================

The block has 128 slots and 32 ordering queues. These are fixed.

Ports
-----

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============================================
port               dir    width  function
=================  =====  =====  ============================================
``clk``            in     1      fabric clock, 850 MHz
``clk_aon``        in     1      always-on reference clock, 100 MHz,
                                 asynchronous to ``clk``
``rst_n``          in     1      reset of the ``clk`` domain, active low,
                                 synchronous to ``clk``
``aon_rst_n``      in     1      always-on reset, active low, synchronous to
                                 ``clk_aon``, which resets the ``clk_aon``
                                 domain only together with ``rst_n``
``scan_en``        in     1      scan shift enable
``scan_mode``      in     1      scan test mode, held high for the whole test
``scan_in``        in     10     scan chain inputs
``scan_out``       out    10     scan chain outputs
=================  =====  =====  ============================================

In functional operation ``scan_en`` and ``scan_mode`` are low. Chains 0 to 7
hold the switched region, chain 8 the always-on registers on ``clk`` and chain
9 the registers on ``clk_aon``. In the RTL the scan outputs are driven low and
the chains are stitched during layout.

Mesh request link (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  =====  =======================================
port                       dir    width  function
=========================  =====  =====  =======================================
``mesh_req_valid``         in     1      a request flit is present
``mesh_req_opcode``        in     2      0 read, 1 write, 2 fence, 3 reserved
``mesh_req_core``          in     7      source core
``mesh_req_txn``           in     6      transaction ID
``mesh_req_serialize``     in     1      serialize attribute
``mesh_req_cache``         in     4      AXI cache attribute
``mesh_req_prot``          in     3      AXI protection attribute
``mesh_req_addr``          in     48     byte address
``mesh_req_size``          in     3      log2 of the size in bytes, 0 to 5
``mesh_req_be``            in     32     byte enables of a write
``mesh_req_data``          in     256    write data, byte lane k in bits
                                         8k+7 to 8k
``mesh_req_credit``        out    1      one request credit returned per cycle
                                         in which it is high
=========================  =====  =====  =======================================

A flit is sent only against a request credit, and uses one. Reads and writes
are naturally aligned (``mesh_req_addr`` is a multiple of the size). The byte
enables of a write may be any subset of the bytes that the size covers. The
data of a write is in the byte lanes of its address within the 32-byte beat, as
AXI places it. The mesh stop never sends opcode 3 or a size above 5, and the
bridge answers an opcode 3 as a fence. For a fence the address, size, byte
enables, data, cache, protection and serialize fields are ignored. For a read
the byte enables and data are ignored.

A request is *Device* when ``mesh_req_cache[1]`` is 0 and *Normal* otherwise. A
*stream* is the pair of source core and transaction ID.

Mesh response link (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  =====  =======================================
port                       dir    width  function
=========================  =====  =====  =======================================
``mesh_rsp_valid``         out    1      a response flit is present
``mesh_rsp_opcode``        out    2      0 read data, 1 write acknowledgement,
                                         2 fence acknowledgement
``mesh_rsp_core``          out    7      source core of the request
``mesh_rsp_txn``           out    6      transaction ID of the request
``mesh_rsp_status``        out    2      AXI response of the request (RRESP or
                                         BRESP), 0 for a fence
``mesh_rsp_data``          out    256    the R data beat of a read as the
                                         fabric returned it, 0 otherwise
``mesh_rsp_credit``        in     1      one response credit returned per cycle
                                         in which it is high
=========================  =====  =====  =======================================

The response link has no ready. The bridge sends a flit only while fewer than
``RSP_CREDITS`` of its responses are unanswered by a credit, and counts one for
each flit sent and one back for each cycle with ``mesh_rsp_credit`` high. The
count of unanswered responses is 0 after every reset of the switched region,
which is correct because a power-down drains until every credit has returned.
Every request gets exactly one response, opcode 3 included (answered as a
fence).

AXI4 master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
port               dir    width  function
=================  =====  =====  ==============================================
``axi_awvalid``    out    1
``axi_awready``    in     1
``axi_awid``       out    5      ordering queue of the request
``axi_awaddr``     out    48     ``mesh_req_addr``
``axi_awlen``      out    8      0
``axi_awsize``     out    3      ``mesh_req_size``
``axi_awburst``    out    2      1 (INCR)
``axi_awlock``     out    1      0
``axi_awcache``    out    4      ``mesh_req_cache``
``axi_awprot``     out    3      ``mesh_req_prot``
``axi_wvalid``     out    1
``axi_wready``     in     1
``axi_wdata``      out    256    ``mesh_req_data``
``axi_wstrb``      out    32     ``mesh_req_be``
``axi_wlast``      out    1      1
``axi_bvalid``     in     1
``axi_bready``     out    1      high while the switched region runs
``axi_bid``        in     5
``axi_bresp``      in     2
``axi_arvalid``    out    1
``axi_arready``    in     1
``axi_arid``       out    5      ordering queue of the request
``axi_araddr``     out    48     ``mesh_req_addr``
``axi_arlen``      out    8      0
``axi_arsize``     out    3      ``mesh_req_size``
``axi_arburst``    out    2      1 (INCR)
``axi_arlock``     out    1      0
``axi_arcache``    out    4      ``mesh_req_cache``
``axi_arprot``     out    3      ``mesh_req_prot``
``axi_rvalid``     in     1
``axi_rready``     out    1      high while the switched region runs
``axi_rid``        in     5
``axi_rdata``      in     256
``axi_rresp``      in     2
``axi_rlast``      in     1      always 1 from a compliant fabric, not used
=================  =====  =====  ==============================================

Every read and write is one AXI transaction of one beat. The AW and W of a
write are offered in the same cycle when both channels are free, and each
channel then completes on its own handshake. A valid, once raised, is held with
its payload unchanged until its handshake. The fabric must follow the AXI4
ordering model: for one ID, R responses come in the order of the AR handshakes
and B responses in the order of the AW handshakes. Responses of different IDs
may come in any order. ``axi_rready`` and ``axi_bready`` are high in every cycle
in which the switched region is out of reset and not isolated, so R and B
never wait.

AHB-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
port               dir    width  function
=================  =====  =====  ==============================================
``ahb_hsel``       in     1      slave select
``ahb_haddr``      in     12     byte address within the register page
``ahb_htrans``     in     2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``     in     1
``ahb_hsize``      in     3      must be 2 (32 bits)
``ahb_hwdata``     in     32
``ahb_hready``     in     1      the bus's ready, for the address phase
``ahb_hreadyout``  out    1
``ahb_hresp``      out    1      0 OKAY, 1 ERROR
``ahb_hrdata``     out    32
=================  =====  =====  ==============================================

The AHB slave is clocked by ``clk`` and reset by ``rst_n``, and lies in the
always-on region, so it answers with the switched region off. A transfer is
taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Every valid access completes with no wait state. An
access to an address that no register decodes, or with ``ahb_hsize`` other than
2, gets the two-cycle ERROR response and has no effect. Writes to read-only
registers are ignored with an OKAY response, except to ``ERR_COUNT`` and to bit
5 of ``STATUS``. A read in the cycle after a write to a RW register returns the
written value, and after a write to ``ERR_COUNT`` it returns 0. In
reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is 0, and the first transfer
after ``rst_n`` rises is served.

Power handshake (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
port               dir    width  function
=================  =====  =====  ==============================================
``pwr_req``        in     1      power-down request from the package power
                                 controller, asynchronous
``pwr_good``       in     1      VDD_SW is within its range, asynchronous
``pwr_ack``        out    1      acknowledge, from a ``clk_aon`` register
=================  =====  =====  ==============================================

Configuration registers
-----------------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. Reset values apply at ``rst_n``.

==============  =================  ======  ===================================================
offset          name               access  fields
==============  =================  ======  ===================================================
0x000           ``OMB_ID``         RO      [7:0] window depth W, [15:8] slots (128), [23:16]
                                           queues (32), [31:24] version (2)
0x004           ``CTRL``           RW      [0] ``GATE_EN``, reset 1: the core clock may stop
                                           while the switched region is idle
0x008           ``RSP_CREDITS``    RW      [7:0] response credits agreed with the mesh stop,
                                           reset 16
0x00C           ``STATUS``         RO/W    [0] ``IDLE``, [1] ``ISO``, [2] ``CORE_RESET``,
                                           [3] ``PWR_ACK``, [4] ``DRAINING``, [5] ``FAULT``,
                                           reset 0, [14:8] window entries in use
0x010           ``ERR_COUNT``      RO/W    [15:0] R and B responses with SLVERR or DECERR,
                                           saturating at 0xFFFF; a write of any value clears
                                           it
0x014           ``SCRATCH``        RW      [31:0], reset 0
0x018           ``REGION_EN``      RW      [3:0] enable of regions 0 to 3, reset 0
0x020 + 8n      ``REGION_BASE_n``  RW      [31:0] address bits [47:16] of the base of region
                                           n (n = 0 to 3), reset 0
0x024 + 8n      ``REGION_MASK_n``  RW      [31:0] mask over address bits [47:16] for region
                                           n (n = 0 to 3), reset 0
==============  =================  ======  ===================================================

Every other offset, 0x01C among them, is unmapped and answers with ERROR.

``RSP_CREDITS`` may be changed at any time. A new value applies to every
response picked for sending from the cycle after the write's data phase, and a
value at or below the number of unanswered responses stops picking until enough
credits have returned. A value of 0 stops the response link. A response appears
on the link three cycles after it is picked, so up to three responses picked
under the old value can still be sent in the first three cycles after the
write. The count of unanswered responses includes these. The power-down drain
waits until every response has been sent and every response credit has
returned, so with ``RSP_CREDITS`` at 0 and a response owed it waits until a
value above 0 is written. The reset value 16 must not exceed the number of
responses that the mesh stop can buffer. A mesh stop with room for fewer
responses needs ``RSP_CREDITS`` written before its first request reaches the
bridge.

``DRAINING`` is 1 while the power controller withholds request credits from
the running switched region: at a power-down from the rise of ``pwr_req``
until ``ISO``, and at a power-up from the release of isolation until
``pwr_ack`` falls. ``STATUS`` fields from the switched region (``IDLE``,
``DRAINING`` and the entry count) read 0 while ``ISO`` is 1.

``ERR_COUNT`` and the region registers keep their values across a power cycle
of VDD_SW and are reset by ``rst_n``. An error counts at the ``clk`` edge after
its R or B handshake. A write clears the count at the end of its data phase,
so an error handshaken at that edge counts after the clear. One handshaken at
the edge at which a supply fault closes the clamps is not counted.

The region registers describe the I/O fabric's peripheral regions for ordering
rule 1 (see `Peripheral regions`_). Software changes them only while no Device
request is in the window, for example while the entry count of ``STATUS`` is
0. The bridge does not check this.

``STATUS.FAULT`` is set by a supply fault (`Supply faults`_) and kept in the
always-on region, so it reads correctly with VDD_SW off. It is cleared by ``rst_n``, or by a write
to ``STATUS`` with bit 5 at 1 while the power controller holds the block off
after the fault. That is the case from 8 ``clk_aon`` cycles after the fall of
``pwr_good`` for as long as ``PWR_ACK`` reads 1, and never while ``PWR_ACK``
reads 0. A write at any other time has no effect, and a fault in the same cycle
as the write wins over it. The write clears the bit at the end of its data
phase, so a read in the next cycle still returns 1. A write with bit 5 at 0
changes nothing, and the other bits of ``STATUS`` ignore writes.

Normal operation
----------------

Request credits
~~~~~~~~~~~~~~~

After a reset of the switched region the bridge returns request credits, one
per cycle, until the mesh stop holds as many credits as the smaller of the free
window entries and the free slots, which is W after reset. A read or write
takes a window entry from capture until its R or B handshake, and a fence until
the issue stage picks it, after every older request of its core has had its R
or B handshake. Every request takes a slot until its response has been sent on
the response link. The bridge returns one more credit for every entry and slot
that frees, so the mesh stop never holds more credits than the smaller of the
free entries and the free slots. A flit sent without a credit is a protocol
violation of the mesh stop.

Classification
~~~~~~~~~~~~~~

Each stream maps to one of 32 queues by a fixed hash of its 13 bits
``h = {core, txn}``::

    queue = h[4:0] ^ h[9:5] ^ {2'b00, h[12:10]}

The queue is the AXI ID of every read and write of the stream.

Peripheral regions
~~~~~~~~~~~~~~~~~~

The AXI ordering model keeps Device transactions of one ID in order only
within one peripheral. The region registers tell the bridge which addresses
lie in one peripheral. A read or write lies in region n when ``REGION_EN[n]``
is 1 and::

    ((mesh_req_addr[47:16] ^ REGION_BASE_n) & REGION_MASK_n) == 0

When several regions match, the request lies in the lowest of them. When none
matches, or for a fence, the request lies in no region. The region is computed
from the register values of the cycle after capture and kept until the request
completes. After ``rst_n`` no region is enabled, so every two requests of one
stream are ordered by rule 2 until software sets up the regions.

Ordering rules
~~~~~~~~~~~~~~

For two requests A and B, with A captured before B:

1. If A and B are of one stream, both Device, both reads or both writes, and
   both lie in the same region, then B issues after A. The AW (or AR)
   handshake of B comes after that of A, and B's valid may rise in the cycle
   after A's.
2. If A and B are reads or writes of one stream and rule 1 does not apply (a
   read and a write, either of them Normal, or two Device requests that lie in
   different regions or of which either lies in no region), B is issued only
   after A's R or B handshake. B's AW or AR valid rises at the earliest in the
   cycle after that handshake.
3. If A is a fence, every B of the same source core is issued only after every
   request of that core captured before A has had its R or B handshake. If B is
   a fence, B's acknowledgement is sent only after every A of its core has had
   its R or B handshake.
4. If A is serialized, B of the same source core is issued only after A's R or
   B handshake. If B is serialized, B is issued only after the R or B handshake
   of every A of its core.
5. All other pairs are unordered. This includes two streams of one core with no
   fence or serialized request between them, two streams that share a queue,
   and requests of different cores.

A fence is complete once every older request of its core is complete, and a
fence blocks later requests of its core only until then. A fence causes no AXI
traffic.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================================  ==============================================
case                                               outcome
=================================================  ==============================================
two streams write one address                      order is free; the fabric may receive the
                                                   writes in either order, and both are
                                                   acknowledged
two streams read and write one address             order is free; the read may return the old or
                                                   the new data
one stream, two Device writes in one region        AW and W in capture order, back to back allowed
one stream, two Device writes in different         the second is issued after the B of the first
regions, or either in no region
one stream, two Normal writes, one address or two  the second is issued after the B of the first
one stream, a write then a read, either type       the read is issued after the B of the write
one stream, two Device reads in one region         AR in capture order, back to back allowed
one stream, two Device reads in different regions  the second is issued after the R of the first
or either in no region
fence against an older read, write or fence of     the fence acknowledgement waits for its R or B
its core                                           (an older fence is complete before it)
fence against a younger request of its core        the request waits until the fence is complete
fence against other cores                          unordered
serialized request against any older request of    waits for that request's R or B
its core
any request against an older serialized request    waits for its R or B
of its core
two streams that share a queue                     issue order is free; responses return in
                                                   capture order within the queue, so a completed
                                                   request waits for an older one of its queue
R or B for a queue with several requests in        matched to the oldest request of that queue
flight                                             and direction in issue order (AR or AW
                                                   handshake order), as the AXI ordering model
                                                   returns them
AXI error response (SLVERR, DECERR)                passed in ``mesh_rsp_status``; ordering
                                                   treats the request as complete;
                                                   ``ERR_COUNT`` counts it
=================================================  ==============================================

Slots, window entries, the write-data and completion stores and their banks are
internal resources. A request never waits for a bank: the stores take one
write and one read in every cycle.

Responses
~~~~~~~~~

Responses leave in capture order within each queue, and in any order across
queues. A fence's acknowledgement takes its place in the order of its stream's
queue like any other response. The response of a read carries its R data and RRESP, the response of a
write its BRESP, and the response of a fence status 0. A response is sent at the
earliest in the cycle after the R or B handshake that completes it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The bridge accepts one flit, issues one AXI transaction, takes one R and one B
and sends one response in every cycle. With no contention (channels ready, no
ordering wait and no older read, write or fence waiting to be picked),
``axi_awvalid`` or ``axi_arvalid`` of a request rises at most 7 cycles after
its capture. In this design it rises after the fifth edge that follows the
capture edge, so the fabric samples it at the sixth. One request is picked in
each cycle, oldest first, so each older request picked ahead of it adds one
cycle. Full rate is sustained while the fabric's latency from AR handshake to R
handshake is under about W - 10 cycles and response credits return within
``RSP_CREDITS`` - 4 cycles.

Resets
------

``rst_n`` and ``aon_rst_n`` are each asserted and released on an edge of their
own clock, and act as synchronous resets. ``rst_n`` resets the ``clk`` domain.
The ``clk_aon`` domain (the power controller) is reset only by a power-on
reset, which is ``aon_rst_n`` and ``rst_n`` low at the same time. The bridge
sees ``rst_n`` on ``clk_aon`` through a two-flip-flop synchronizer.

At power-on both resets must be low together for at least 4 ``clk_aon``
cycles (two for the synchronizer, one to apply the reset and one of margin).
``rst_n`` must always be held low for at least 2 ``clk`` cycles. A ``rst_n``
that is to clear ``STATUS.FAULT`` after a supply fault must be low for at
least 3 ``clk_aon`` cycles, because a fault that the power controller has
seen and not yet handed to the ``clk`` side is dropped only through the
synchronized ``rst_n`` and would otherwise set the bit again. After the
power-on reset each reset may come alone, and ``aon_rst_n`` alone has no
minimum length.

==========================  ==================================================================
event                       effect
==========================  ==================================================================
power-on reset              The power controller enters its initial state. It isolates the
                            switched region, holds it in reset and keeps ``pwr_ack`` at 0
                            until both are in place. Then, with ``pwr_good`` low, ``pwr_ack``
                            rises within 8 ``clk_aon`` cycles of the end of the power-on reset
                            (the first rise of ``rst_n`` or ``aon_rst_n``). This is no supply
                            fault, ``FAULT`` stays 0, and the power-up steps begin once
                            ``pwr_good`` is high with ``pwr_req`` low. With ``pwr_good`` high
                            and ``pwr_req`` high, ``pwr_ack`` rises and the block is in the
                            powered-down state. With ``pwr_good`` high and ``pwr_req`` low,
                            the switched region comes up by the power-up steps: it is held in
                            reset for at least 16 cycles after ``rst_n`` rises, then isolation
                            is released and request credits are returned. ``pwr_ack`` stays 0
                            throughout and never pulses. The configuration registers take
                            their reset values as for ``rst_n``.
``rst_n`` low alone         The configuration registers take their reset values and
                            ``FAULT`` is cleared. The switched region is reset and isolated:
                            every request in flight and every response owed is dropped, and
                            all outputs of the switched region are 0. The mesh stop, the
                            fabric's AXI interconnect and AHB manager share this reset and
                            drop their side of the traffic too. The power controller keeps
                            its state. If a supply fault held the block off, the power-up
                            steps follow once ``pwr_good`` is high with ``pwr_req`` low.
``rst_n`` rises             The switched region stays in reset for at least 16 cycles, then
                            isolation is released and request credits are returned, if the
                            power controller is in its on state. The AHB slave serves a
                            transfer whose address phase is in the first cycle after the
                            rise.
``aon_rst_n`` low alone     Nothing changes. The power controller keeps its state, and with
                            it isolation, the reset of the switched region and ``pwr_ack``.
                            ``STATUS``, AHB transfers and traffic in flight go on unchanged,
                            and a power-down or power-up in progress continues.
``aon_rst_n`` rises         A power handshake can start in the first ``clk_aon`` cycle after
                            the rise.
==========================  ==================================================================

While the switched region is in reset or isolated, no request credit is
returned, ``axi_rready`` and ``axi_bready`` are 0 and every valid output of the
switched region is 0.

Power sequence
--------------

The handshake is four-phase on ``pwr_req`` and ``pwr_ack``. The package power
controller raises ``pwr_req`` only after the mesh stop has stopped sending to
this bridge, and drops it only after restoring VDD_SW.

Power-down:

1. ``pwr_req`` rises. The bridge stops returning request credits.
2. Every request already captured, and any flit that still arrives, is issued,
   completed and answered on the response link, and every response credit comes
   back.
3. The bridge raises isolation (``ISO``), which forces every output of the
   switched region to 0, then holds the switched region in reset
   (``CORE_RESET``), and then raises ``pwr_ack``. VDD_SW may be removed from
   then on.

If ``pwr_req`` falls again before ``pwr_ack`` has risen, the drain ends,
``DRAINING`` clears and request credits are returned again. The mesh stop
sends again only after ``pwr_ack`` has stayed low for 10 ``clk_aon`` cycles
after the fall of ``pwr_req``. If ``pwr_ack`` rises instead, the power-down has
completed and its credits are void. Once isolation has been raised the
power-down completes, and ``pwr_ack`` rises before the power-up steps begin.

Power-up:

1. The package controller restores VDD_SW and drops ``pwr_req``.
2. The bridge waits for ``pwr_good`` and for ``FAULT`` to be 0, holds the
   switched region in reset for at least 16 ``clk`` cycles after both are seen,
   releases isolation and then drops ``pwr_ack``.
3. Request credits are returned anew. The mesh stop treats the credits it held
   as void from the rise of ``pwr_ack``.

The core clock stops at its root whenever the switched region is idle and
``GATE_EN`` is 1. Idle means no request captured or in flight, no response owed
and no request credit left to return. Stopping the clock changes nothing at the
ports: a flit captured while the clock is stopped is handled as in any other
cycle.

Supply faults
~~~~~~~~~~~~~

A supply fault is a low level of ``pwr_good`` while the switched region may be
running: while ``pwr_ack`` is low, and at a power-up from the moment the power
controller acts on the fall of ``pwr_req`` (within 3 ``clk_aon`` cycles of it)
until ``pwr_ack`` falls. A low ``pwr_good`` is not recorded at the end of a
power-down once ``ISO`` and ``CORE_RESET`` both read 1, where the power-down
completes as usual, nor in a power-on reset or while ``rst_n`` is low, where
the block stays powered down until ``pwr_good`` is high with ``pwr_req`` low.
The package controller must drop ``pwr_good`` at least the warning time of
*Luffa-OMB specification, Supply faults* before VDD_SW leaves its range, and
both clocks must run while VDD_SW is on.

A low pulse longer than one ``clk_aon`` cycle is always a fault, and so is one
longer than one ``clk`` cycle while the power controller is up (from a few
cycles after it acts on a power-up until a power-down has isolated the block). A shorter pulse is
either a fault or has no effect, never anything in between. A fault has this
outcome, in this order:

==========================================  ======================================================
when                                        at the ports
==========================================  ======================================================
at a ``clk`` edge at most 3 cycles after    Every output of the switched region is 0: no request
``pwr_good`` falls, plus the clamp delay    credit, ``mesh_rsp_valid`` and the AXI valids low,
                                            ``axi_rready`` and ``axi_bready`` at 0. At each edge a
                                            receiver sees a whole transfer or none. A valid may
                                            fall before its handshake, and a write may be left
                                            with its AW taken and not its W, or the reverse.
one cycle later                             The switched region is held in reset. Requests in
                                            flight are lost, and the mesh stop gets no response
                                            for them.
within 8 ``clk_aon`` cycles of the fall     ``pwr_ack`` is high. ``STATUS`` reads ``FAULT``,
                                            ``ISO``, ``CORE_RESET`` and ``PWR_ACK`` at 1.
until ``FAULT`` is cleared                  The block stays so, whatever ``pwr_good`` and
                                            ``pwr_req`` do.
==========================================  ======================================================

A fall of ``pwr_good`` in the last ``clk_aon`` cycle of a power-up, after the
controller has decided to end it, lets ``pwr_ack`` fall once and rise again
within 3 ``clk_aon`` cycles, with the clamps closed throughout. The package
controller should take ``pwr_ack`` as settled only 8 ``clk_aon`` cycles after a
fall of ``pwr_good``, as the table gives.

Before ``FAULT`` is cleared, the other side of the mesh links and of the AXI
port must be reset, as *Luffa-OMB integration notes, Supply faults*
describes. Once ``FAULT`` is 0, the power-up steps follow when ``pwr_good`` is
high and ``pwr_req`` low. Request credits are then returned anew, and the
count of unanswered responses starts at 0. ``FAULT`` may be cleared with
VDD_SW still off, and the power-up then waits for ``pwr_good``.
