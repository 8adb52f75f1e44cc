marlin-cas interface
====================

marlin-cas takes compare-and-swap requests from the transport block on a
512-bit AXI4-Stream, executes them against memory through a 256-bit AXI4
manager port, and returns one completion for every request on a 64-bit
AXI4-Stream. This document gives everything that is visible at the ports
and registers. A testbench written from it alone must be able to check the
block.

Ports
-----

All signals are active high unless the name ends in ``_n`` or ``n``.
Every functional output is driven from a flop, and every functional input
goes to a flop, so the block adds no combinational path between ports. The
exceptions are ``scan_out``, which is gated by ``scan_mode``, and the low
five bits of ``mem_awaddr`` and ``mem_araddr``, which are tied to 0. The
AXI4 signals AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION are not present
and take their defaults (normal access, 0).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, also ARESETn of the stream and memory partners
   * - ``req_tvalid``, ``req_tready``, ``req_tlast``
     - in, out, in
     - 1
     - ``clk``
     - request stream handshake
   * - ``req_tdata``
     - in
     - 512
     - ``clk``
     - request flit
   * - ``rsp_tvalid``, ``rsp_tready``
     - out, in
     - 1
     - ``clk``
     - completion stream handshake, one beat a completion, no TLAST
   * - ``rsp_tdata``
     - out
     - 64
     - ``clk``
     - completion word
   * - ``mem_aw*``, ``mem_w*``, ``mem_b*``, ``mem_ar*``, ``mem_r*``
     - 
     - 
     - ``clk``
     - AXI4 manager, listed below
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock (200 MHz) and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB response
   * - ``tck``, ``trst_n``
     - in
     - 1
     -
     - TAP clock (50 MHz) and reset
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 TAP; ``tap_tdo`` changes on the falling edge
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode select, scan shift enable; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - tester
     - scan chain ends; ``scan_out`` is 0 while ``scan_mode`` is 0

The memory port has these signals. AxLEN, AxSIZE, AxBURST, WLAST and RLAST
are not present. The fabric must take them as AxLEN = 0, AxSIZE = 5
(32 bytes), AxBURST = INCR and WLAST = RLAST = 1.

.. list-table::
   :header-rows: 1

   * - channel
     - signals
   * - write address
     - ``mem_awvalid``, ``mem_awready``, ``mem_awid[3:0]``, ``mem_awaddr[63:0]``
   * - write data
     - ``mem_wvalid``, ``mem_wready``, ``mem_wdata[255:0]``, ``mem_wstrb[31:0]``
   * - write response
     - ``mem_bvalid``, ``mem_bready``, ``mem_bid[3:0]``, ``mem_bresp[1:0]``
   * - read address
     - ``mem_arvalid``, ``mem_arready``, ``mem_arid[3:0]``, ``mem_araddr[63:0]``
   * - read data
     - ``mem_rvalid``, ``mem_rready``, ``mem_rid[3:0]``, ``mem_rdata[255:0]``, ``mem_rresp[1:0]``

Request stream
--------------

A request is one header flit followed by one target flit for every two
targets, so a request of N targets has 1 + ceil(N/2) flits. ``req_tlast``
marks the last flit. The transport block may insert idle cycles anywhere.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transaction ID, returned in the completion
   * - 35:32
     - target count N, 1 to 8
   * - 511:36
     - reserved, ignored

.. list-table:: Target flit
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - address of target 2k
   * - 127:64
     - expected value of target 2k
   * - 191:128
     - new value of target 2k
   * - 255:192
     - address of target 2k+1
   * - 319:256
     - expected value of target 2k+1
   * - 383:320
     - new value of target 2k+1
   * - 511:384
     - reserved, ignored

Flit k (k = 1, 2, ...) carries targets 2k-2 and 2k-1. When N is odd the
second half of the last flit is ignored. The index of a target is its
position in the request, 0 to N-1. Addresses are byte addresses of 64-bit
words and must be 8-byte aligned.

A request is malformed when any of these holds:

- the count is 0 or greater than 8;
- an address has bits 2:0 not zero (only the targets that the count
  names are checked);
- ``req_tlast`` is set on a flit before the last one, or is clear on the
  last one.

A malformed request takes no lock, reads and writes no memory, and gets a
completion with status ``MALFORMED``. If ``req_tlast`` came early, that flit
ends the request. If it is missing on the last flit, or the count is 0 or
greater than 8, flits are dropped up to and including the next flit with
``req_tlast`` set, and the completion follows. A header with ``req_tlast`` set
ends its request at once.

The block holds ``req_tready`` low while no transaction context is free
(64 contexts), while the lock banks are clearing after a reset or BIST,
while a BIST start is pending at a packet boundary, and while ``rst_n`` is
asserted.

Completion stream
-----------------

Every request gets exactly one completion beat.

.. list-table:: Completion word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transaction ID of the request
   * - 35:32
     - target count as received (bits 35:32 of the header)
   * - 39:36
     - status
   * - 42:40
     - target index that the status refers to, 0 where it refers to none
   * - 63:43
     - 0

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - memory afterwards
     - target index
   * - 0
     - ``COMMITTED``
     - every target holds its new value
     - 0
   * - 1
     - ``COMPARE_FAIL``
     - unchanged
     - lowest index whose current value differed from its expected value
   * - 2
     - ``LOCK_TIMEOUT``
     - unchanged
     - 0
   * - 3
     - ``DUPLICATE``
     - unchanged
     - higher index of the first pair of equal addresses, in request order
   * - 4
     - ``MALFORMED``
     - unchanged
     - 0
   * - 5
     - ``READ_ERROR``
     - unchanged
     - lowest index whose read response was not OKAY
   * - 6
     - ``WRITE_ERROR``
     - restored: every target whose write was issued is written back with
       its old value
     - lowest index whose write response was not OKAY
   * - 7
     - ``RESTORE_ERROR``
     - not defined for the targets whose restore failed
     - lowest index whose restore write response was not OKAY

Codes 8 to 15 are not used. A read error takes precedence over a compare
failure. For ``DUPLICATE`` the index is the first later target whose address
equals that of an earlier one, scanning targets in request order.

Memory accesses
---------------

Each target is one 64-bit word in lane ``address[4:3]`` of a 32-byte beat.

- Reads: ``mem_araddr`` is the target address with bits 4:0 cleared, and the
  value is ``mem_rdata`` bits ``64*lane+63 : 64*lane``.
- Writes: ``mem_awaddr`` is the target address with bits 4:0 cleared;
  ``mem_wdata`` carries the value in all four lanes and ``mem_wstrb`` has
  exactly the eight strobes of the target's lane set.
- ``mem_arid`` and ``mem_awid`` are the engine number (0 to
  ``NUM_ENGINES``-1). The fabric must return responses of one ID in the
  order of their requests, as AXI4 requires. Responses of different IDs may
  return in any order.
- A write address may be sent before, with or after its data beat. Write
  data beats are sent in the order of their addresses.
- ``mem_rready`` and ``mem_bready`` may be held low by the block for a
  bounded time; the block never waits for a read or write channel while it
  holds a response.

An engine reads every target of its transaction, up to eight reads
outstanding. It issues no write before all reads have returned with OKAY and
matched. It then writes all new values and waits for all write responses.
The order of the reads, and of the writes, among the targets of one
transaction is free.

Transaction outcome
-------------------

The block executes each well-formed request atomically with respect to other
requests: no other request of this block reads or writes any of its target
stripes between its first read and its last write. A stripe is
``address[63:6]``, a 64-byte line.

Requests that are in the block at the same time may execute and complete in
any order, whatever their order on the request stream. A request that
depends on the result of an earlier one must be sent after the earlier
completion has been received. A checker must accept any serial order of the
requests that overlap in time.

The outcome of one request is decided in this order:

1. ``DUPLICATE`` when two of its targets have the same address. No lock is
   taken.
2. ``LOCK_TIMEOUT`` when it could not hold all its stripe locks within the
   lock timeout. Nothing is read or written.
3. ``READ_ERROR`` when any read response is not OKAY. Nothing is written.
4. ``COMPARE_FAIL`` when any current value differs from its expected value.
   Nothing is written.
5. ``COMMITTED`` when all writes respond OKAY.
6. ``WRITE_ERROR`` or ``RESTORE_ERROR`` otherwise, as in the status table.

Two different targets in one stripe are allowed; the stripe is locked once.

Locks
-----

Each stripe maps to one entry of one of eight lock banks. With
``s = address[63:6]`` (58 bits) and ``t = s[39:0] ^ {22'b0, s[57:40]}``:

- bank = ``t[2:0]``;
- entry index = ``t[10:3]``;
- tag = ``t[39:11]``.

Different stripes can share an entry. The visible effects are:

- Two stripes of one request on one entry (self-aliasing) cost nothing: the
  entry is locked once and the request commits normally.
- A stripe that shares an entry with a stripe held by another request
  waits as if the stripe itself were held.
- Two requests whose stripes alias crosswise on two entries (request A on
  entries X then Y, request B on Y then X in its own ascending address order)
  can each hold one entry and wait for the other. At least one of them ends
  in ``LOCK_TIMEOUT``. The other may still acquire the released entry before
  its own timeout and then completes on its own merits. When both start at
  the same cycle and have the same timeout, both usually time out.

The lock timeout (register ``LOCK_TIMEOUT``) counts core cycles from the
cycle in which the engine first presents a lock request, and stops once
every lock is held. When it expires the engine finishes any outstanding lock
request, releases every entry that it holds, and completes the request with
``LOCK_TIMEOUT``, even when that last response granted the final lock. A
denied lock request is retried until then.

Locks are released before the completion is queued. A completion on the
stream therefore means that the request holds no lock, and that all its
memory writes have responded.

Capacity and back-pressure
--------------------------

- 64 transaction contexts. A context is taken when a header flit is
  accepted and freed when its completion is queued. With all 64 in use,
  ``req_tready`` falls, and at most two further flits (the two-entry input
  register) are taken before it does.
- A completion queue of 32 entries, behind an output register and one
  skid entry, so 34 completions can wait. While ``rsp_tready`` is low,
  completions fill the queue. With ``rsp_tready`` held low from reset the
  block therefore holds 98 requests without completion, plus at most two
  flits in its input register. When it is full,
  engines that have finished wait, holding no lock, and ingress keeps
  accepting requests until the contexts run out.
- Back-pressure on any memory channel (``mem_awready``, ``mem_wready``,
  ``mem_arready`` low) stalls the engines that need it. Nothing is dropped.
- The dispatcher gives the oldest waiting context to the lowest numbered
  idle and enabled engine. A malformed request completes at the dispatcher
  in its turn, without an engine.

Throughput
----------

With a memory whose response is first sampled valid at the 16th rising
``clk`` edge after the request handshake, an uncontended four-target request
occupies an engine for about 100 core cycles, and eight engines complete one
such request at least every 13 cycles. The block is built with four engines,
which completed one such request every 23.27 cycles in the throughput run of
sign-off run s7.

APB registers
-------------

APB3 at ``pclk``. Out of reset ``apb_pready`` is 1 in every cycle, so every
transfer takes two cycles. An access to an address that is not listed, or a write to
a read-only register, sets ``apb_pslverr``, reads as 0 and changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``VERSION``
     - RO
     - 0x4341_0100 (release 1.2), 0x4341_0101 (release 1.3)
     - block version, 7:0 metal revision
   * - 0x004
     - ``ENGINE_EN``
     - RW
     - all engines
     - bit e enables engine e; bits at and above ``NUM_ENGINES`` read 0
   * - 0x008
     - ``LOCK_TIMEOUT``
     - RW
     - 1024 (release 1.2), 4096 (release 1.3)
     - 15:0 lock timeout in core cycles
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 ready (0 under ``rst_n`` and while the lock banks clear after it or
       after a BIST run, 1 otherwise, also during a run), 1 BIST running,
       8 + ``NUM_ENGINES``-1 : 8 engine busy
   * - 0x010
     - ``SNAPSHOT``
     - RW
     - 0
     - write 1 to bit 0 to copy the counters; bit 0 reads 1 until the copy
       is done
   * - 0x020
     - ``CNT_COMMITTED``
     - RO
     - 0
     - completions with status 0
   * - 0x024
     - ``CNT_COMPARE_FAIL``
     - RO
     - 0
     - status 1
   * - 0x028
     - ``CNT_LOCK_TIMEOUT``
     - RO
     - 0
     - status 2
   * - 0x02C
     - ``CNT_DUPLICATE``
     - RO
     - 0
     - status 3
   * - 0x030
     - ``CNT_MALFORMED``
     - RO
     - 0
     - status 4
   * - 0x034
     - ``CNT_MEM_ERROR``
     - RO
     - 0
     - status 5, 6 and 7
   * - 0x038
     - ``CNT_LOCK_RETRY``
     - RO
     - 0
     - denied lock requests; wraps in release 1.2, saturates in release 1.3

The counters count in the core domain, 32 bits each, and wrap, but for
``CNT_LOCK_RETRY`` in release 1.3, which saturates (section Release 1.3,
metal revision 1). They read as the values copied by the last completed
``SNAPSHOT`` request, so all of them are taken at one core cycle. After
``rst_n``, until the next ``SNAPSHOT`` completes, they read the last copy,
or 0 when an odd number of ``SNAPSHOT`` requests was made since ``presetn``.
In that case ``SNAPSHOT`` bit 0 can read 1 while ``rst_n`` is asserted. A
write to ``ENGINE_EN`` or ``LOCK_TIMEOUT`` takes effect in the core within
16 core cycles after the APB transfer. A request uses the ``LOCK_TIMEOUT``
value in force when it sends its first lock request. A disabled engine
finishes its current request. The core copy of both registers is reloaded
from the APB side within 16 core cycles after ``rst_n`` is released, so
their values survive a core reset. Unused bits read as 0 and ignore writes.
The status bits are synchronized to ``pclk`` and lag the core by up to four
``pclk`` cycles.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register captures ``0b0001``. ``trst_n`` and five TCK cycles with
``tap_tms`` high both put the TAP in Test-Logic-Reset, which selects
``IDCODE``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x0CA5_0001 (manufacturer field 0 until chip integration
       sets it)
   * - 0x2
     - ``BIST_SEL``
     - 5 bits, macro number 0 to 16; reset 0; captures its current value
   * - 0x3
     - ``BIST_RUN``
     - 1 bit; shifting in 1 and passing Update-DR requests a BIST start on
       the selected macro; captures 0
   * - 0x4
     - ``BIST_STATUS``
     - 16 bits, read only, listed below
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit

.. list-table:: ``BIST_STATUS`` bits (bit 0 shifts out first)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - waiting: a start was requested and BIST has not begun. A capture
       while ``rst_n`` is asserted, or at one of the first three rising
       edges of ``tck`` after its release, can also read 1.
   * - 1
     - running
   * - 2
     - done: the last March C- run finished, shown with its fail and
       address; 0 from a start's Update-DR until the start has reached the
       core, and while ``rst_n`` is asserted
   * - 3
     - fail: the last finished run found a mismatch
   * - 11:4
     - first failing address of the last run, 0 when fail is clear
   * - 15:12
     - 0

.. list-table:: Macro numbers
   :header-rows: 1

   * - number
     - macro
   * - 0 to 7
     - lock bank 0 to 7 (256 x 34)
   * - 8 to 13
     - context store: address even, address odd, expected even, expected
       odd, new even, new odd (256 x 64)
   * - 14
     - header store (64 x 64)
   * - 15
     - snapshot store (128 x 64)
   * - 16
     - completion queue (32 x 46)

Numbers 17 to 31 select no macro; a start on them completes at once with
done set and fail clear, and without the initialization that follows a run
(the counters and requests in the block are kept). Each target of a request
gets its own read and its own write, also when two targets share a beat.

BIST entry and exit
-------------------

A BIST start is a request. The start leaves the TAP at the second rising
edge of ``tck`` after Update-DR, so ``tck`` must run two more cycles
(Run-Test/Idle will do) before it is stopped. Otherwise the start waits in
the TAP until ``tck`` runs again. From the cycle it reaches the core:

1. Ingress keeps accepting flits up to and including the next flit with
   ``req_tlast``, then holds ``req_tready`` low. If no packet is open at the
   port, it holds ``req_tready`` low at once, and any flits of closed packets
   still in its input register are processed.
2. Every flit already accepted is processed, and every request in the block
   completes normally.
3. BIST begins when no context is in use, the completion queue and the
   completion output register are empty, and ingress holds no flit. Until
   then ``BIST_STATUS`` shows waiting.
4. March C- runs on the selected macro. The memory port is idle.
5. When it finishes, the core logic is initialized as after ``rst_n``
   (the counters are cleared too, the APB registers are not), the lock
   banks clear, and ``req_tready`` rises 264 cycles after the result is
   ready (8 cycles of initialization and the 256-cycle lock clear). The
   contents of all macros are undefined afterwards, and no context is held.

March C- makes one read or write a core cycle, so a run takes exactly 10 x
depth core cycles, and its result is ready 6 cycles after the last operation.
When the start reaches a block that holds no request, ``req_tready`` is low
for exactly 10 x depth + 277 core cycles, counted in rising ``clk`` edges that
sample it low. That is 7 cycles of the entry check, the run, 6 cycles of
compare drain, 8 cycles of initialization and the 256-cycle lock bank clear.

.. list-table::
   :header-rows: 1

   * - depth
     - macros
     - March C- cycles
     - ``req_tready`` low, cycles
   * - 256
     - 0 to 13
     - 2560
     - 2837
   * - 128
     - 15
     - 1280
     - 1557
   * - 64
     - 14
     - 640
     - 917
   * - 32
     - 16
     - 320
     - 597

``BIST_STATUS`` keeps done, fail and the address until the next start or
``rst_n``. Done is set in the same word as that run's fail and address, so
the first word that shows done carries the result. It is set at the third
rising edge of ``tck`` after the result reaches the TAP, and it is cleared
again from the Update-DR of the next start. ``trst_n`` does not stop a run.
A start requested while BIST is running is ignored.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released
synchronously to their own clock, through a reset synchronizer followed by
one timed flop, so that every flop of a domain enters and leaves reset at the
same edge. Counting the rising edges of the domain's clock from the change
of the reset pin, edge 1 being the first:

- after assertion, the logic loads its reset state at edge 2, so the outputs
  below are 0 just after edge 2 and stay 0 until the release takes effect;
- after release, the logic leaves reset at edge 4, the first edge at which
  its state can change again.

While in reset no port of the domain accepts a transfer: ``req_tready``,
``rsp_tvalid``, ``mem_awvalid``, ``mem_wvalid``, ``mem_arvalid``,
``mem_bready`` and ``mem_rready`` are 0 under ``rst_n``, and ``apb_pready``
is 0 under ``presetn``. ``trst_n`` acts on the TAP asynchronously on both
edges and puts it in Test-Logic-Reset at once. It must be released while
``tap_tms`` is high or ``tck`` is stopped.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every request, context, lock and completion, the counters in the core,
       a BIST run and its status
     - APB registers, TAP state
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB registers to their reset values (the core takes them within 16
       core cycles)
     - everything in the core
   * - ``trst_n``
     - 2 ``tck`` cycles
     - TAP controller, instruction and data registers, and a start that has
       not left the TAP; one that left it less than two ``clk`` cycles
       earlier may run or not
     - a BIST run in progress and its result

``rst_n`` also resets the stream partners and the fabric side of the memory
port, as ARESETn does in AXI4. No response can arrive afterwards for a
request issued before the reset. A request whose writes were in progress can
leave memory partly written.

After ``rst_n`` is released, ``req_tready`` stays low until all eight lock
banks have cleared their 256 entries. It rises just after edge 261, so
exactly 261 rising ``clk`` edges sample it low. A BIST start that reaches
the core during the clear runs at once, and ``req_tready`` then rises after
the run. The first flit can be
accepted in the cycle after ``req_tready`` rises. ``apb_pready`` rises just
after edge 4 of ``pclk`` after ``presetn`` is released, so a transfer
started earlier is held with wait states until then. The TAP leaves
Test-Logic-Reset on the first TCK rising edge with ``tap_tms`` low after
``trst_n`` is released.

A reset of one domain alone never leaves a crossing between domains in a
state that loses or repeats a later transfer: a copy of the APB
configuration or a counter snapshot that was in flight is repeated or
abandoned, and the next one completes normally. A BIST start that is in
flight when ``rst_n`` is asserted, or is made while it is asserted, is
abandoned, at any phase of ``tck`` and also when ``tck`` is stopped with the
start still in the TAP. After the release the TAP ignores ``BIST_RUN`` for
the first rising edges of ``tck``: a start whose Update-DR is left at the
second rising edge after the release or earlier is ignored, one left at the
fourth or later is taken, and one left at the third can go either way.

Test modes
----------

In ``scan_mode`` the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, ``rst_n`` no longer reaches the TAP, clock gates are
enabled by ``scan_en``, and ``scan_out`` carries the 32 chain outputs. The
chain definition is written by the flow.

Release 1.3, metal revision 1
-----------------------------

Release 1.3 is the first metal-only revision of release 1.2. Ports, formats,
timing and all other registers are as in release 1.2. Release 1.2 is still
delivered, so the register table gives both values where they differ.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.2
     - release 1.3
   * - ``VERSION`` (0x000)
     - 0x4341_0100
     - 0x4341_0101
   * - ``LOCK_TIMEOUT`` (0x008), reset value
     - 1024
     - 4096
   * - ``CNT_LOCK_RETRY`` (0x038)
     - wraps from 0xFFFF_FFFF to 0
     - saturates at 0xFFFF_FFFF

``VERSION``
~~~~~~~~~~~

Bits 7:0 give the metal revision, 0 for release 1.2 and earlier and 1 for
release 1.3. Software and the tester read it to tell the two releases apart,
because the reset value of ``LOCK_TIMEOUT`` and the retry counter differ
between them.

``LOCK_TIMEOUT``
~~~~~~~~~~~~~~~~

``presetn`` loads 4096 into the register, and the core copy takes it within
16 core cycles after ``rst_n`` as before. The field stays 16 bits wide, and
a written value acts as in release 1.2.

The default of 1,024 cycles was sized with the testbench's memory of section
Throughput. A transaction holds its locks across one read and one write
round trip, so an uncontended eight-target transaction holds them for about
78 + 2L cycles with a memory latency of L cycles (110 cycles at L = 16,
estimate). A default of 1,024 cycles lets a waiter outlast nine such holders
only while L is below 18 cycles. Beyond that, contention ends in
``LOCK_TIMEOUT`` completions that software must send again. With 4,096
cycles (3.72 us at 909 ps) the same holds up to about L = 188 cycles. Note
that with the default a crosswise alias (section Locks) now takes up to
4,096 cycles to resolve.

``CNT_LOCK_RETRY``
~~~~~~~~~~~~~~~~~~

In every cycle the counter adds the number of engines whose lock request was
denied, up to ``NUM_ENGINES``. When the sum would pass 0xFFFF_FFFF, the
counter takes 0xFFFF_FFFF, whatever the increment, and holds it until the
counters are cleared by ``rst_n`` or at the end of a BIST run. ``SNAPSHOT``
copies it as before. The other counters still wrap.

The highest retry rate follows from the acquire pipeline. An engine has at
most one acquire outstanding and sends the next request only after the
answer has reached it. The fastest loop is a request that the crossbar
passes at once to a bank with no other request in it.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - 0
     - engine, crossbar
     - request register, bank arbiter, bank ready
   * - 1
     - bank
     - input register
   * - 2
     - bank
     - SRAM read
   * - 3
     - bank
     - check; a denied acquire writes nothing, so it never stalls the bank
   * - 4
     - bank
     - response register
   * - 5
     - crossbar, engine
     - crossbar's response register; the engine sees the denial and loads
       the request again
   * - 6
     - engine
     - request register: the retry

One engine therefore gets at most one denial every 6 cycles, and the counter
rises by at most ``NUM_ENGINES`` / 6 a cycle. With the 4 engines built that
is 4 / 6 = 0.67 a cycle. The rate is reached when every engine waits for an
entry that another one holds, each at a bank of its own, as two crosswise
aliases on four engines do until the lock timeout.

.. list-table::
   :header-rows: 1

   * - grade
     - period (ps)
     - denials a second, at most
     - shortest time to wrap 2\ :sup:`32`
   * - 1.1 GHz
     - 909
     - 733 million
     - 2\ :sup:`32` x 6 / 4 = 6,442,450,944 cycles, 5.86 s
   * - 1.2 GHz
     - 833
     - 800 million
     - 6,442,450,944 cycles, 5.37 s

A counter that wraps in under six seconds can read as a small count after a
long stretch of contention, which is the case it is there to show. A
saturated count cannot be mistaken, and below 0xFFFF_FFFF it is exact. The
completion counters count at most half as fast. Every request passes the
dispatcher, which takes a context at most every 3 cycles, so together they
take at least 3 x 2\ :sup:`32` cycles to wrap (11.7 s at 909 ps, 10.7 s at
833 ps), and about 91 s at the engines' measured rate of 23.27 cycles a
completion at 909 ps. Differences between snapshots taken less than 10 s apart unwrap
them, so they keep wrapping.
