marlin-cas integration notes
============================

marlin-cas is a hardened block of about 148 x 197 um in ASAP7. It takes
compare-and-swap requests from the transport block on its west edge, reaches
memory through an AXI4 manager port on its east edge, and is configured and
tested from its south edge. The ports, formats and registers are given in the
interface specification.

Streams and memory port
-----------------------

Both streams are AXI4-Stream and carry no TKEEP, TSTRB, TID, TDEST or TUSER.
The completion stream has no TLAST, since every completion is one beat.

Every memory access is one 256-bit beat. The burst signals are not ports of
the block, and the fabric must tie them to these values.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``AWLEN``, ``ARLEN``
     - 0 (one beat)
   * - ``AWSIZE``, ``ARSIZE``
     - 5 (32 bytes)
   * - ``AWBURST``, ``ARBURST``
     - INCR
   * - ``WLAST``, ``RLAST``
     - 1

The ID is the engine number, 4 bits. The fabric must return the responses
of one ID in request order, as AXI4 requires. The lock, cache, protection,
QoS and region signals are not ports either, and the fabric ties them as the
chip's memory map requires.

Reset
-----

``rst_n`` is also ARESETn of the transport block's stream ports and of the
fabric side of the memory port. The chip must wire it so. No response can
then arrive for a request issued before the reset. A request in its write
phase when ``rst_n`` is asserted can leave memory partly written, and the
software above must treat its targets as unknown. The block's valid and
ready outputs fall at the second rising edge of ``clk`` after ``rst_n`` is
asserted, while the partners are already in reset.

``presetn`` and ``trst_n`` are independent of ``rst_n``. Each reset may be
asserted asynchronously and is released inside the block by a synchronizer
of its own clock. The clock must run during a reset. Minimum lengths and
what each reset clears are given in the interface specification, section
Resets. After ``rst_n`` the block takes its first request about 260 core
cycles later, once its lock banks have cleared.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``clk``
     - 1.1 GHz
     - streams, memory port, all functional logic
   * - ``pclk``
     - 200 MHz
     - APB
   * - ``tck``
     - 50 MHz
     - TAP

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Inside the block the ``clk`` insertion delay is at
most 380 ps at SS in every mode, to match the transport block and the
fabric. The Liberty views give the figure at each corner.

Port budgets count from the mean clock arrival at the block's port
registers. The chip's ``clk`` tree must therefore bring the registers of the
transport block and of the fabric's port to the same arrival, within the
skew that the chip's own budget allows. The outside parts of the port paths
may use at most these delays.

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block
     - clock
   * - ``req_*``, ``rsp_*``
     - 365 ps
     - ``clk``
   * - ``mem_*``
     - 455 ps
     - ``clk``
   * - ``apb_*``
     - 2.25 ns
     - ``pclk``
   * - ``tap_*``
     - 9 ns (45% of the period)
     - ``tck``
   * - ``scan_*``, and every port in shift and capture
     - 4.5 ns (45% of 10 ns)
     - tester clock

Our timing assumes that every input is driven by a ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF. A longer wire at the chip level needs its own
buffer. ``rst_n`` is timed as an asynchronous input within one core period.

Pins
----

Every signal pin is on a layer up to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - order
   * - west
     - request stream, completion stream
     - request stream at the north end, ``req_tdata`` in ascending bit order
       from north to south, then the completion stream below it in the same
       order
   * - east
     - memory port
     - by channel
   * - south, west half
     - APB with ``pclk`` and ``presetn``
     -
   * - south, middle
     - ``clk``, ``rst_n``
     -
   * - south, east half
     - TAP, scan
     -
   * - north
     - none
     -

The LEF gives the exact position of every pin. The transport block abuts the
west edge and must place its stream pins opposite ours.

Power
-----

The block is fed from bumps on a 50 um pitch, alternating VDD and VSS, at
x = 25 + 50i and y = 25 + 50j um from the south-west corner of the die, with
VDD where i + j is even. Twelve bumps land on the block, six for each rail.
The block draws about 60 mW at TT, 38 mW of it in the macros (estimate,
from the assumed SRAM power). Its static drop is held to 2.4% of 0.7 V at
that power, which is 3% at 1.25 times the power. The drop above the bumps is
the chip's.

Scan test
---------

The block has 32 scan chains between ``scan_in[31:0]`` and
``scan_out[31:0]``, balanced to within 2% of their mean length. The tester
sets the block up as follows.

- ``scan_mode`` is 1 for the whole test, and 0 in functional use.
- ``clk`` and ``pclk`` both come from the tester at 100 MHz with one
  waveform.
- ``scan_en`` is 1 to shift and 0 to capture.
- ``rst_n`` and ``presetn`` reach the logic directly, since the reset
  synchronizers are bypassed in ``scan_mode``. Hold them high during shift.
- Hold ``trst_n`` low, so the TAP stays in Test-Logic-Reset. The TAP is not
  on the chains.

A chain may pass between the ``clk`` and ``pclk`` flops through a lockup
latch. The kit's scan flop has an inverted output, so a chain can invert
along its length. The chain definition that comes with the netlist gives
each chain in shift order, and the pattern tools must account for the
inversions.
``scan_out`` is 0 while ``scan_mode`` is 0.

Memory BIST
-----------

BIST runs March C- on one of the 17 macros at a time, at the functional
``clk`` of 1.1 GHz, so ``clk`` must run at speed. It is driven entirely
through the TAP. The instructions,
macro numbers and status bits are given in the interface specification,
section Test access port. A tester or a chip-level controller runs each
macro in this way.

1. Shift the macro number into ``BIST_SEL``.
2. Shift 1 into ``BIST_RUN`` and pass Update-DR.
3. Poll ``BIST_STATUS`` until done is set, then read fail and the first
   failing address.

A run on a 256-word macro takes 2,560 core cycles, 2.3 us or about 120 TCK
cycles. All 17 macros take about 38,000 core cycles, 35 us, plus the entry
and the lock clear of each run. BIST may be started under traffic. The block
stops taking requests at the next packet boundary and drains, and the status
shows the wait meanwhile. The transport block must keep taking completions,
or BIST waits. After a run the block initializes its functional state as
after ``rst_n``.

Hand-off views
--------------

``make views`` builds these views from the routed database into
``build/marlin_cas/layout/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - copies
   * - GDS
     - the layout; the SRAM macros are black boxes with their LEF pins
     - one
   * - LEF
     - outline, signal and power pins, obstructions over the whole die
     - one
   * - Liberty
     - port timing of the block in functional mode
     - slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C), fast (FF,
       0.77 V, 0 C)
   * - netlist
     - the routed, scan-inserted Verilog, with the chain definition
     - one
   * - SPEF
     - parasitics of the routed block
     - one for each corner, equal in R and C, since ASAP7 has one set of
       extraction rules
   * - SDC
     - the block's constraints, written out with propagated clocks, so that
       each port delay names its reference register
     - ``func``, ``shift``, ``capture``, ``bist``

Each Liberty view is written in a session of its own corner, from the
constraints without their driving cells. The arcs carry no OCV derate: the
chip's timing applies its own 5%. The timing model leaves out exceptions
with ``-to`` or ``-through``, so the ``set_max_delay`` bounds of the clock
crossings are not in it. There are no Liberty views of the test modes. The
SRAM macros have typical views only, so the paths through them in the slow
and fast Liberty views rest on typical figures and are estimates.

IDCODE
------

The ``IDCODE`` register reads 0x0CA5_0001. Its version field (bits 31:28)
is 0, its part number (bits 27:12) is 0xCA50, and bit 0 is 1. The
manufacturer field (bits 11:1) is 0 and is left for the chip team to set to
its JEDEC code. We set it in the RTL if the code arrives before RTL freeze.
After that it is an ECO on the tie cells that drive those eleven bits.
