Luffa-OMB specification
=======================

Luffa-OMB (block ``luffa_omb``) is the outbound MMIO ordering bridge between
one mesh stop and one I/O stack. It takes uncached reads, writes and fences
from the cores, keeps the order that the ordering rules require and no more,
issues each read and write as one single-beat AXI4 transaction, and returns
read data and acknowledgements to the mesh in capture order within each
ordering queue. It is built in ASAP7 for 850 MHz at the slow corner.

The block has two supplies and no power switch. The switched supply VDD_SW
carries ``omb_core``, which holds the request and response datapath, the
ordering window and all ten SRAMs. The package power controller removes VDD_SW
when the I/O stack idles. The always-on supply VDD_AON carries ``omb_aon``,
which holds the AHB-Lite configuration registers, the power handshake logic and
the isolation clamps. Ground (VSS) is shared.

The block is implemented flat, as one level with two supply regions. A hardened
partition for VDD_SW would need an always-on buffer for every west and east
port at the top level, outside the always-on region, and was rejected for that
reason.

The always-on region also handles a fall of the switched supply that comes
without a power-down request. It isolates the switched region on a ``clk``
edge within a stated warning time, records the fault in ``STATUS.FAULT`` and
keeps the switched region off until software clears that bit (see `Supply
faults`_).

The ports, registers, ordering rules at the ports, resets and power sequence
are specified in *Luffa-OMB interface*. The sections below give the internal
design. Counts are for the default window depth, W = 58 (see `Window
sizing`_).

Design
------

Units
~~~~~

======================  ======================================================================
module                  function
======================  ======================================================================
``luffa_omb``           top level with ``omb_core``, ``omb_aon`` and the scan ports
``omb_core``            switched region with the units below, root clock gate and SRAMs
``omb_ingress``         receive register, classifier, slot allocation, request credit pools,
                        header and write-data writes, write-data bank choice
``omb_window``          window entries, completion and age matrices, oldest-ready select
``omb_window_lists``    issued lists per queue and direction, for R and B matching
``omb_issue``           header and write-data reads, channel occupancy, AXI payloads
``omb_channel_buffer``  output register and skid queue of one AXI channel
``omb_retire``          R and B receive registers, completion store write and bank choice
``omb_resp``            response order lists, slot tags, drain, response credit counter
``omb_idle``            idle and drained detection, root clock gate enable
``omb_aon``             always-on region with clamps, synchronizers, the supply-fault bit and
                        the units below
``omb_ahb_regs``        AHB-Lite slave and configuration registers
``omb_pwr_ctrl``        power handshake controller on ``clk_aon``
``omb_pwr_seq``         isolation register, core reset and release count on ``clk``
======================  ======================================================================

``omb_window_first`` (lowest set bit) and ``omb_window_mux`` (AND-OR
multiplexer with a one-hot select) serve the window.
SRAMs, the clock gate, synchronizers and clamps are used only through
``omb_sram_64x256``, ``omb_rf_128x64``, ``omb_clock_gate``, ``omb_sync`` and
``omb_iso_clamp``. The clock gate (``ICGx2_ASAP7_75t_R``) and the clamps
(``AND2x2_ASAP7_75t_R``) are PDK cells instantiated in their wrappers and kept
through synthesis. Shared constants and the queue hash are in ``omb_pkg``.

Request pipeline
~~~~~~~~~~~~~~~~

A request passes six register stages from the mesh link to the AXI ports.
Edges count from the ``clk`` edge that captures the flit.

====  =======================================================================
edge  registered at this edge
====  =======================================================================
0     flit in the receive register (ungated clock)
1     free slot, free window entry, queue and dependency rows (stage 1)
2     window entry valid, matrix rows, age bits, header and write data in
      their stores, slot appended to its queue's response list
3     select result in the pick register, picked entry no longer waiting
4     header and write data read from the stores, issued list appended
5     AXI output register loaded, valid at the port
====  =======================================================================

This gives five cycles from capture to AXI valid without contention, against
the limit of seven in *Luffa-OMB interface, Throughput and latency*. The two
spare cycles are kept for timing repair of the allocation and SRAM read stages.

In the cycle after edge 0 the request is decoded straight from the receive
register. A request is Device when it is not a fence and ``cache[1]`` is 0, and
the serialize attribute of a fence is ignored. Opcode 3 decodes as a fence. The
lowest free slot and the lowest free window entry are taken in that cycle, and
the queue is computed by the hash in ``omb_pkg``.

The region of the request is found in the same cycle. The four masked compares
of address bits [47:16] against the region registers, and the choice of the
lowest match, depend only on the receive register and the configuration, so
they run beside the stream compares of the dependency rows. Each entry then
adds one AND-OR of four bits (its region against the request's) before the
row bit, which keeps the path from the receive register to the stage-1 row
within the period. The region is kept one-hot in the stage-1 registers and in
the window entry, and is 0 for a fence or a request in no region.

Dependency rows are computed in the cycle that ends at edge 1 and written into
the matrices at edge 2, so the window lags the rows by one request. Two
bypasses keep the rows exact:

- The request is compared with the request one cycle ahead of it, which sits
  in the stage-1 registers and is not yet in the window. This compare uses the
  same condition as the window, regions included.
- The column clears of every cycle (completions at R, B and fence picks) are
  applied to a row when it is loaded into stage 1 and again when it is
  written into the matrix.

The pipeline has these two bypasses and no others.

Select-and-clear loop
~~~~~~~~~~~~~~~~~~~~~

An entry is ready when it is valid, not yet picked, its completion row is
empty and its channel has room (a fence needs no channel). The entry picked
is the ready entry that no other ready entry is older than, by the age matrix.
The pick clears the entry's waiting bit at the next edge. A picked fence is
complete at once, so its column of the completion matrix is cleared at the
same edge and the entry is freed.

The loop from the matrix registers through the row reduction, the age
reduction and the pick back to the waiting bits and the completion columns
closes in one cycle. Two Device requests of one stream in one direction can
therefore be picked on consecutive cycles.

Issue side
~~~~~~~~~~

The pick register addresses the header store (the low word for reads and
writes, the high word for writes) and the write-data store in the cycle after
edge 3. At edge 4 the stores are read, and the data of the chosen bank is
assembled into the channel payloads. The AW and AR payloads (63 bits) hold the
queue as ID, the protection, cache and size attributes and the address, and
the W payload (288 bits) holds the byte enables and the data. The length,
burst, lock and last fields are constants (0, INCR, 0, 1). A write enters the
AW and W channels in the same cycle, and each channel then completes on its
own handshake.

Each channel (``omb_channel_buffer``) has an output register that drives the
port and a skid queue of three entries behind it, four transfers in all.
``axi_awready``, ``axi_wready`` and ``axi_arready`` drive the load enable of
their output register and the pointers of their queue in the same cycle. A
transfer is therefore sent exactly once, and a valid is never dropped before
its handshake. Queue entries take every input without waiting for ready, which
keeps the ready inputs off the wide queue enables.

The select does not see the ready inputs. It sees two registered flags, one
for reads (AR) and one for writes (AW and W together). Each cycle the issue
unit adds up the demand on each channel: the transfers held in the channel,
less a handshake in this cycle, plus the request in the SRAM read stage, the
request in the pick register and one more pick if the flag allows it now. The
flag is set for the next cycle when the demand is 3 or less, so that one more
pick always fits. With ready held high the demand stays at 3 and the select
picks every cycle.

Return path and response drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_rready`` and ``axi_bready`` come from one register that rises in the
first cycle after the core leaves reset, so R and B never wait. Edges below
count from the R or B handshake.

====  ========================================================================
edge  registered at this edge
====  ========================================================================
0     R or B in its receive register
1     completion store written (R only), entry freed, slot status stored,
      queue head marked ready
2     queue picked by the drain arbiter, freed entry back in the entry pool
3     completion store read, response fields from the slot tags, request
      credit returned
4     response link register loaded, slot freed
====  ========================================================================

In the cycle after edge 0 the ID and direction select the head of the issued
list of that queue and direction (see `R and B matching`_), which names the
entry and its slot. The completion column of the entry is cleared at edge 1.
An R or B for an empty list breaks the AXI protocol, and the window ignores
it.

``omb_resp`` keeps, for each queue, a list of slots in capture order, appended
at edge 2 of the request pipeline. Each queue holds its head, the slot after
the head and its tail in registers, and a next-slot table of 128 entries links
the rest, so that a pick needs no table lookup before the next head is known.
A ready flag per queue is set when its head completes, or at a pick when the
slot after the head is already complete. The arbiter serves the queues with a
ready head in round-robin order, one pick per cycle. A fence's slot is marked
complete at edge 4 of the request pipeline, so its response leaves at edge 7
at the earliest.

The response credit counter counts picks not yet answered by a credit. It
rises at each pick, falls for each cycle with ``mesh_rsp_credit`` high while
it is above 0, and the arbiter picks only while it is below ``RSP_CREDITS``.
The counter is on the ungated clock, because credits keep returning while the
core clock is stopped.

Request credits
~~~~~~~~~~~~~~~

``omb_ingress`` keeps two credit pools, one of window entries (reset to W) and
one of slots (reset to 128). A credit is sent in a cycle in which both pools
are above 0 and no drain is requested, and it takes one from each pool. A
freed entry (up to three per cycle, from a fence pick, an R and a B) returns
to the entry pool, and a sent response returns a slot. The mesh stop thus
never holds more credits than the smaller of the free entries and free slots,
and every captured flit finds both.

Ordering
--------

Window entries
~~~~~~~~~~~~~~

Each of the W window entries holds the fields below. The valid and waiting
bits are set at edge 2 of the request pipeline, and the other fields are
written from the stage-1 registers at the same edge.

===========  ====  =========================================================
field        bits  use
===========  ====  =========================================================
valid        1     held from allocation until the entry completes
waiting      1     not yet picked
slot         7     header and write-data stores, response order
queue        5     AXI ID, R and B matching
core         7     core compares (rules 3 and 4)
transaction  6     stream compare, with the core (rules 1 and 2)
write        1     direction and channel
fence        1     completes at its pick, orders its core
Device       1     Device pair
serialize    1     orders its core
region       4     one-hot region, 0 for no region or a fence (Device pair)
===========  ====  =========================================================

The issued lists of ``omb_window_lists`` add a next pointer and two flags to
each entry (see `R and B matching`_).

Window matrices
~~~~~~~~~~~~~~~

The rules of *Luffa-OMB interface, Ordering rules* are held in two matrices
over the W window entries. Row i holds what entry i waits for, and a bit is
only ever set towards an entry that is older.

===========  ========  ===============================================  =====================
matrix       bits      bit [i][j] is set at the allocation of i when    cleared
===========  ========  ===============================================  =====================
completion   W(W-1)    j is valid, i and j are of one core, and either  column j when j
                       is a fence, either is serialized, or they are    completes
                       of one stream and not a Device pair (rules 2,
                       3 and 4)
age          W(W-1)/2  always, since j is older (one bit per pair)      when j is allocated
                                                                        after i
===========  ========  ===============================================  =====================

A Device pair is two Device requests of one direction, neither a fence, whose
one-hot regions share a bit, so that both lie in one region. Two Device
requests of one stream in different regions, or in no region, are not a pair,
and the younger waits for the completion of the elder, because the fabric
keeps Device order of one ID only within a peripheral (finding R18 in
*Luffa-OMB design review*). A request completes at its R or B handshake, and a
fence when it is picked. A fence can be picked only when every older request
of its core has completed, and every younger request of the core holds a
completion bit on it. A serialized request holds completion bits on every
older request of its core, and every younger request of the core holds one on
it. Rows compare streams and cores, never queues, so sharing a queue adds no
wait.

Rule 1 needs no matrix (finding R12 in *Luffa-OMB design review*). The younger
request of a Device pair of one stream holds a completion bit on every entry
that its elder waits for, or on the elder itself when the elder is serialized,
and it needs the same channel. While the elder waits, the younger is therefore
ready only when the elder is ready too, and the oldest-first select then picks
the elder. Each AXI channel is
first in, first out from the pick register to the port, so the order of picks
in one direction is the order of handshakes. The argument holds with regions,
because a request lies in at most one region, so two requests that pair with
a third pair with each other, and the younger of a pair still waits for every
entry of its stream that the elder waits for.

R and B matching
~~~~~~~~~~~~~~~~

R and B are matched to entries by issue order per queue and direction, not by
capture age, because two streams that share a queue can issue out of capture
order (finding R11 in *Luffa-OMB design review*).

``omb_window_lists`` keeps 64 linked lists of issued entries, one for each
queue and direction. Each list has a tail pointer and a busy bit, and each
entry a next pointer and a head and a last flag. A picked read or write is
appended to the tail of its list from the pick register at edge 4. An R or B
takes the entry whose head flag is set and whose queue and direction match its
ID and direction. Every entry makes this comparison itself, so that no head
pointer has to be selected by queue on the R and B paths. The next pointer of
the taken entry then passes the head flag on. One R and one B can be taken in
the same cycle as an append. Because the channels are first in, first out, list
order is the order of AR or AW handshakes, which is the order in which the AXI
ordering model returns the responses of one ID.

Absence of deadlock
~~~~~~~~~~~~~~~~~~~

Every matrix bit points from an entry to an older one, so the waits form no
cycle. The completion bits of the oldest entry not yet picked point only to
entries that have been picked. Those complete, because R and B never wait. The
oldest unpicked entry is therefore picked once its channel has room, and the
channels empty as the fabric accepts each valid. The head of each response list
is the oldest request of its queue, which waits for nothing younger, and the
response link drains as the mesh stop returns credits. Allocation never waits,
because a credit is sent only against a free entry and a free slot.

Memories
--------

Stores
~~~~~~

==============  ==========================  ===========================  ===========  ===============
store           macros                      organization                 written by   read by
==============  ==========================  ===========================  ===========  ===============
header          2 x ``fakeregfile_128x64``  128 slots of two 64-bit      ingress      issue
                                            words, one word per macro
write data      4 x ``fakeram7_64x256``     4 banks of 64 rows of 32     ingress      issue (W)
                                            bytes
completion      4 x ``fakeram7_64x256``     4 banks of 64 rows of 32     retire (R)   response drain
                                            bytes
==============  ==========================  ===========================  ===========  ===============

A request holds one of 128 slots from capture until its response has been
sent. The header store is indexed by slot. Its low word holds the address,
size, cache and protection attributes (58 bits) and its high word the byte
enables (32 bits), and fences are not written. The register-file macros have
separate read and write ports on one clock, so ingress writes one slot while
issue reads another in the same cycle.

The response drain needs the source core and transaction ID of a slot while
issue uses the read port of the header store. These 13 bits per slot (the slot
tags) are therefore kept in flip-flops in ``omb_resp``, with the response kind
and status of each slot.

The SRAM models are written by the project, because the models in the PDK are
empty or have other ports. A disabled or writing SRAM holds its read data. No
SRAM is read and written at one address in the same cycle.

Bank choice
~~~~~~~~~~~

The write-data and completion stores are built from single-port macros, and
each must take one write and one read in every cycle. Each gives every slot
two rows in different banks. Slot s owns row s/2 (rounded down) of banks
2(s mod 2) and 2(s mod 2)+1. The four banks of 64 rows hold 256 rows, which is
exactly two for each of the 128 slots.

A store is read at most once per cycle. The writer takes the lower bank of its
pair, 2(s mod 2), unless the read of that cycle is on that bank, and then takes
the upper one. One bit per slot and store (128 flip-flops each) records the
bank, and the reader takes its bank from that bit. The choice is
made in the cycle of the SRAM write and compares with the read address of that
cycle, which comes from a register (the pick register for the write-data store
and the drain's first stage for the completion store). This keeps the choice
off the select loop. A write never waits for a read, and no request waits for
a bank.

Macro sizes
~~~~~~~~~~~

The sizes are those of the PDK's LEF views.

======================  =====  ==============  ==========  ===========
macro                   count  size (um)       area (um2)  total (um2)
======================  =====  ==============  ==========  ===========
``fakeram7_64x256``     8      33.25 x 46.80   1,556.1     12,448.8
``fakeregfile_128x64``  2      8.36 x 33.60    280.9       561.8
total                   10                                 13,010.6
======================  =====  ==============  ==========  ===========

Window sizing
-------------

The window depth W sets most of the area and the number of requests in flight,
not the issue rate. It may lie between 32 and 64. The completion matrix holds
W(W-1) bits and the age matrix W(W-1)/2, 1.5 W(W-1) flip-flops in all, which
is 4,959 at W = 58. The plan also had an issue matrix of W(W-1) bits, 2.5
W(W-1) or 5,640 flip-flops in all at the planned W = 48, which finding R12
removed. The table gives the planned budget and the flip-flops that the RTL
holds, counted from its widths.

======================================  ===========  ===========  ===========  ===============
part                                    flip-flops,  flip-flops,  flip-flops,  cells, planned
                                        planned      RTL, W = 48  RTL, W = 58  (W = 48)
======================================  ===========  ===========  ===========  ===============
window matrices, entries, issued lists  7,100        6,045        8,070        30,000
ingress, classifier, allocation         900          1,008        1,008        3,000
response lists, slot tags, drain        3,500        4,042        4,042        8,500
issue and AXI output                    900          1,688        1,688        2,000
retire and response output              900          675          675          2,500
always-on region                        500          408          408          2,500
clock gate, idle detection, spare                    4            4            1,500
total                                   13,800       13,870       15,895       50,000
======================================  ===========  ===========  ===========  ===============

Against the plan, the RTL saves the issue matrix and spends more on the
payload of the three-entry skid queues (1,242) and on the per-slot response
state (3,200). The region map (finding R18) adds 260 configuration registers
and 11 other flip-flops to the always-on region, and four bits to each window
entry and to stage 1. The supply-fault handling takes nine flip-flops of the
always-on region (the fault bit, the fault request, the data-phase select of a
``STATUS`` write and three two-stage synchronizers).

W is set after the first synthesis to the value in range whose cell count is
nearest 50,000. The sizing run in ``runs/`` found 41,934 standard cells at
W = 48, after the issue matrix had gone, and W = 58 nearest, at 50,572 cells.
W = 58 is the default of the RTL and of *Luffa-OMB interface*, and the choice
is checked again at RTL freeze. Synthesis of the RTL at W = 58 gives 53,392
cells, of which 15,895 are flip-flops and 697 clock gates. Before the region
map and the power-on reset it gave 50,238 cells. A smaller W may now be
nearest 50,000, which the check at RTL freeze decides. The floorplan and layout figures below
are from the netlist before the region map.

An entry is held from allocation until its R or B, so the window limits the
requests in flight. At full rate each request credit goes round a loop of
L + 11 cycles, where L is the fabric's latency from AR handshake to R
handshake in cycles, and the W credits of the entry pool keep one request per
cycle in flight while L + 11 is at most W.

=====  ====================================================================
edges  step of one credit
=====  ====================================================================
2      credit register to capture, at best
6      capture to the AR handshake
L      AR handshake to R handshake
3      R handshake to the credit register (entry freed, pool, register)
=====  ====================================================================

Full rate therefore holds while L is at most W - 11 cycles, which is 47 cycles
(55.3 ns) at W = 58.

A response credit goes round a loop of D + 4 cycles, where D runs from the
edge at which the mesh stop takes a response to the edge at which the bridge
samples its credit. The response link therefore keeps full rate while D is at
most ``RSP_CREDITS`` - 4.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

===========  ==================================  ==============================================
clock        period                              registers
===========  ==================================  ==============================================
``clk``      1.176 ns (850 MHz), 10 ns in        switched region, AHB slave and configuration
             ``shift``                           registers, power sequencer
``clk_aon``  10 ns (100 MHz)                     power handshake controller
===========  ==================================  ==============================================

The two clocks are asynchronous. In the switched region ``clk`` passes a root
clock gate (see `Idle detection and clock gating`_). The receive register,
``omb_idle`` and the response credit counter stay on the ungated branch.

Resets
~~~~~~

``rst_n`` and ``aon_rst_n`` are synchronous to their own clocks. ``rst_n``
acts directly as the synchronous reset of the ``clk`` domain, with no internal
synchronizer, so that the AHB slave serves a transfer in the first cycle after
it rises. The ``clk_aon`` domain is reset by the power-on reset, ``aon_rst_n``
ORed with ``rst_n`` through a two-flip-flop synchronizer on ``clk_aon``, so
that it is reset only while both are low. The one exception is the fault
request, which the synchronized ``rst_n`` resets alone, so that a ``rst_n``
that clears the fault bit also drops a report of a fault that the bit has not
yet taken (see `Supply faults`_). No ASAP7 scan flip-flop has an
asynchronous reset. Only control state is reset (valid bits, counters,
pointers, list flags and state machines). Datapath registers, tables and SRAM
contents are read only under a valid bit that is reset. Synchronizers have no
reset, so that they track their input through a reset.

The switched region is reset by ``core_rst_n``, a register in the sequencer
loaded with ``rst_n`` ANDed with the inverse of the hold register. The
register lets the port reset reach the wide reset tree of the core from a
flip-flop. The port view of each reset is
given in *Luffa-OMB interface, Resets*. Internally each works as follows.

=======================  ====================================================
reset                    internal effect
=======================  ====================================================
power-on reset           The configuration registers and the sequencer are
                         reset by ``rst_n`` as below. Two ``clk_aon`` edges
                         later the synchronized ``rst_n`` is low, and with
                         ``aon_rst_n`` low the power controller enters INIT.
                         INIT requests drain, isolation and hold with
                         ``pwr_ack`` at 0, and waits until the sequencer
                         reports isolation and hold, which ``rst_n`` has
                         already set. With ``pwr_good`` low or ``pwr_req``
                         high it then enters OFF and raises ``pwr_ack``.
                         Otherwise it enters RELEASE, and the core comes up as
                         after any power-up, 16 cycles after ``rst_n`` rises.
``rst_n`` alone          The configuration registers and the fault bit take
                         their reset values. The sequencer sets its hold and
                         isolation registers and clears ``core_rst_n`` at the
                         first edge with ``rst_n`` low, so the outputs of the
                         switched region are clamped from that edge and its
                         registers are reset at the next. After ``rst_n``
                         rises the release count keeps the hold register set
                         for 16 more cycles, and ``core_rst_n`` rises and
                         isolation drops together one cycle after it, unless
                         the power controller requests hold. The power
                         controller keeps its state. If a fault holds it in
                         OFF, it sees a good supply once the cleared fault
                         bit has crossed to ``clk_aon``, and then powers the
                         core up when ``pwr_good`` is high and ``pwr_req``
                         low.
``aon_rst_n`` alone      No register changes. The power-on reset stays high
                         while the synchronized ``rst_n`` is high.
=======================  ====================================================

The power-on requirement of *Luffa-OMB interface, Resets*, both resets low
together for 4 ``clk_aon`` cycles, gives two cycles for the synchronizer, one
in which the controller takes INIT and one of margin for the phase of
``rst_n`` against ``clk_aon``. The hold and isolation registers are set by
``rst_n`` at the first ``clk`` edge, so they have crossed their own
synchronizers by the time INIT looks at them.

No port accepts a transfer while the logic behind it is in reset. In reset the
core returns no request credit and its outputs, ``axi_rready`` and
``axi_bready`` included, are clamped to 0. The AHB slave keeps
``ahb_hreadyout`` high in reset.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing is a single-bit level from a register through a two-flip-flop
synchronizer (``omb_sync``).

======================================  =========  =========  ====================================
signals                                 from       to         use
======================================  =========  =========  ====================================
``pwr_req``, ``pwr_good``               ports      clk_aon    power controller
``pwr_good``                            port       clk        isolation at a supply fault
``rst_n``                               port       clk_aon    power-on reset, fault request
drain, isolate and hold requests        clk_aon    clk        sequencer, core drain, fault clear
fault request                           clk_aon    clk        fault bit
``pwr_ack``                             clk_aon    clk        ``STATUS.PWR_ACK``, fault clear
isolation, hold and drained registers   clk        clk_aon    power controller
fault bit                               clk        clk_aon    power controller, fault request
======================================  =========  =========  ====================================

The drained flag is the core's drained signal ANDed with the synchronized
drain request and registered in the sequencer, because the core reports
drained whenever it is empty. A path from one clock into a first stage is held
to one ``clk`` period (1,176 ps), so that the first stage stays near its
source, and has no hold check.

Modes
~~~~~

==========  ===================================  ========================================
mode        use                                  constraints
==========  ===================================  ========================================
``func``    both supplies on                     ``clk`` 1.176 ns, ``clk_aon`` 10 ns,
                                                 ``scan_en`` and ``scan_mode`` at 0
``sw_off``  VDD_SW off, isolation raised         as ``func``, and the isolation enable
                                                 at 1 by case analysis
``shift``   scan shift                           both clocks at 10 ns, ``scan_en`` and
                                                 ``scan_mode`` at 1, so the isolation
                                                 enable is 0
==========  ===================================  ========================================

Layout uses the functional constraints with ``scan_en`` left free, so that the
scan enable net is buffered and timed to every scan flip-flop and clock gate.
Its paths into the ``clk_aon`` chain are false paths there, because they
would compare edges of unrelated clocks. Mode ``shift`` times them.

Timing budgets
--------------

Ports are registered directly behind their pins. An input path holds a wire,
an input buffer and a register, and an output path a register, a clamp and a
wire. The exceptions are these:

- ``mesh_req_valid`` drives the load enable of the receive register.
- The AXI ready inputs drive the load enables, queue pointers and occupancy
  sum of their channel.
- ``rst_n`` reaches the reset of every always-on control register on ``clk``,
  the ``core_rst_n`` register and the first stage of its synchronizer on
  ``clk_aon`` through a buffer tree.
- The AHB address-phase inputs pass the address decode, and
  ``mesh_rsp_credit`` the adder of the response credit counter.

The internal budget of a port path is the period less the port delay and the
25 ps setup uncertainty. Port delays count from the mean clock arrival at the
registers.

==================================  ==========  ==========  ===============
interface                           clock       port delay  internal budget
==================================  ==========  ==========  ===============
mesh links (west)                   clk         470 ps      681 ps
AXI4 (east)                         clk         590 ps      561 ps
AHB-Lite, ``rst_n``, scan (south)   clk         530 ps      621 ps
``pwr_*``, ``aon_rst_n`` (south)    clk_aon     530 ps      9,445 ps
==================================  ==========  ==========  ===============

The AXI ready paths are estimated at about 335 ps of their 561 ps, because
their pins sit beside the channels that they enable.

The SRAMs have a typical view only, so their arcs carry a 10% derate on top of
the 5% OCV of the cells and wires, and every figure that rests on them is an
estimate. The period less the setup uncertainty leaves 1,151 ps.

==================================  =======  ===========  ============================
SRAM arc (both macros)              Liberty  with derate  left of the 1,151 ps
==================================  =======  ===========  ============================
clock to read data                  218 ps   240 ps       911 ps to the next register
setup of address, data, enables     50 ps    55 ps        1,096 ps from the launching
                                                          clock
==================================  =======  ===========  ============================

The read paths end in the AXI output registers (write data, header) and the
response link register (completion data) after a 4-to-1 bank multiplexer. The
write path with the most logic runs from the pick register through the
bank-select table, the bank choice and the address multiplexer to the SRAM.

Power
-----

Domains
~~~~~~~

=========  ==========  =======================================================
domain     supply      contents
=========  ==========  =======================================================
PD_AON     VDD_AON     ``omb_aon`` (configuration registers, power controller,
                       sequencer, fault bit, synchronizers and isolation
                       clamps)
PD_SW      VDD_SW      ``omb_core`` and the ten SRAMs
=========  ==========  =======================================================

Isolation
~~~~~~~~~

Every signal from PD_SW to a block output or into PD_AON passes a clamp in
PD_AON, an AND gate with an idle value of 0. The RTL clamps 717 block outputs
(the request credit, the response link, the AW, W and AR channels and the two
ready outputs) and 11 status signals (idle, drained, entry count and the two
error flags), and the scan stitch adds one clamp for each of the eight
switched scan outputs. Signals from PD_AON into PD_SW (core reset, drain,
``GATE_EN``, ``RSP_CREDITS`` and the region registers) have no clamp.

The clamp enable is the sequencer's isolation register ANDed with the inverse
of ``scan_mode`` in one more clamp gate. Isolation is therefore held low
during scan test and never cuts a scan chain (finding R9).

Power controller and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port view of the handshake is given in *Luffa-OMB interface, Power
sequence*. The power controller (``omb_pwr_ctrl``) runs on ``clk_aon`` and
follows ``pwr_req`` and the supply. The sequencer (``omb_pwr_seq``) runs on
``clk`` and owns the isolation register, the hold register and the release
count. The controller sends its drain, isolate and hold requests to the
sequencer, and reads back the isolation and hold registers and the drained
flag.

The controller counts the supply as good while the synchronized ``pwr_good``
is high, the synchronized fault bit is clear and its own fault request is
clear. A recorded fault therefore keeps the controller in OFF just as a low
``pwr_good`` does (see `Supply faults`_).

=========  ===================================  ==============================================
state      requests and ``pwr_ack`` set         next state
=========  ===================================  ==============================================
INIT       drain, isolate, hold                 when isolation and hold are seen: OFF if
                                                the supply is bad or ``pwr_req`` high,
                                                else RELEASE
RUN        none                                 DRAIN when ``pwr_req`` is high
DRAIN      drain                                ISOLATE when drained is seen, RUN when
                                                ``pwr_req`` drops first
ISOLATE    drain, isolate                       HOLD when isolation is seen
HOLD       drain, isolate, hold                 OFF when isolation and hold are seen
OFF        drain, isolate, hold, ``pwr_ack``    RELEASE when ``pwr_req`` is low and the
                                                supply good
RELEASE    drain, and ``pwr_ack`` if entered    RUN when isolation and hold are seen released
           from OFF
=========  ===================================  ==============================================

INIT is the reset state, taken only at a power-on reset. It leaves through
RELEASE with ``pwr_ack`` at 0, so that a power-on with ``pwr_good`` high and
``pwr_req`` low brings the core up without a pulse on ``pwr_ack``. OFF raises
``pwr_ack``, and RELEASE clears it on the way to RUN.

A bad supply in RUN, DRAIN, ISOLATE or RELEASE is a supply fault. The
controller then enters HOLD at once and requests drain, isolation and hold
together, without waiting for the drain. HOLD acknowledges only once the
sequencer has confirmed isolation and hold, because a fault can enter HOLD
before the sequencer has acted. In INIT the same wait is part of the state, and
a bad supply sends it to OFF.

The sequencer sets its hold and isolation registers while ``rst_n`` is low,
while the controller requests them, and from a supply fault until the fault
bit is cleared. Once the hold request drops, a four-bit count keeps the hold
register set for 16 more cycles. Isolation drops only after the hold register,
at the edge at which ``core_rst_n`` rises, so that no clamp opens on a core
that is still held. While the drain is requested the
core returns no request credit, and it reports drained when no flit is on the
link or in the receive register, every unit is empty and every response
credit has returned.

Supply faults
~~~~~~~~~~~~~

A supply fault is a low level of ``pwr_good`` while the switched region may be
powered and unclamped. The always-on region handles it with the two registers
below and three synchronizers. Through the controller alone the clamps would
close only after ``pwr_good`` had crossed to ``clk_aon``, the controller had
acted and its request had crossed back, up to 8 ``clk_aon`` cycles.

=================  ===========  ===================================  ================================
register           clock        set by                               cleared by
=================  ===========  ===================================  ================================
fault bit          ``clk``      ``pwr_good`` low at its ``clk``      a clear write while the
(``fault``,                     synchronizer while the               controller holds the block
``STATUS.FAULT``)               synchronized hold request is low,    off, or ``rst_n``
                                or the synchronized fault request
fault request      ``clk_aon``  the synchronized ``pwr_good`` low    the synchronized fault bit, or
(``fault_req``)                 while the controller is up (RUN,     the synchronized ``rst_n``
                                DRAIN, ISOLATE or RELEASE, exactly
                                while its hold request is low)
=================  ===========  ===================================  ================================

The ``clk`` side acts first. ``pwr_good`` has a two-flip-flop synchronizer of
its own on ``clk`` (``u_sync_good``). While the controller's synchronized hold
request is low, a low output of it sets the fault bit, the isolation register
and the hold register at the same edge, without waiting for the controller. The clamps therefore
close on a ``clk`` edge, so that each receiver sees a whole transfer or none
(finding R21), at most three ``clk`` cycles after ``pwr_good`` falls plus the
delay of the clamp tree. While the fault bit is set, the sequencer keeps
isolation and hold set whatever the controller requests.

Both sides record every fault that either sees (finding R24). A low
``pwr_good`` that the ``clk_aon`` synchronizer samples while the controller is
up sends the controller to HOLD and also sets the fault request, which crosses
to ``clk`` and sets the fault bit. The fault bit crosses back to ``clk_aon``, where it drops the request and makes the supply
count as bad. A pulse that either synchronizer samples, or both, thus leads to
the whole fault sequence: the clamps close, the switched region is held in
reset, the controller passes HOLD to OFF and raises ``pwr_ack``, and the fault
bit is set. A pulse that neither samples has no effect. From OFF the power-up
steps do not begin while the bit is set, so no R, B or W of the old session
can meet a new request (findings R19 and R20).

A write to ``STATUS`` with bit 5 set clears the fault bit only while the
controller holds the block off, that is while its synchronized ``pwr_ack``,
isolate request and hold request are all high. At any other time the write
has no effect, because it could overtake a fault that has not yet reached the
controller, such as one in RELEASE with ``pwr_ack`` still high, and the block
would resume after a brief close (finding R25). A fault in the same cycle as
the clear wins. Once the cleared bit has crossed to ``clk_aon``, the
controller leaves OFF by the normal power-up when ``pwr_good`` is high and
``pwr_req`` low.

While the hold request is high (in INIT, HOLD and OFF), a low ``pwr_good`` is
no fault on either side, because isolation is closed and the core held. Both
sides count a fault in RELEASE, the release count of the core reset included,
so that the core never leaves reset after the supply has failed (finding
R26).

The package controller must drop ``pwr_good`` at least 5 ns before VDD_SW
leaves its working range, so that every clamp has closed while the outputs of
the switched region are still valid. Both clocks must run whenever VDD_SW is
on. The warning time is derived from the path from the fall of ``pwr_good`` to
the block output that the clamps reach last, at SS with the 5% late derate.

==================================================  ========  ===============================
part of the path                                    ps        source
==================================================  ========  ===============================
``pwr_good`` falls to the ``clk`` edge that sets    3,528     three cycles of 1,176 ps
the isolation register, counted at the clock port
clock port through the tree, the isolation          783.5     routed layout,
register, the ``iso_en`` tree, the clamp and the              ``make warning-time``
output buffer to the last output
(``mesh_rsp_data[174]``)
total                                               4,312
warning time                                        5,000
==================================================  ========  ===============================

The three cycles are counted at edges of the clock port. The first stage of
the synchronizer sees each edge at least 300 ps later through the clock tree.
That is more than the input path of ``pwr_good`` and the setup time of the
first stage, which came to 46 ps and 45 ps at the ``clk_aon`` synchronizer on
the layout of release 1.0 and were not measured on this layout. The count therefore bounds the time to the edge from above.

``make warning-time`` times the routed layout with parasitics extracted by the
platform's rules, in mode ``func`` at SS with the 5% late derate. It starts at
the clock pin of ``u_aon/u_seq.iso_q``, follows the isolation enable to the
705 outputs that it reaches, and reports the total arrival at each, counted
from the edge at the clock port. The last output, ``mesh_rsp_data[174]``, is
reached 783.5 ps after the edge. The last AXI output (``axi_wdata[191]``) is
reached at 761.2 ps, ``scan_out[3]`` at 735.9 ps, and the status clamps that
always-on registers read (``u_aon/u_clamp_status.g_bit[0].u_and``) at 566.6
ps. The total of 4.31 ns is rounded up to 5 ns, which leaves 0.69 ns of
margin.

Idle detection and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock of the switched region is gated at its root by ``omb_clock_gate`` in
``omb_core``, whose test enable is ``scan_en``. Leaf gates alone cannot meet
the idle power limit, because the matrix registers load in every cycle and
take no leaf gate. ``omb_idle`` opens the gate while ``core_rst_n`` is low,
while ``GATE_EN`` is 0, while the receive register holds a flit, while a
request credit is due, and for two cycles after the last cycle with work. Work
is any unit being busy (a stage valid, a window entry or response list in use,
a slot held, a transfer in a channel) or a request credit due. The enable uses
work through a register, one cycle late, and holds one cycle more, so that the
gate closes only after the last edge that could have started work.

A request credit becomes due when the drain request from the always-on region
falls, and that can happen while the clock is stopped. The due credit
therefore opens the gate directly, in the same cycle, because through the work
register the credit pools and ``mesh_req_credit`` would miss that edge and the
credit would leave one cycle late. The other inputs from the always-on region
(``GATE_EN``, the region registers and ``RSP_CREDITS``) either open the gate
directly or act only on work that already holds it open. Returned response
credits are counted on the ungated clock.

A flit that arrives while the clock is stopped is captured on the ungated
branch and opens the gate for the next edge, so it takes the same pipeline as
in any other cycle. ``STATUS.IDLE`` is the registered absence of a flit and of
work. Below the root gate, synthesis inserts leaf clock gates
(``ICGx2_ASAP7_75t_R``) on register banks of 4 to 32 bits that share an
enable, which also removes the feedback multiplexer of each register in the
bank.

UPF
~~~

The power intent is written in IEEE 1801-2015 UPF in three layers, which
``upf/luffa_omb.upf`` loads in order. The constraint layer defines PD_AON (the
top with ``u_aon``) and PD_SW (``u_core`` with the ten SRAMs), the isolation
requirement on every PD_SW output with a clamp value of 0, and the power states
of the supplies, the domains and the block (ON and SW_OFF). PD_SW has no power
switch on the die, because the package removes VDD_SW. The configuration layer
binds the strategy to the 728 clamps of the RTL (``u_aon/u_clamp_*``, AND2
cells) and to the eight clamps that the scan stitch adds for the switched scan
chains (``scan_out_clamp_0`` to ``7``, the same AND2), all on
``u_aon/u_seq/iso_en``, active high, and requires that enable in SW_OFF. It also states that no signal is level shifted, because both supplies
have the same voltage, and that nothing is retained. The implementation layer
adds the supply ports and nets VDD_AON, VDD_SW and VSS and binds each domain's
primary supply set to them. An integrator refines the intent by loading
further files after these, for example chip supply nets connected to the
block's ports, voltages per operating point or added power states, using
``-update`` and never editing the block's files.

The files name the RTL's hierarchy. Synthesis flattens the children of
``omb_aon``, so in the netlist the isolation enable is the output pin of
``u_aon/u_seq.u_iso_gate.g_bit[0].u_and`` and the clamps are
``u_aon/u_clamp_*.g_bit[N].u_and``, and the placed netlist is written flat.
``make views`` also writes a hierarchical hand-off netlist to which the UPF
binds unchanged. Every cell on VDD_SW goes into ``omb_core u_core``, whose
ports take the RTL's names and widths, and the always-on cells named for
``u_aon`` go into ``omb_aon u_aon`` with ``u_seq`` (output ``iso_en``) and the
seven clamp instances, each AND cell as ``g_bit[N].u_and``. Always-on tree,
repair and hold buffers that the layout added at the top stay there, in PD_AON,
and so do the scan-out clamps. The u_core port that carries switched chain N to
its clamp is named ``scan_out[N]``. The netlist is proven equal to the flat
one, and ``make check-upf`` resolves every element, isolation signal and clamp
that the UPF names in it and checks each clamp's source. It fails on an output
of PD_SW that no named clamp takes, and on a cell of the interface cell's kind
outside PD_SW that takes a switched output without being named. OpenROAD reads only a subset of 1801 (domains, isolation
requirements and level-shifter exceptions), so the layout flow does not read
these files, and no full 1801 checker was run on them.

Floorplan
---------

Outline
~~~~~~~

The outline was sized once, at the RTL freeze (commit a0d10af), and is fixed
in the floorplan script as the core's width and height, so that a later
netlist cannot move the die. The core area was then the standard-cell area
plus the macro area, divided by the starting utilization of 53%. The core is
1.5 times as tall (south to north) as it is wide (west to east). Both sides
are snapped to 2.16 um, a whole number of sites (0.054 um), rows (0.270 um)
and M4 tracks, and the die adds 2.16 um on each side.

==============================  ======================================
quantity                        value
==============================  ======================================
standard cells                  53,624
standard-cell area              8,418 um2
macro area                      13,011 um2
core area needed at 53%         (8,418 + 13,011) / 0.53 = 40,432 um2
core width                      sqrt(40,432 / 1.5) = 164.2, so 164.16 um
core height                     1.5 x 164.16 = 246.2, so 246.24 um
core (west-east x south-north)  164.16 x 246.24 um = 40,423 um2
die (west-east x south-north)   168.48 x 250.56 um
die area                        42,214 um2 (limit 42,215 um2)
utilization at the floorplan    53.0%
==============================  ======================================

The floorplan step still reports the netlist's cell area against the fixed
core, so a change of the netlist shows as a change of utilization.

::

                            north
     +----------------------------------------------------+
     |    +--+             +---------+ +---------+        |
     |    |HS|             |  WDB 0  | |  CPL 0  |  AXI R,|
     |    |  |             |         | |         |  B in  |
     |    +--+             +---------+ +---------+        |
     |    +--+  ingress    +---------+ +---------+        |
     |    |HS|             |  WDB 1  | |  CPL 1  |        |
     |    |  |             |         | |         | retire |
     |    +--+             +---------+ +---------+        |
     | mesh_req   window   +---------+ +---------+        |
     | in         matrices |  WDB 2  | |  CPL 2  |        |
     |                     |         | |         |  issue |
     |            response +---------+ +---------+        |
     |            lists    +---------+ +---------+       :|
     |                     |  WDB 3  | |  CPL 3  |       :|
     |:                    |         | |         |       :|
     |:                    +---------+ +---------+       :|
     |: mesh_rsp,                        AXI AW, W, AR   :|
     |: request credit                   and ready out   :|
     +----------------------------------------------------+
     | always-on south strip: AHB, power control          |
     +----------------------------------------------------+
                            south

HS is a header macro, WDB a write-data bank and CPL a completion bank. The
colons mark the narrow always-on strips beside the switched outputs.

Macros
~~~~~~

The eight ``fakeram7_64x256`` macros stand in two columns of four hanging from
the north edge, 4.32 um apart. The columns are 200.2 um tall and reach down to
about 40 um from the south edge of the die. The pins of these macros lie on one
vertical edge. The write-data column (R0)
faces west toward ingress, and the completion column (MY) faces east toward
the AXI receive logic, with a strip of 20 um between it and the east edge of
the core for the AXI interface. The two 256-bit read
buses (write data to W, completion data to the response link) cross the
columns on M5 to M7, which the macros leave free. The two header macros (R0)
hang from the north edge one fifth of the way from the west edge to the
write-data column, between ingress and the window.

Rows stop 2.16 um from each macro, and tap cells are placed every 25 um.
During global placement a strip of 6 um on the pin edge of each macro is held
to 50% density, to leave room for the hold buffers that the SRAM inputs need.

Pins and the always-on region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================================  ======  =========
ports                                                                  edge    part
=====================================================================  ======  =========
``mesh_req_*`` inputs                                                  west    north
``mesh_req_credit``, ``mesh_rsp_*``                                    west    south end
``axi_r*`` and ``axi_b*`` inputs                                       east    north
``axi_aw*``, ``axi_w*``, ``axi_ar*``, ``axi_rready``, ``axi_bready``   east    south end
AHB-Lite, power handshake, clocks, resets, scan                        south
=====================================================================  ======  =========

Every switched output, and every input that controls one of its output
channels, sits at the south end of its edge, packed at 0.192 um from 1.08 um
above the core. Pins on the west and east edges use M4 and M6, and pins on the
south edge M5 and M7.

The always-on region has three parts, each an exclusive region of its own:

- a south strip of 37 rows (9.99 um) across the core, which holds the AHB
  slave, the power controller and sequencer, the synchronizers and the status
  clamps,
- a west strip, 2.16 um (40 sites) wide, which runs 46 um up the west edge
  beside the response link and request credit pins and holds their clamps,
- an east strip of the same width, which runs 79 um up the east edge beside
  the AW, W, AR and ready pins and holds their clamps.

After the clock tree the three strips hold 2,431, 897 and 1,475 cells.

One empty row separates the south strip from the switched rows, and each side
strip ends one row and 20 sites short of them, so no rail is shared. A clamp
goes to the strip of the edge whose port it drives, and every other cell
outside ``omb_core`` goes to the south strip. An always-on net thus never
crosses switched rows, where repair would buffer it on VDD_SW.

Every port but the two clock inputs, whose trees start with a buffer at the
pin, gets a buffer at its pin before repair. Output buffers behind clamps, and
input buffers with always-on loads, go on VDD_AON in the strip of their pin.
Input buffers with only switched loads go on VDD_SW in the nearest switched
rows. The port nets are kept from repair, which may still resize the buffers.

Before repair, an always-on net whose loads lie in more than one
strip, such as the isolation enable, gets a buffer of its own in each strip
but the driver's. An always-on net that also feeds switched cells, such as
``scan_en`` or a configuration register read by the core, hands the switched
loads to a VDD_SW buffer of its own. A later repair then never finds
always-on and switched loads on one net, and cannot hang an always-on load
below a switched buffer. A cell that repair adds goes on VDD_AON when it
drives an always-on cell or an output port and nothing switched feeds it, and
on VDD_SW otherwise.

Power grid
~~~~~~~~~~

Signals use M2 to M7, and M8 and M9 carry power only.

=======  ==========  ==============  ==============
layer    direction   switched grid   south strip
=======  ==========  ==============  ==============
M1, M2   horizontal  rails on rows   rails on rows
M5       vertical    0.12 / 5.4      0.12 / 5.4
M6       horizontal  0.288 / 5.4     0.288 / 2.7
M7       vertical    0.544 / 10.8    0.544 / 10.8
M8       horizontal  1.6 / 5.2       1.6 / 8
M9       vertical    9 x 2.0 / 50    9 x 2.0 / 50
=======  ==========  ==============  ==============

Figures are width and pitch in um, and each pitch holds one strap of every
net of the grid. On M9 each bump has a column of nine straps, described below.
The west and east strips have their own rails, M6 straps at 5.4 um and one M5
and one M7 strap each, which run on into the south strip's grid. Their VSS
straps also meet the switched grid's M8 above them. The SRAMs connect to the
switched grid from M4 through M5 and M6. The VSS columns on M9 run through the
south strip, which joins the two grounds.

Every bump stands on one grid of 50 um pitch, the package's bump pitch, whatever
its net. The grid has four columns centred on the die and five rows, the lowest
on the south strip. In the lowest row the first and third columns take VDD_AON
and the others VSS. Above it VDD_SW and VSS alternate along each row and each
column, so that every point of the switched rows has a bump of each rail within
one pitch. This gives 2 VDD_AON, 8 VDD_SW and 10 VSS bumps.

=====  =========  =========  =========  =========
row    column 0   column 1   column 2   column 3
=====  =========  =========  =========  =========
4      VSS        VDD_SW     VSS        VDD_SW
3      VDD_SW     VSS        VDD_SW     VSS
2      VSS        VDD_SW     VSS        VDD_SW
1      VDD_SW     VSS        VDD_SW     VSS
0      VDD_AON    VSS        VDD_AON    VSS
=====  =========  =========  =========  =========

Bumps are 16 um wide. The deck allows M9 at most 2 um wide, so each bump lands
on five M9 straps 2 um wide with 1.5 um slots, joined by bars along its top and
bottom edges. M9 has 0.4 ohm a square, so the column under a bump is nine
straps wide at the same 3.5 um pitch, two more on each side than the landing,
and the bars run across all nine. These straps are the bump's pin shapes. A
column runs halfway to the next bump above and below, stops 0.5 um short of
halfway where that bump is of the other rail, and reaches the core edge beyond the
outer rows. The VDD_AON straps stay within their landings, and the column above
a VDD_AON bump starts 1 um above its landing. Straps beyond the core edge, where
no M8 runs, are drawn only within the landings.

The static IR drop limit is 3% of each supply at 1.25 times the power of the
sustained workload. Static drop is proportional to current, so the limit is
2.4% at the power that sign-off measures. Each SRAM counts as 2.5 mW, 25 mW for
the ten.

Run F8 measured 2.25% on VDD_SW, 1.42% on VSS and 0.52% on VDD_AON at the
power that sign-off measures (68.73 mW). The largest drops on VDD_SW and VSS
are at the header register file ``u_core/u_hdr_hi``. Sign-off charges each
header register file with about 7 mW, its Liberty power and the 2.5 mW on top,
and each is fed through twelve vias from M5 to M6. The
largest drop on VDD_AON is at the top of the west strip.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built after detailed placement with wire values of M5 and
LVT buffers BUFx8 and BUFx12f, with a skew bound of 40 ps. The smaller
buffers are left out, because on the long branches across the SRAM columns
they gave slow edges and late arrivals (run R2). Its root
branch to the always-on registers (the AHB registers, the sequencer and the
``clk`` synchronizers) is built from buffers inside the always-on strips, and
the core's root clock gate drives the switched tree. The SRAM clock pins are
taken off the tree before it is built and hung afterwards on buffers of their
own beside the register leaves, one level higher where the SRAM would
otherwise be clocked more than 15 ps after the registers' mean. The
``clk_aon`` tree lies in the south strip.

The tree builder balances on placement estimates, which differ from the
extracted routes by up to 25 ps on some branches. A trim stage therefore
routes the placed tree on trial, extracts it, and sizes up to BUFx12f each
BUFx8 of the ``clk`` tree whose registers arrive on average more than 18 ps
after the mean of all registers at SS; the trial routes are then dropped.
On the routed layout it sized up 26 buffers, and the spread on its trial routes
went from 66.3 to 49.2 ps.

=============  =========================  ===================  ==========
clock          sinks                      insertion at SS      skew at SS
=============  =========================  ===================  ==========
``clk``        15,873 registers           324.6 to 372.6 ps    48.0 ps
``clk``        12 SRAM clock pins         306.5 to 359.7 ps    53.2 ps
``clk_aon``    22 registers               78.3 to 78.7 ps      0.4 ps
=============  =========================  ===================  ==========

The figures are from ``make clock-report`` on the routed layout in run F8,
extracted and without derates. The ``clk`` tree has 1,288 cells (55 always-on
and 1,233 switched) and the ``clk_aon`` tree 5. At FF the skew of ``clk`` is
35.0 ps over the registers and 27.6 ps over the SRAM pins. After the tree the
constraints are read again with propagated clocks, so that the port budgets
count from the mean arrival, and timing is repaired at the SS and FF corners.
Signals are routed on M2 to M7, with global-route capacity held back by 0.3 on
M2, 0.25 on M3 and 0.2 on M4 to M7.

The routed tree must meet the limits below, which ``make clock-report`` checks
with parasitics extracted from the routes by the platform's RC rules and
without the OCV derates. Insertion delay is the late arrival of the rising
edge at a clock pin, counted from the clock port, and skew is the spread of
insertion delay over the registers of one clock.

=======  ======  ===============
corner   skew    insertion delay
=======  ======  ===============
SS       60 ps   450 ps
FF       40 ps   300 ps
=======  ======  ===============

The skew limit is about 5% of the period. Port budgets count from the mean
arrival, so the clock of a port register differs from that reference by at
most the skew. The derates cost a path up to 10% of the insertion delay on the
branches that its launch and capture clocks do not share, so at 450 ps skew
and derates together take at most 105 ps, about 9% of the period. The FF
limits are the SS limits scaled by the ratio of FF to SS cell delay in the
libraries, about 0.6, and rounded up for wire delay, which does not change
with the corner. The skew limit holds for the registers of each clock and for
the always-on registers of ``clk`` alone, and the insertion limit for every
register and SRAM clock pin. An SRAM clock pin must also lie within the skew
limit of its clock's register mean, on a buffer fed from a branch that also
clocks registers. Every cell between ``clk`` and an always-on register and
every cell of the ``clk_aon`` tree must stand in an always-on strip on
VDD_AON, and the root clock gate in the switched rows on VDD_SW.

Test
----

Every flip-flop is on a scan chain, and no chain crosses a supply or a clock.

=====  ==================================  ===========  ===================
chain  registers                           clock        flip-flops
=====  ==================================  ===========  ===================
0-7    switched region                     ``clk``      1,935 or 1,936
8      always-on region                    ``clk``      386
9      always-on region                    ``clk_aon``  22
=====  ==================================  ===========  ===================

Scan flip-flops are swapped in after the floorplan and power grid, each
``DFFHQN`` for the ``SDFH`` cell of the same drive and threshold voltage. The
chains are stitched by location after global placement. The switched
flip-flops are split into eight columns of equal count from west to east,
given to the scan ports in the order of their pins along the south edge. Each chain runs up the west half of
its column and back down the east half, so both ends lie near the south edge.
The scan cells have only an inverted output, so every link of a chain inverts.

A synchronizer's two stages are stitched as one element, the first stage
directly before its second. The first stage thus feeds only the second stage,
and no chain ends on a first stage. The root clock gate takes ``scan_en`` on
its test enable. The switched chains leave through a clamp beside their pin
that shares the isolation enable, and the always-on chains through a buffer. In
the RTL the scan outputs are driven low.

Cells, corners and measurements
-------------------------------

Synthesis maps to the RVT, LVT and SLVT libraries together, with SLVT at most
32% of the standard cells. It does not use the fractional drive strengths,
latches, negative-edge flip-flops or flip-flops with asynchronous set or reset.
Scan flip-flops come in at the scan swap.

=======  ======  ======  ==============
corner   supply  temp.   checks
=======  ======  ======  ==============
SS       0.63 V  100 C   setup and hold
FF       0.77 V  0 C     hold
=======  ======  ======  ==============

Setup uncertainty is 25 ps and hold uncertainty 8 ps. Cells and wires carry a
5% OCV derate (0.95 early, 1.05 late), and the SRAMs 10% (0.90 and 1.10).

The sign-off command measures timing, power, IR drop and the layout. The
project measures the other targets with its own scripts.

===============  ===================================================  ==========================
target           limit                                                script
===============  ===================================================  ==========================
floorplan        53% starting utilization, keep-outs, pin sides,      ``make check-floorplan``
                 macro orientation, chains, routing layers
Vt mix           SLVT at most 32% of standard cells                   ``make vt-mix``
idle power       standard-cell power with VDD_SW on and no traffic    ``make idle-power``
                 at most 15% of the sustained workload's
isolation        the final netlist through an off and on sequence,    ``make isolation-sim``
                 with every switched output forced unknown, leaves
                 no block output or always-on flip-flop unknown
scan shift       a pattern through every chain of the final netlist   ``make scan-shift``
reset            no control output unknown after reset (four-state)   ``make reset-sim``
===============  ===================================================  ==========================

In CI each script checks the placed and stitched layout, and ``make
signoff`` runs them on the routed layout. Each was seen to fail on a damaged
copy of its input.

The scan shift simulation shifts 0011 and a walking one through all ten chains
at once with both clocks at 10 ns, and expects each pattern at its scan output
after exactly the chain's length, with the polarity traced through the
netlist. It also requires the isolation enable to stay low in scan mode.

The reset simulation starts every register unknown, holds the data inputs
unknown throughout, applies both resets for their minimum times, and requires
every valid, ready and credit output, ``pwr_ack``, ``ahb_hreadyout`` and
``ahb_hresp`` to be known afterwards.

The isolation simulation takes each cell's supply from its power pin in the
layout database of the stage it checks, and counts every cell on VDD_SW as
unpowered, tree and repair buffers included. It runs a power-down handshake,
forces unknown every output of a VDD_SW cell that an always-on cell or an
output port reads, drops and restores ``pwr_good`` and powers the region up
again. It then drops ``pwr_good`` with traffic in flight, as a supply fault,
and takes VDD_SW off in the same way at the warning time after the fall,
without waiting for ``pwr_ack``. It requires ``pwr_ack`` within 8 ``clk_aon``
cycles and the region to stay off until ``STATUS.FAULT`` is cleared over AHB,
and then powers the region up again. At each power-down every VDD_SW register
and clock gate loses its state (a change on the cell model's timing notifier
sets it unknown), and every SRAM word is set unknown. Cells whose name and
supply disagree are reported. While isolated every block output and every
always-on register must be known. The payload outputs whose registers have no
reset are unknown after any reset until a transfer loads them, so after the
power-up the check requires every register and control output to be known and
every other output that was known before the power-down. The simulation reports
the length of the planned power-down, the planned power-up and the fault
sequence, which in run F8 were 13.0, 8.0 and 3.4 ``clk_aon`` cycles on the
routed netlist (*Luffa-OMB integration notes, Power sequence*).
It has no cell delays, so it checks the clock edges within the warning time,
and the delay of the clamp tree rests on the timing in `Supply faults`_.

Protocol models
---------------

Two Murphi models in ``model/`` check the ordering protocol, and ``make
model`` runs them with Rumur on four threads, each with a limit of five
minutes.

The message model has two cores with two streams each, three of the streams in
one queue and the fourth in a queue of its own. It holds three requests, three
window entries, three slots, three request credits and one response credit.
Any ready request may issue, so the rules are checked whatever the select
policy. The fabric answers in order within one ID and direction and in any
order across IDs. A message that a state does not expect is an error: a
capture without a credit, entry or slot, a credit beyond its limit, an R or B
on an ID with nothing issued, and a response or credit that is not owed.

Apart from its answers, the fabric delivers each read and write to its target.
It delivers Device requests of one ID and direction in one region in issue
order, and may deliver such a request at any time before its R or B. Every
other request is delivered at its R or B, which is the latest the fabric may
deliver it, because such a request issues only after every older request of
its stream has completed. A request delivered ahead of an older request of
its stream is an error. Device requests of stream (0, 0) lie in region 0 or in
no region, and all other requests in no region. With three requests only one
region can hold two of them, and a region that holds one request orders
nothing, so one region and none stand for any number of regions.

The pipeline model steps the window cycle by cycle. It has the receive
register, the row register, the completion and age matrices of three entries,
the oldest-ready select with channel room chosen in every cycle, and the
retirement of R and B through lists in pick order for each queue and
direction. It carries the two allocation bypasses and no other stall or
bypass. Its traffic is four requests from two streams of two cores that share
one queue. Every Device request lies in region 0 or 1. A request of core 0
may take region 1 only after an older request of core 0 in the same direction
has taken region 0, because regions are alike and pair only requests of one
direction. A Device request in no region pairs with nothing, which makes it
behave as a Normal request, so the model does not add that case.

Both models check that credits, entries and slots are never over-used or
leaked, that every R and B reaches the request it answers, rules 1 to 4 and
the response order within each queue, and the absence of deadlock. Rule 1 is
checked on the record of requests, not on the tables. The message model also
checks that the reads and writes of a stream reach their targets in capture
order.

=================  ===========  ===========  ====================
model              states       rules fired  time, four threads
=================  ===========  ===========  ====================
message            9,572,584    23,395,913   110 to 121 s
window pipeline    3,388,425    10,616,223   121 to 130 s
=================  ===========  ===========  ====================

Each design choice is a constant in its model, and ``make -C model mutants``
sets each one to its broken value and passes only if the model then fails
with the expected message.

==========================================  ===========================================================
broken choice                               counterexample
==========================================  ===========================================================
R and B matched by capture age              Stream (1, 2) writes and then reads, stream (0, 0) reads;
                                            both share queue 0. The read of (0, 0) issues first and
                                            its R is handed to the read of (1, 2).
no compare against the request ahead        A Normal write and a Normal read of one stream captured on
                                            consecutive edges: the read issues before the write's B.
no clears on rows in flight                 Two Normal reads of one stream, the first completing while
                                            the second is in allocation: a stale bit never clears and
                                            the window deadlocks.
credits from free entries alone             A fence frees its entry at its pick while its slot is held,
                                            and the mesh stop then holds more credits than free slots.
select of any ready entry                   Two Device reads of one stream both ready in one cycle
                                            after their channel had no room: the younger issues first.
Device pair without a shared region         Stream (0, 0) sends a Device write in no region and then
                                            one in region 0. Both issue back to back on ID 0, and the
                                            fabric delivers the second to its target first.
compare against the request ahead without   Two Device reads of one stream, in regions 0 and 1,
regions                                     captured on consecutive edges: the row of the second has
                                            no bit on the first, and the second issues in the cycle
                                            of the first's R.
==========================================  ===========================================================

The counterexamples of the first five are cases of the testbench run
``+test=order``. The last two are situations of ``+test=regions``, whose fabric
model delivers Device requests of one ID to different peripherals in either
order.

The message model leaves out cycle timing, so the allocation races are seen
only in the pipeline model. The pipeline model has no response link or
credits, and treats the pick as the AR or AW handshake, which admits more
fabric latencies and no fewer. Neither model has AXI ready backpressure, the W
channel, error responses, power-down, resets, the data stores, run-time
changes of ``RSP_CREDITS`` or changes of the region map. These are left to the
testbench. To stay within the time limit, the message model gives regions
only to stream (0, 0), and the pipeline model gives region 1 only to core 0.
Pairs of requests in regions therefore occur only within that stream or core,
and the fabric's order within a region never applies across streams, which
only leaves the fabric more freedom. With regions for every stream the message
model had explored 12 million states after 160 s and was cut. A fourth
request in the message model, which would reuse a credit with a full window,
ran past 30 minutes and was cut.
