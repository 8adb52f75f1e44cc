marlin-cas specification
========================

marlin-cas is the vector compare-and-swap engine of the SmartNIC. A request
names one to eight 64-bit targets, each with an address, an expected value
and a new value. The block locks the stripe of every target, reads the
current values from the memory fabric, and writes all the new values only if
every current value equals its expected value.

We build it as one flat level in ASAP7 at 1.1 GHz, and as a second speed
grade at 1.2 GHz (see Speed grades), with about 85,000 placed
instances (estimate) and 17 SRAM macros. The engine count ``NUM_ENGINES`` sets
both size and throughput. The plan is 8, and the design accepts 4 to 9. The
block is built with 4, the count that trial synthesis chose (runs record
Trial synthesis and the engine count), and section Throughput gives what
that configuration measures.

Formats, status codes, registers, the TAP and the reset rules are given in the
interface specification and are not repeated here. Figures that rest on the
assumed SRAM power or on the abstract SRAM models are marked as estimates.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - contents
   * - ``ingress``
     - 1
     - input skid register at the west edge, flit parser, free list of 64
       contexts, writes into the context and header stores, ready queue
   * - ``ctx_store``
     - 1
     - six ``fakeram_256x64`` (address, expected and new value, each for the
       even and the odd target of a pair), header store ``fakeregfile_64x64``
   * - ``dispatcher``
     - 1
     - gives the oldest ready context to the lowest idle enabled engine
   * - ``engine``
     - ``NUM_ENGINES``
     - sorted address array, lock sequencer, read, compare, write and restore
       sequencer, lock timeout
   * - ``lock_xbar``
     - 1
     - registered request and response paths, one round-robin arbiter per bank
   * - ``lock_bank``
     - 8
     - ``fakeram7_256x34`` with entries {tag, owner, valid}, read, check and
       write pipeline, clear after reset and after BIST
   * - ``mem_port``
     - 1
     - read and write arbiters, port registers at the east edge, a FIFO of
       the lane and target of every outstanding read, lane select
   * - ``snapshot``
     - 1
     - ``fakeregfile_128x64`` holding the old values
   * - ``completion``
     - 1
     - ``fakeregfile_32x46`` queue and the completion stream register
   * - ``apb_regs``
     - 1
     - configuration and counters, with the crossings to the core
   * - ``tap``
     - 1
     - IEEE 1149.1 controller and its data registers
   * - ``mbist``
     - 1
     - one March C- sequencer at 1.1 GHz, one macro at a time

Data flow
---------

Ingress takes a free context when it accepts a header flit. Each target flit
writes one target pair into all six context macros in the same cycle, at the
word {context[5:0], pair[1:0]}. The header store keeps the transaction ID and
the count. After the last flit the context joins the ready queue, and the
dispatcher hands it to an engine.

The engine reads the address pairs of its context and inserts one address
per cycle into its eight-entry sorted array, in request order. Because the
insertion follows request order, the first equal address that it meets gives
the target index that the interface specification requires for
``DUPLICATE``. A duplicate completes at once and takes no lock.

Each address is folded into a bank, an entry index and a tag as the interface
specification gives in section Locks. The engine acquires the locks one at a
time in ascending address order. It skips a target whose bank and index it
already holds, since two of its own stripes can fold onto one entry, and it
releases every entry once. A denied acquire is retried. The lock timeout
counts from the first lock request and takes effect only when no acquire is
outstanding. The engine then waits for that response and releases the entry
if it was granted.

With all locks held, the engine issues its reads, up to eight outstanding.
The memory port keeps a FIFO of the lane and target of each outstanding read
for every engine, selects the 64-bit lane at the port, and broadcasts 64 bits
of data with the engine number and the response to the engines and the
snapshot store. The fan-out across the core is then 64 bits and not 256. Each
value is compared with its expected value and written to the snapshot store at
{engine[3:0], target[2:0]}.

A read response other than OKAY ends the transaction with ``READ_ERROR``,
and a mismatch with ``COMPARE_FAIL``. Neither writes anything. If every read
returned OKAY and matched, the engine writes the new values and waits for
every write response. After a write error it restores, from the
snapshots, every target whose write was issued, once all write responses are
in. The engine then releases its locks, waits for every release to be
acknowledged, and queues the completion. The context is freed when the
completion is queued.

Lock acquire latency
--------------------

The acquire is a fixed pipeline. The grant reaches the engine's register in
cycle 5, against the limit of 7 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - 0
     - engine
     - request register
   * - 1
     - bank
     - input register behind the crossbar and its arbiter
   * - 2
     - bank
     - SRAM read
   * - 3
     - bank
     - check of tag, owner and valid, write-back
   * - 4
     - bank
     - grant register
   * - 5
     - engine
     - grant register

The lock macro has a single port, so a request that would read in the cycle
in which the previous request writes waits one cycle. An acquire that meets
no other request at its bank sees its grant in cycle 5. One that the crossbar
takes at once while one or two earlier requests are still in the bank waits
a cycle behind each of their write-backs, so its grant comes in cycle 7 at
worst, at the limit. The assertion ``acquire_latency`` in the engine holds
this bound in every bench run.
A bank declines a new request only while its input, read and check stages
are all full, so its ready comes from flops alone. Deriving it from the stall
would put the lock macro's read data, the check and the crossbar's ready in
one cycle, which does not fit 909 ps. Back-to-back requests that write are
then served one every two cycles, and those that do not write three in every
four.

The SRAM read has a cycle of its own. The macro's clock-to-output is 218 ps
in its typical-only view, and 240 ps with the 10% derate that such a view
receives, so the read leaves about 600 ps of the cycle unused (estimate). We
keep the margin because the figure rests on the abstract model.

One insertion per cycle
-----------------------

An insertion compares the new address with all eight held entries and shifts
the array in the same cycle. The eight comparisons run in parallel, so the
path is one 64-bit magnitude compare (about eight logic levels), the choice
of each entry between holding, taking the new address and taking its
neighbour (two levels), and the select fanning out to 64 bits.

A register-to-register path has 909 ps less 27.3 ps of uncertainty, which is
881.7 ps, and 840 ps after the 5% derate. About twelve levels at 30 to 40 ps
each at SS give 360 to 480 ps (estimate), so the insertion fits one cycle
with margin. Eight addresses are inserted in eight cycles, overlapped with the
reads of the address pairs.

Throughput
----------

Throughput is measured with a testbench memory whose response to every read
and write is first sampled valid at the 16th rising ``clk`` edge after the
request handshake. An uncontended four-target transaction then spends the
following cycles in an engine.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - basis
   * - fetch and insert
     - 8
     - two pair reads, four insertions, pipeline registers
   * - four acquires
     - 24
     - one at a time, 6 cycles each (grant in cycle 5, next request in cycle 6)
   * - four reads
     - 20
     - 16-cycle memory, three more issue cycles, port registers
   * - four writes
     - 20
     - as the reads, and every write response awaited
   * - four releases
     - 8
     - issued back to back, every acknowledgement awaited
   * - completion
     - 3
     - queue write and context release
   * - total
     - 83
     -

Dispatch and the hand-over between steps add a few cycles, so we plan on 85
to 100 cycles. Eight engines then complete one transaction every 100 / 8 =
12.5 cycles, 13 when rounded up. The goal that the throughput run measures is
``txn_interval_cycles * engines <= 104``. At 100 cycles the margin is 4%, and
at 83 cycles it is 20%.

The block is built with four engines. Its throughput run in sign-off run s7
(release 1.0, 1.1 GHz) measured 23.27 cycles between completions, so a
transaction spends 23.27 x 4 = 93.1 cycles in an engine, within the 85 to 100
cycles planned and 10% inside the goal of 104. Eight engines at that figure
would complete one transaction every 11.6 cycles.

The shared resources are far from full at that rate, so the engines set the
throughput. In 13 cycles each of them can serve 13 transfers, and the built
block leaves them 23 cycles for the same work.

.. list-table::
   :header-rows: 1

   * - resource
     - use by one four-target transaction
   * - request stream
     - 3 flits
   * - read address and read data channels
     - 4 beats each
   * - write address, write data and write response channels
     - 4 beats each
   * - each context macro
     - 2 writes and 2 reads
   * - each lock bank
     - 8 operations over 8 banks, 2 port cycles each, so 2 port cycles a bank
   * - completion stream
     - 1 beat

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - contexts
     - 64
     - each 256-word context macro gives a context one word for each of
       its four target pairs, and 256 / 4 = 64. At one request every 13 cycles and about 100 cycles in an
       engine, 8 contexts are in engines and 56 can wait, so ingress can run
       about 700 cycles ahead of the engines.
   * - header store
     - 64 x 64
     - one word a context (ID 32 bits, count 4 bits)
   * - snapshot store
     - 128 x 64
     - 16 engine numbers x 8 targets, which covers 9 engines
   * - completion queue
     - 32 x 46
     - ID 32, count 4, status 4, index 3 and 3 spare bits. 32 entries take
       32 x 13 = 416 cycles of ``rsp_tready`` low at full rate before an
       engine has to wait.
   * - read FIFO
     - 8 per engine
     - at most eight reads outstanding for each engine
   * - lock entries
     - 8 x 256 = 2,048
     - at most 8 x 8 = 64 are held, 3% of the entries. Two stripes of one
       request share an entry with a chance of 6 / 2,048 = 0.3% for four
       targets and 28 / 2,048 = 1.4% for eight.
   * - lock clear
     - 261 cycles of ``req_tready`` low after ``rst_n``
     - 256 entries, one a cycle through the single port, behind the three
       reset synchronizer stages and followed by two registers to
       ``req_tready``
   * - default lock timeout
     - 1,024 cycles
     - an uncontended eight-target transaction holds its locks about 110
       cycles (estimate), so a waiter can outlast about nine such holders
   * - AXI ID
     - 4 bits
     - the engine number, 0 to 8

Clocks, resets and modes
------------------------

The three clocks are asynchronous to each other. Every crossing and every
asynchronous input is bounded to one core period (909 ps).

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - logic
   * - ``clk``
     - 909 ps (1.1 GHz)
     - ``rst_n``
     - ingress, contexts, dispatcher, engines, lock banks, memory port,
       snapshot, completions, counters, BIST sequencer
   * - ``pclk``
     - 5 ns (200 MHz)
     - ``presetn``
     - APB slave and configuration registers
   * - ``tck``
     - 20 ns (50 MHz)
     - ``trst_n``
     - TAP controller and its data registers

``rst_n`` and ``presetn`` are asserted asynchronously and released through
a two-flop synchronizer of their own domain. ``trst_n`` resets the TAP
directly, asynchronously on both edges, as IEEE 1149.1 defines it. Its
release is safe because the tester holds ``tap_tms`` high or stops ``tck``
around it, and Test-Logic-Reset is kept while ``tap_tms`` is high. No ASAP7 scan flop has an asynchronous reset,
so the logic of ``clk`` and ``pclk`` uses synchronous resets. These are driven
from one ordinary flop after each synchronizer. The flop is timed to every
reset pin like any other path, so all flops of a domain enter and leave reset
at the same edge. The logic is in reset from the second rising edge after the
reset is asserted. The TAP keeps asynchronous-reset flops and is off the scan
chains. It also follows ``rst_n`` through a flag synchronized to ``tck``,
which ``rst_n`` clears at once, so that a BIST start waiting in the TAP is
dropped with a core reset even while ``tck`` is stopped. In ``scan_mode``
that clear is held off, since the tester times ``rst_n`` against ``clk``
there and the TAP is idle. Minimum lengths and what each reset clears are given in the interface
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - path to the logic
     - flops behind it
   * - ``rst_n``
     - synchronizer, timed flop
     - synchronous reset
   * - ``presetn``
     - synchronizer, timed flop
     - synchronous reset
   * - ``trst_n``
     - direct
     - asynchronous reset (TAP)

In ``scan_mode`` the bypass is taken after the timed flop, so the reset pins
drive the logic directly.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 909 ps, ``pclk`` 5 ns, ``tck`` 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk`` and ``pclk`` 10 ns from the tester, ``tck`` 20 ns
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - as ``shift``
     - ``scan_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, BIST accepted register 1

In the scan modes ``clk`` and ``pclk`` come from the tester with one waveform
and are timed together, so a chain may pass between them through a lockup
latch. The ``bist`` case analysis is set on the accepted register in the
``clk`` domain, which drives the macro wrappers' multiplexers.

Port budgets
------------

The setup uncertainty is 3% of each period, 27.3 ps for ``clk``. Port budgets
count from the mean clock arrival at the port registers, so the insertion
delay does not consume them. What remains covers the register's clock to
output or setup and the wire to the pin. Every stream and memory port signal
has its register at the edge, so that path is short.

.. list-table::
   :header-rows: 1

   * - ports
     - period (ps)
     - outside (ps)
     - uncertainty (ps)
     - left in the block (ps)
     - after 5% derate (ps)
   * - request and completion streams
     - 909
     - 365
     - 27.3
     - 516.7
     - 492
   * - memory port
     - 909
     - 455
     - 27.3
     - 426.7
     - 406
   * - APB
     - 5,000
     - 2,250
     - 150
     - 2,600
     - 2,476
   * - ``tap_tms``, ``tap_tdi``
     - 20,000
     - 9,000
     - 600
     - 10,400
     - 9,905
   * - ``tap_tdo`` (falling edge, half period)
     - 10,000
     - 9,000
     - 600
     - 400
     - 381
   * - scan ports and, in the scan modes, every other port
     - 10,000
     - 4,500
     - 300
     - 5,200
     - 4,952

The minimum input and output delays are 0 with 8 ps of hold uncertainty, so
every input path covers the flop's hold time on its own. Hold repair adds the
buffers. ``tap_tdo`` changes on the falling edge of ``tck`` and leaves only
381 ps, so its flop is placed at the pin.

Floorplan
---------

The core is a 4:3 rectangle with west and east as the long edges, at a
starting utilization of 63%. The macros take 7,831 um².

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um²)
     - place
   * - ``fakeram7_256x34``, lock banks
     - 8
     - 8.93 x 42.0
     - 3,000
     - south row
   * - ``fakeram_256x64``, context store
     - 6
     - 16.72 x 42.0
     - 4,213
     - north row, flipped (FS)
   * - ``fakeregfile_64x64``, header store
     - 1
     - 8.36 x 28.0
     - 234
     - north row, flipped (FS)
   * - ``fakeregfile_128x64``, snapshot store
     - 1
     - 8.36 x 33.6
     - 281
     - east column
   * - ``fakeregfile_32x46``, completion queue
     - 1
     - 6.08 x 16.8
     - 102
     - west column
   * - total
     - 17
     -
     - 7,831
     -

We start from about 10,540 um² of cells after scan swap and taps (estimate).
With the macros that is 18,370 um², and 18,370 / 0.63 = 29,160 um² of core.
A 4:3 core of that area is sqrt(29,160 x 3/4) = 148 um wide and
sqrt(29,160 x 4/3) = 197 um tall. The final outline is fixed at RTL freeze
from the first scan netlist, by the same arithmetic on its cell area.

- The north row holds the header store and the six context macros along
  the core edge, above the dispatcher and the context read registers. Each
  sits up to one M4 track (48 nm) below the edge, so that its flipped pins
  land on the M4 tracks.
  Their pins face channels of about 5 um. Together they take 6 x 16.72 +
  8.36 + 6 x 5 = 139 um of the 148 um edge. They are flipped (FS), so the
  clock, enable and address pins, at the top of each pin edge, face the logic.
- The south row holds lock banks 0 to 3 in the south-west and 4 to 7 in the
  south-east. Each group of four with its channels is 4 x 8.93 + 3 x 5 = 51 um
  wide, which leaves about 46 um between them for the clock entry, the reset
  synchronizers, APB, TAP and the BIST sequencer. The crossbar is placed in a
  band just above the banks.
- The west column holds the ingress registers beside the request pins, and
  the completion queue and its stream register below them.
- The east column holds the memory port registers, the read FIFOs and the
  snapshot store.
- Between the rows, 197 - 2 x 42 = 113 um remain for the engines, placed in
  two rows of four, each a placement group found by its instance name.

The placement follows the data flow. Requests enter on the west edge and
the ingress registers sit beside their pins; the dispatcher hands each
request to one of the four engines in the middle band, which read the
context macros along the north edge through the context read registers
just below them. The engines' lock requests go south through the crossbar
band to the eight lock banks along the south edge. Memory reads and writes
leave through the memory port registers on the east edge, beside the
snapshot store, and completions return west through the completion queue
to the stream pins below the request pins. APB, TAP, scan and the clock
and reset pins sit on the south edge between the two groups of lock
banks, where the BIST sequencer and the reset synchronizers are. The
README's placement pictures colour the cells of each grade by unit and
name the macros. The four engines fill the middle band as a two-by-two
grid (engine 0 north-west, 1 north-east, 2 south-west, 3 south-east), and
the APB registers sit in the south channel between banks 3 and 4, above
their pins. Where the placement leaves the plan: in the 1.1 GHz grade
engine 3 reaches down through the crossbar band into that channel (495
cells below y = 50 um), and the snapshot logic sits 10 to 40 um north of
its macro; in both grades the memory port's logic ends at about
y = 54 um, while its read-data pins run on down the east edge; in the
1.2 GHz grade the BIST sequencer sits on the west edge beside the
completion queue, where the 1.1 GHz grade has it in the south channel,
and the TAP logic spreads over the south-west, away from its pins.

Macro channels carry no cells. Signals use M1 to M7 and cross the macros on
M5 to M7, since the fakeram obstructions end at M4. M8 and M9 carry power
only.

.. list-table::
   :header-rows: 1

   * - edge
     - length (um)
     - ports
     - pins
     - pitch (um)
   * - west
     - 197
     - request stream (515), completion stream (66) below it
     - 581
     - 0.34
   * - east
     - 197
     - memory port
     - 702
     - 0.28
   * - south
     - 148
     - APB (83) in the west half, clock and reset (2) in the middle, TAP (5)
       and scan (66) in the east half
     - 156
     - 0.95
   * - north
     - 148
     - none
     - 0
     -

The stream pins are in bit order. The east edge is the densest, and its 702
pins take about one M4 track in six.

Spare cells
-----------

From release 1.2 the base layout of both grades carries spare cells, so that
a later change can be made on the metal layers alone. The plan below is set
by rule before any change is known, and both grades follow it.

Each spare stands in a cluster of 16 cells, 3.4 um wide over two abutting
rows. Every cluster holds the same cells.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx1``
     - 2
     - with NAND2 and NOR2, any function
   * - ``BUFx2``
     - 1
     - a longer wire or a larger fan-out
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any function, with the inverters
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a carry or a majority in one level
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - parity and compare
   * - ``AO22x1``
     - 2
     - a 2:1 select, or AND2 or OR2 in one stage
   * - ``SDFHx1``
     - 1
     - a register, as a scan flop like every other
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - hold the spare inputs low, and give constants to a change

The revision flow may also use a cell for another function, which widens
what a cluster can build: an AOI21 with two inputs joined is a NOR2, an
OAI21 with two inputs joined is a NAND2, and an XNOR2 with one input low is
an inverter.

All spares are LVT. LVT is the flavour of the flops and ties and of the
faster part of the logic, while most of the logic is RVT (in the 1.1 GHz
grade of release 1.6, 21,522 of the 80,221 cells are LVT, 57,481 RVT and
1,218 SLVT). A
spare gate usually adds a detour to the path that it joins, so it takes
LVT, the faster of the two flavours that do not count against the SLVT
limit.

Clusters are spread by two rules.

- One cluster stands on every 20 um square of a grid over the core's rows
  that has a free place for it.
- A square that holds at least 40 control registers after global placement
  (a dense square) gets four clusters instead, on a 10 um grid. Control
  registers are those of the APB registers, the dispatcher and the engines,
  leaving out each engine's sorted array and its target and data words.

The 20 um pitch is our choice. It keeps the nearest spare within about one
gate delay of wire from any logic at these clocks, and no timing run
derived it. Metal changes fall most often in control and configuration
logic, and the APB counters and registers hold many registers in a small
area, so one change there can need more gates than one cluster holds. The
settings ``spare_pitch`` and ``spare_dense_registers`` of the layout hold
both figures.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - clusters
     - 105
     - 104
   * - clusters in dense squares
     - 50, in 13 squares
     - 48, in 12 squares
   * - cells
     - 1,680 (2.1% of 80,221)
     - 1,664 (2.1% of 80,562)
   * - spare flops on ``clk``, on ``pclk``
     - 103, 2
     - 103, 1
   * - farthest free point of the rows from a cluster centre (Manhattan)
     - 20.0 um
     - 20.0 um

In the 1.1 GHz grade two of the 52 places in dense squares found no free
span, which leaves 50 dense clusters.

The spare-cell stage (``make layout-spares``) runs after global placement.
It puts each cluster at its grid point, on the nearest span of two abutting
rows that is free over the cluster's width, clear of the macros, their
halos and the channels. The detailed placement that follows legalizes the
clusters with every other cell.

- Gates keep dont-touch through every repair. All their inputs are on the
  cluster's low tie, and their outputs are open.
- Spare flops are not dont-touch, because the clock tree builder stops on a
  dont-touch sink. The tree therefore clocks them in the base, and a
  revision that uses one adds no sink to it. Each spare flop takes the
  clock of most registers in its square, captures the low tie and joins
  the scan chains.

After every stage (``spares``, ``stitch``, ``place``, ``cts``,
``global_route``, ``route``, ``final``) the flow writes
``spares_STAGE.json`` into the layout folder. It counts the spares by
master, the gates that are still tied, open and kept, and the flops on a
clock net. In release 1.6 the 1.1 GHz grade reads 1,680 cells at every
stage, 1,365 gates tied, open and kept, and 105 flops clocked, and the
1.2 GHz grade reads 1,664, 1,352 and 104. These counts are reports and do not stop the flow.
The placement picture draws the spares in a colour of their own.

Scan chains and test coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are stitched into the 32 chains with every other flop, and
the chains stay balanced. In release 1.6 the 1.1 GHz grade has 16,727
flops on its chains, 522 to 523 a chain, at most 0.14% from the mean
against the limit of 2%. The 1.2 GHz grade has 16,726, also 522 to 523 a
chain (0.13%).

The spares change test coverage in three ways.

- The chain flush tests the shift path of every spare flop, as of any other
  flop.
- A spare flop's D input is tied low, so capture always loads 0. Only a
  stuck-at-1 on D can be seen.
- The spare gates have their inputs tied and their outputs open, so none of
  their faults can be tested, by construction.

We estimated the share from the final netlist of each grade of release
1.2 by counting signal pins. A cluster's gates have 42 pins (two to four inputs and one
output each).

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - signal pins of the standard cells
     - 340,278
     - 339,827
   * - pins of the spare gates
     - 4,410 (1.30%)
     - 4,494 (1.32%)
   * - with stuck-at-0 on each spare flop's D and each low tie, and both
       faults of each open high tie
     - 1.36%
     - 1.39%

The figures count two stuck-at faults on every pin, without fault
collapsing, and leave out the 2,036 pins of the SRAM macros. They are
estimates. The project has no ATPG run, and this is a pin count, not a fault
simulation. A gate that a revision takes into use becomes functional logic
and can then be tested.

Clock tree
----------

The ``clk`` tree starts at a root buffer beside the pin in the middle of the
south edge and runs a trunk on M6 and M7 to the centre of the core. The
insertion delay must stay within 380 ps at SS in every mode. The farthest
sinks, the north corners and the clock pins of the north row, are 74 + 197 =
271 um of wire from the root. That wire costs about 100 ps with its
repeaters before any level of the tree (estimate).

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
     - cells
   * - root buffer
     - 30
     - SLVT
   * - trunk and wire to the farthest sinks (270 um)
     - 130
     - SLVT repeaters
   * - two upper tree levels
     - 80
     - SLVT
   * - two lower levels and leaves, fan-out about 16
     - 100
     - LVT
   * - reserve for the SRAM clock pins and the spread between corners
     - 40
     -
   * - total
     - 380
     -

Four levels of fan-out 16 reach 65,000 sinks, well above the flop count. An
all-LVT tree was estimated at 350 to 390 ps (see the design review, finding
R9), which is why the root, trunk and upper levels may be SLVT. Flops and the
lower levels are LVT, and SLVT stays within 32% of the cells. The SRAM clock
pins are taken off the net for tree synthesis and put back on the register
tree afterwards, so macros and flops are balanced.

Power and IR drop
-----------------

The power figures rest on the assumed SRAM power and are estimates.

.. list-table::
   :header-rows: 1

   * - load
     - count
     - each (mW)
     - total (mW)
   * - lock banks
     - 8
     - 2.5
     - 20
   * - context macros
     - 6
     - 2.5
     - 15
   * - header, snapshot and completion register files
     - 3
     - 1.0
     - 3
   * - macros
     -
     -
     - 38
   * - standard cells
     -
     -
     - 22
   * - total at TT
     -
     -
     - 60

The bumps are on a 50 um pitch, alternating VDD and VSS, at x = 25 + 50i and
y = 25 + 50j um from the south-west corner of the die, with VDD where i + j is
even. A die of about 150 x 200 um carries twelve bumps, six for each rail,
and the nearest bumps of one rail are 71 um apart. At 0.7 V, 60 mW is 86 mA a
rail, or about 14 mA for each VDD bump.

The limit is 3% a rail at 1.25 times the power of the peak workload. Static
drop is linear in current, so that is 3% / 1.25 = 2.4% at the workload's own
power. The IR check runs at the typical corner, so the budget is 2.4% of
0.7 V, which is 16.8 mV. The same share of the 0.63 V supply at SS would be
15.1 mV, but that is not the corner checked. From a bump to the farthest rail
16.8 mV / 14 mA allows about 1.2 ohm. marlin-cas is one level with the bumps
directly above it, so the whole 2.4% is its own.

.. list-table::
   :header-rows: 1

   * - layers
     - share
     - budget (mV)
   * - M8 and M9 meshes, the pad feed, V7 and V8
     - 0.9%
     - 6.3
   * - M5 to M7 straps, V5 and V6
     - 0.7%
     - 4.9
   * - M1 and M2 rails, V1 to V4
     - 0.8%
     - 5.6
   * - total
     - 2.4%
     - 16.8

The M8 and M9 meshes carry each bump's whole current sideways, 50 um to the
points midway between two VDD bumps and farther into the die's corners, so
they get the largest share. A VDD and a VSS strap pass under every
bump column and row, and each 20 um pad feeds its own net's M9 straps at
points about 2 um apart. The grid itself is described in the power grid
notes (Power grid).

Power is averaged between the ``workload_start_ns`` and ``workload_end_ns``
figures that the workload run prints, so the reset, the lock clear, the fill
and the drain do not lower it.

Speed grades
------------

The 1.2 GHz grade is the same RTL, outline, pins, bumps, grid, macros,
chains, TAP and BIST with the core clock at 833 ps: setup uncertainty 25 ps
(3%), crossing bounds of one period, the macro power scaled to 1.2 GHz
(2.73 mW for each 256-word macro, 1.1 mW for each smaller one), and the
port budgets unchanged in time. Its netlist is synthesized for 833 ps with
the crossing bounds left to layout, so that the sorted array's insertion
compare is built as a carry network rather than a chain; the 1.1 GHz grade
keeps release 1.0's netlist. Every limit of the 1.1 GHz grade holds at
833 ps. The throughput goal is in cycles and holds at either period.

Scan and memory BIST
--------------------

Scan is inserted by our own scripts on the placed database. Every flop of the
``clk`` and ``pclk`` domains becomes an SDFH scan flop, except the reset and
crossing synchronizers. The TAP stays off the chains, since it controls the
test modes.

- There are 32 chains, stitched in placement order after the first global
  placement. Once the clock tree is built they are ordered again, leaf net
  by leaf net, so that a shift path joins two flops of one leaf wherever it
  can and needs no hold buffer. With a mean length of L flops, every chain
  holds between 0.98 L and 1.02 L flops.
- A DLLx1 lockup latch is placed wherever a chain passes between ``clk`` and
  ``pclk``. It adds no shift stage.
- No chain ends on the first stage of a synchronizer.
- Clock gates are the kit's ICG cells behind one wrapper, with the test
  enable on ``scan_en``.
- ``scan_out`` is gated by ``scan_mode``.

ASAP7's scan flop has only an inverted output, so a chain may invert along
its length. The chain definition written by the flow gives each chain's
order, and the shift test predicts the output from it.

Each SRAM sits in a wrapper with a BIST multiplexer and a comparator. The
sequencer sends the address, the operation and a one-bit background to all
wrappers through one register stage in each. Each wrapper compares locally
and returns a registered fail flag. March C- takes about 10 x depth cycles,
so 2,560 cycles (2.3 us) for a 256-word macro. Entry, exit and the TAP
registers are given in the interface specification, sections Test access
port and BIST entry and exit.

Verification
------------

The lock protocol is model-checked in Murphi before the engine and lock bank
RTL is written, at two engines, two stripes and one bank. One model covers
the messages between engines, banks and memory, and one covers the lock bank
pipeline cycle by cycle. The models, what they leave out, and the
counterexamples that became tests are described in the model notes (Lock
protocol models).

The self-checking top-level testbench is written from the interface
specification alone, by someone other than the RTL's author, against a
reference model. Its runs are these.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - workload
     - every engine on uncontended eight-target transactions, with
       ``workload_start_ns`` and ``workload_end_ns`` printed around the
       power window
   * - throughput
     - uncontended four-target transactions with the 16-cycle memory, with
       ``txn_interval_cycles`` and ``engines`` printed
   * - random-traffic run
     - contended requests on few stripes, back-pressure on every channel and
       on ``rsp_tready``, a checker that accepts any serial order of
       overlapping requests
   * - lock-case run
     - self-aliasing stripes that must commit, two targets in one stripe, a
       release in the last cycles before a waiter's timeout, crosswise
       aliasing with staggered starts followed by a clean commit on the same
       stripes
   * - format run
     - malformed requests of every kind, duplicates and their index
   * - memory-error run
     - a failing read, a failing write, a failing restore write
   * - reset run
     - each reset alone in mid-traffic and at its minimum length, all
       together, from a random start state, in each cycle of a crossing,
       and an access in the first cycle after each reset
   * - BIST run
     - BIST requested through the TAP in mid-traffic with ``rsp_tready``
       low and a header in the skid register, every macro, a clean commit
       afterwards
   * - register run
     - APB registers and counters, ``SNAPSHOT``, ``ENGINE_EN``,
       ``LOCK_TIMEOUT``, error responses, ``IDCODE`` and ``BYPASS``

Sign-off runs every bench run on the synthesized and the routed netlist, so
the BIST run also proves BIST on the final netlist. Our own scripts add a
shift simulation through every chain of the routed netlist, a four-state
simulation in which no control output is unknown after reset, the
insertion-delay check in every mode at SS, and the check in CI that holds
the placed design to its floorplan and scan targets.

Decisions
---------

These points were settled during the design, beyond the plan.

- A read response other than OKAY fails the transaction with ``READ_ERROR``.
  Nothing is written, the locks are released, and the error takes precedence
  over a compare failure.
- The BIST boundary is at the port. A BIST start is accepted only when the
  input skid register is empty and no packet is open, so a header already
  taken into the skid register is always processed.
- Each reset synchronizer is followed by one timed flop that drives the
  synchronous resets, so an asynchronous assertion reaches every flop at the
  same edge.
- Requests that overlap in time may execute and complete in any order. The
  testbench's checker accepts any serial order of them (the interface
  specification, section Transaction outcome).
- When two requests alias crosswise on two lock entries, at least one of
  them ends in ``LOCK_TIMEOUT``. The other may acquire the released entry and
  then completes on its own merits. The lock-case run starts the two at
  different cycles to reach both outcomes.
- An engine waits for the acknowledgement of every release before it queues
  the completion, so a completion on the stream means that the request holds
  no lock.

Eight-engine derivative
-----------------------

The derivative ``marlin_cas_e8`` is the block with ``NUM_ENGINES`` = 8, the
count that the throughput plan assumes. It carries release 1.3's function
and every target of the 1.1 GHz grade except the instance count. Its RTL is the base with metal
revision 1's patch and one patch of its own, which sets the engine count,
drops the unused ``ENGINE_ID`` and gives the engine its scan ports
(``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, with top ``scan_in[4e+3:4e]``
driving engine e).

Sizes
~~~~~

Trial synthesis at eight engines (runs record Trial synthesis and the engine
count, run t1) gave more cells than one sign-off level fits on our machine
(about 110,000), so the derivative is built in two levels.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - engine
     - about 12,400 synthesized cells, 14,300 placed instances
     - difference between runs t1, t2 and t3, per engine
   * - block at eight engines
     - 119,470 synthesized cells, 134,323 placed instances
     - run t1
   * - core
     - 178.8 x 238.4 um (42,630 um²)
     - run t1, 4:3 at 63% starting utilization
   * - engine box
     - about 2,800 um²
     - about 2,000 um² of cells and taps (t1 less t2, over four) at about 70%
   * - eight engine boxes
     - about 22,400 um²
     - 8 x 2,800
   * - macros
     - 7,831 um²
     - the 17 macros of the base
   * - left for the top's own logic and channels
     - about 12,400 um²
     - 42,630 - 22,400 - 7,831, for about 5,000 um² of top cells
   * - top
     - about 35,000 placed instances
     - the plan's estimate, with the clock tree, repair buffers and spares

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - routing
   * - partition ``engine``
     - one engine with its four scan segments and spare cells, hardened once
     - signals on M1 to M5, supply pins on M6
   * - top ``marlin_cas_e8``
     - every other unit, the 17 macros, eight ``engine`` instances
     - signals on M1 to M7, crossing the engines on M6 and M7; M8 and M9
       power only

Every engine output leaves a register (checked below on the flat netlist),
and the inputs have the budgets given in Engine port budgets. The engine has
one ``clk`` pin, and its tree has a latency target. The top drives each
engine pin from a tap that leads the top's leaves by that latency, so
engine flops, top flops and macro pins are balanced. The insertion delay is
counted flat, from the ``clk`` port to the deepest engine flop, and stays
within 380 ps at SS. Each of the 32 chains starts at its engine segment
(segment c mod 4 of engine c / 4) and continues through the top's flops.
The static-drop limit of 2.4% at the workload's power is shared as 2.1% for
the top and 0.3% for the engine.

Shared resources at eight engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight engines at about 100 cycles a transaction give one uncontended
four-target transaction every 13 cycles, so every unit that the engines
share must carry that rate. The table gives what one transaction uses, the
demand at one transaction every 13 cycles, and what the RTL carries. The
capacities follow from the RTL: one grant a cycle at each arbiter, one
register stage at each port.

.. list-table::
   :header-rows: 1

   * - resource
     - use by one transaction
     - demand a cycle
     - capacity a cycle
     - occupancy
   * - request stream and ingress
     - 3 flits
     - 0.23
     - 1 flit
     - 23%
   * - dispatcher
     - 1 start
     - 0.077
     - 0.33 (header read, wait, start)
     - 23%
   * - context macros (single port)
     - 2 ingress writes, 2 engine reads of a target pair
     - 0.31
     - 1 access, ingress writes first
     - 31%
   * - header store (two ports)
     - 1 write, 1 read
     - 0.077 each
     - 1 write and 1 read
     - 8%
   * - lock crossbar
     - 4 acquires and 4 releases
     - 0.62 requests
     - 1 request a bank, 8 in all
     - 8%
   * - each lock bank
     - 1 request on average (8 over 8 hashed banks)
     - 0.077
     - 0.5, since every uncontended request writes
     - 15%
   * - memory read (AR, R)
     - 4 reads
     - 0.31
     - 1 read (AR register, R input register)
     - 31%
   * - memory write (AW, W, B)
     - 4 writes, AW and W taken together
     - 0.31
     - 1 write
     - 31%
   * - read data broadcast
     - 4 beats of 64 bits, to 8 engines and the snapshot store
     - 0.31
     - 1 beat
     - 31%
   * - snapshot store (two ports)
     - 4 writes, one for each read beat
     - 0.31
     - 1 write and 1 read
     - 31% of the write port
   * - completion queue and stream
     - 1 write, 1 beat
     - 0.077
     - 1 write and 1 beat
     - 8%

The occupancies leave the engines to set the throughput, as in the base.

- Memory port. The read and write arbiters grant one engine a cycle, and
  the AR, AW and W registers load every cycle while the fabric is ready, so
  the port carries one read and one write a cycle. A back-pressured channel
  fills a skid register and stops its arbiter. Each engine has an 8-entry
  tag FIFO, and a four-target transaction has at most 4 reads outstanding.
- Context read port. The six macros share one port, and an ingress write
  takes it first. An engine's read that meets a write waits a cycle, which
  at 31% occupancy is rare and costs no throughput.
- Lock banks. A bank serves requests that write one every two cycles (see
  Lock acquire latency), and every uncontended acquire and release writes.
  An engine has one lock request at a time, so the crossbar sees at most 8
  requests in a cycle.
- Snapshot store. Every read beat is written at {engine[3:0], target[2:0]},
  so eight engines use 64 of its 128 words. Reads come only from a restore
  after a write error.
- Completion queue. The arbiter takes one of nine sources (eight engines and
  the dispatcher) a cycle.

A bench trial of the derivative's RTL gave ``txn_interval_cycles`` 11.89 on
the throughput run with eight engines, which is 11.89 x 8 = 95.1 engine
cycles a transaction, 8.6% inside the goal of 104. At that rate the memory
channels and the context port run at 4 / 11.89 = 34%.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The partition's ports keep the protocols that they have in the base. Every
valid that has a ready is a valid and ready handshake, and the ready may
depend on the valid in the same cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - protocol
   * - reset
     - ``rst_n`` is active low and synchronous to ``clk``.
   * - dispatch
     - ``start_valid`` is a one-cycle pulse to an idle engine, with
       ``start_ctx`` and ``start_header`` in the same cycle.
   * - context read
     - ``ctx_rd_valid`` and ``ctx_rd_ready`` are a handshake.
       ``ctx_rd_data_valid`` marks the data and has no ready. The data
       are first sampled valid at the third rising ``clk`` edge after the
       handshake at the earliest, and one edge later for each ingress write
       that takes the context port.
   * - locks
     - ``lock_req_valid`` and ``lock_req_ready`` are a handshake.
       ``lock_rsp_valid`` has no ready. An engine has one acquire
       outstanding at a time, and its answer returns before the next
       acquire. Releases go out back to back to different banks, so their
       acknowledgements can return in another order, and the engine only
       counts them.
   * - memory read
     - ``ar_valid`` and ``ar_ready`` are a handshake, and ``ar_addr`` carries
       the full target address. ``r_valid`` has no ready, and the responses
       return in request order.
   * - memory write
     - ``w_valid`` and ``w_ready`` are a handshake, and ``w_addr`` carries the
       full target address. ``b_valid`` has no ready, and the responses
       return in request order.
   * - snapshot read
     - ``snap_rd_valid`` and ``snap_rd_ready`` are a handshake.
       ``snap_rd_data_valid`` marks the data and has no ready. The data
       are first sampled valid at the third rising ``clk`` edge after the
       handshake.
   * - completion
     - ``cpl_valid`` and ``cpl_ready`` are a handshake.
   * - configuration
     - ``lock_timeout`` is taken when the engine sends its first lock
       request. ``lock_retry`` is high for one cycle for each denied acquire.

The budgets come from the routed flat layout of the 1.1 GHz grade with
four engines, timed in the functional mode with the functional
constraints and the parasitics extracted at the end of the layout flow.
Setup is taken at SS and hold at SS and FF. Every figure counts from the mean clock arrival at
the registers (208.2 ps at SS), as the block's own port budgets do, and
leaves out the clock uncertainty. Since the top drives each engine's clock
from a tap that balances it with the top's leaves, the engine's mean
arrival equals the top's, and the figures carry over to the partition.

In the flat netlist only the registers keep their hierarchical names, so
the boundary is found from the connections. A combinational cell belongs to
engine e when every register that it reaches is one of engine e's, and an
input comes from the engine, or it is a repeater, or its inputs all come
from registers. The top's shared logic and repeaters then hand over to a
tree of the engine's own at one point for each port, as at the pin of the
hardened engine. A gate that reads another engine's register directly
belongs to an arbiter and stays in the top. The wire that crosses the
boundary is counted with the top.

- Input: outside is the latest arrival at the engine's first cell, and
  inside is the time from there to the engine's register, setup included.
- Output: inside is the arrival at the engine register's output pin, which
  includes that register's clock offset from the mean. Outside is the time
  from there to the top's register, setup and the capture clock's offset
  included.

Every net that leaves an engine is driven by one of the RTL's output
registers (231 nets an engine), and the generator stops on any other
driver. Only the constant outputs leave no register: ``ar_addr[2:0]``,
``w_addr[2:0]`` and the three spare bits of ``cpl`` are tied to 0.

The derivative's die is 238.4 / 202.2 = 1.18 times the base's in each
direction, and the top's logic grows where it serves every engine. A budget
is the flat outside part with three additions, rounded up to 5 ps:

- the distance part of the worst outside path (repeaters and wires) scaled
  by 1.18;
- 25 ps, one gate level, where the top's side grows with the engine count:
  the six ready arbiters (twice the requesters), the broadcasts (twice the
  loads), and every output, each of which feeds an arbiter, a select over
  the engines or the crossbar;
- 20 ps of margin for the engine's clock tap against the top's leaves and
  for the boundary rule, which can place one gate on either side.

``rst_n`` is the exception. The flat reset tree is shared with the top's
own flops, so its latest branch into an engine (605 ps) says nothing of an
engine pin that the top feeds from a branch of its own. Its budget is set
from the engine side instead: the engine keeps its flat inside part
(491 ps) and the 20 ps margin, and the top must reach every engine's reset
pin within 370 ps.

The hold budget of an input is its earliest flat arrival at either corner
less 20 ps. That of an output is the earliest arrival at the register's
output pin that the top's paths allow, negated, less 20 ps. Both are
rounded down to 5 ps and written with ``-min``. The flat timing script
``flow/engine_budgets.tcl`` measures every boundary point, and
``flow/engine_budgets.py`` finds the boundary and writes the budgets into
``constraints/engine/ports.sdc``. The table lists them with the flat
figures. Left in the engine is 909 - 27.3 - budget.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - dir
     - outside (ps)
     - inside (ps)
     - slack (ps)
     - budget (ps)
     - left in the engine (ps)
     - hold budget (ps)
   * - reset
     - ``rst_n``
     - in
     - 605
     - 491
     - 119
     - 370
     - 512
     - 25
   * - dispatch
     - ``start_ctx``
     - in
     - 184
     - 67
     - 643
     - 245
     - 637
     - 25
   * - dispatch
     - ``start_header``
     - in
     - 496
     - 151
     - 235
     - 595
     - 287
     - 10
   * - dispatch
     - ``start_valid``
     - in
     - 178
     - 557
     - 147
     - 200
     - 682
     - 0
   * - dispatch
     - ``idle``
     - out
     - 585
     - 170
     - 189
     - 660
     - 222
     - 10
   * - context read
     - ``ctx_rd_data_valid``
     - in
     - 130
     - 576
     - 179
     - 155
     - 727
     - 5
   * - context read
     - ``ctx_rd_even``
     - in
     - 515
     - 354
     - 177
     - 630
     - 252
     - 5
   * - context read
     - ``ctx_rd_odd``
     - in
     - 451
     - 256
     - 318
     - 560
     - 322
     - 5
   * - context read
     - ``ctx_rd_ready``
     - in
     - 528
     - 157
     - 206
     - 620
     - 262
     - 30
   * - context read
     - ``ctx_rd_entry``
     - out
     - 352
     - 162
     - 433
     - 425
     - 457
     - -5
   * - context read
     - ``ctx_rd_valid``
     - out
     - 598
     - 98
     - 186
     - 660
     - 222
     - 30
   * - locks
     - ``lock_req_ready``
     - in
     - 504
     - 405
     - 109
     - 555
     - 327
     - 15
   * - locks
     - ``lock_rsp``
     - in
     - 111
     - 690
     - 85
     - 135
     - 747
     - 0
   * - locks
     - ``lock_rsp_valid``
     - in
     - 105
     - 601
     - 179
     - 125
     - 757
     - 0
   * - locks
     - ``lock_req``
     - out
     - 674
     - 167
     - 114
     - 760
     - 122
     - 0
   * - locks
     - ``lock_req_valid``
     - out
     - 672
     - 160
     - 109
     - 755
     - 127
     - 30
   * - memory read
     - ``ar_ready``
     - in
     - 372
     - 404
     - 155
     - 435
     - 447
     - 30
   * - memory read
     - ``r_data``
     - in
     - 442
     - 122
     - 338
     - 545
     - 337
     - 25
   * - memory read
     - ``r_error``
     - in
     - 314
     - 103
     - 464
     - 395
     - 487
     - 55
   * - memory read
     - ``r_target``
     - in
     - 308
     - 99
     - 476
     - 395
     - 487
     - 50
   * - memory read
     - ``r_valid``
     - in
     - 148
     - 400
     - 392
     - 175
     - 707
     - 0
   * - memory read
     - ``ar_addr``
     - out
     - 440
     - 168
     - 293
     - 520
     - 362
     - 0
   * - memory read
     - ``ar_target``
     - out
     - 280
     - 147
     - 472
     - 360
     - 522
     - 5
   * - memory read
     - ``ar_valid``
     - out
     - 588
     - 105
     - 191
     - 665
     - 217
     - 30
   * - memory write
     - ``b_error``
     - in
     - 270
     - 419
     - 207
     - 350
     - 532
     - 30
   * - memory write
     - ``b_target``
     - in
     - 495
     - 290
     - 154
     - 600
     - 282
     - 25
   * - memory write
     - ``b_valid``
     - in
     - 104
     - 516
     - 266
     - 125
     - 757
     - 0
   * - memory write
     - ``w_ready``
     - in
     - 354
     - 392
     - 165
     - 415
     - 467
     - 35
   * - memory write
     - ``w_addr``
     - out
     - 440
     - 168
     - 293
     - 520
     - 362
     - 0
   * - memory write
     - ``w_data``
     - out
     - 339
     - 158
     - 403
     - 390
     - 492
     - 0
   * - memory write
     - ``w_target``
     - out
     - 280
     - 147
     - 472
     - 360
     - 522
     - 5
   * - memory write
     - ``w_valid``
     - out
     - 577
     - 160
     - 156
     - 650
     - 232
     - 40
   * - snapshot read
     - ``snap_rd_data``
     - in
     - 305
     - 223
     - 378
     - 380
     - 502
     - 5
   * - snapshot read
     - ``snap_rd_data_valid``
     - in
     - 104
     - 582
     - 196
     - 125
     - 757
     - 0
   * - snapshot read
     - ``snap_rd_ready``
     - in
     - 485
     - 189
     - 210
     - 555
     - 327
     - 20
   * - snapshot read
     - ``snap_rd_target``
     - out
     - 243
     - 94
     - 547
     - 305
     - 577
     - 0
   * - snapshot read
     - ``snap_rd_valid``
     - out
     - 570
     - 116
     - 207
     - 650
     - 232
     - 20
   * - completion
     - ``cpl_ready``
     - in
     - 440
     - 411
     - 131
     - 520
     - 362
     - 40
   * - completion
     - ``cpl``
     - out
     - 332
     - 165
     - 400
     - 410
     - 472
     - -15
   * - completion
     - ``cpl_ctx``
     - out
     - 201
     - 109
     - 582
     - 260
     - 622
     - -5
   * - completion
     - ``cpl_valid``
     - out
     - 649
     - 104
     - 131
     - 715
     - 167
     - 15
   * - configuration
     - ``lock_timeout``
     - in
     - 477
     - 156
     - 306
     - 555
     - 327
     - 25
   * - configuration
     - ``lock_retry``
     - out
     - 438
     - 132
     - 326
     - 525
     - 357
     - 25

Six ports get less in the engine than their flat inside part. The flat
figures are worst cases over all bits of a port, and the worst outside and
worst inside need not fall on one bit, so each shortfall is what the
partition must win back on some bit, by placing its input and output
registers at their pins.

.. list-table::
   :header-rows: 1

   * - port
     - flat inside (ps)
     - left (ps)
     - short by (ps)
   * - ``ctx_rd_even``
     - 354
     - 252
     - 102
   * - ``lock_req_ready``
     - 405
     - 327
     - 78
   * - ``cpl_ready``
     - 411
     - 362
     - 49
   * - ``lock_req``
     - 167
     - 122
     - 45
   * - ``lock_req_valid``
     - 160
     - 127
     - 33
   * - ``b_target``
     - 291
     - 282
     - 9

For ``lock_req`` and ``lock_req_valid`` the flat inside part is a clock
offset of 15 to 27 ps and a slow clock-to-output, since each register
drives the crossbar's bank compare and the engine's own logic on one net.
In the partition the register drives its pin, and the top buffers the
crossbar's load. The others need the engine's inside paths shorter than
the flat placement left them.

One-cycle loops
~~~~~~~~~~~~~~~

Six ready inputs close a loop through the top within one cycle. The valid
of an engine (with ``lock_req`` for the crossbar's bank select) enters an
arbiter in the top, whose grant returns as the ready of every engine,
including the one that launched it. Each pair of engines is such a path,
16 pairs in the base and 64 in the derivative. We budget both ends. The
valid's output budget covers the top and the capturing engine, and the
ready's input budget covers the launching engine and the top. The table
gives the worst pair of each loop in the flat layout (launch from the mean
clock arrival to the valid register's output pin, top to the ready's
engine cell, capture from there to the register, setup included). The
last column is the flat slack less 18% of the top part, one gate level
(25 ps) and the 20 ps margin, an estimate for eight engines.

.. list-table::
   :header-rows: 1

   * - ready
     - registers at the far end
     - engine pairs
     - worst pair
     - launch (ps)
     - top (ps)
     - capture (ps)
     - slack (ps)
     - slack grown (ps)
   * - ``ctx_rd_ready``
     - ``ctx_rd_valid``
     - 16
     - 0 to 1
     - 95.1
     - 418.0
     - 147.8
     - 220.8
     - 101
   * - ``lock_req_ready``
     - ``lock_req_valid``, ``lock_req``
     - 16
     - 0 to 3
     - 148.8
     - 298.0
     - 326.0
     - 109.0
     - 11
   * - ``ar_ready``
     - ``ar_valid``
     - 16
     - 2 to 3
     - 102.5
     - 176.0
     - 404.4
     - 198.9
     - 122
   * - ``w_ready``
     - ``w_valid``
     - 16
     - 0 to 3
     - 159.8
     - 178.7
     - 378.4
     - 164.7
     - 88
   * - ``snap_rd_ready``
     - ``snap_rd_valid``
     - 16
     - 0 to 2
     - 104.0
     - 381.0
     - 186.3
     - 210.4
     - 97
   * - ``cpl_ready``
     - ``cpl_valid``
     - 16
     - 1 to 3
     - 101.4
     - 238.2
     - 411.0
     - 131.1
     - 43

The lock loop is the tightest, at 109 ps in the flat layout and about
11 ps after growth (estimate). It cannot be registered, because the
acquire already reaches its grant by cycle 7 at worst, the limit (see Lock
acquire latency), and a register stage on the request or the ready would
add a cycle. The derivative's floorplan must therefore keep the crossbar band
next to the engines' lock request pins, and the partition must place its
``lock_req`` and ``lock_req_valid`` registers at those pins.

In the flat netlist 107 further nets leave an engine output register
through a top repeater and come back into the same engine (``lock_req``,
``snap_rd_target``, the valids). They carry no top logic and are internal
to the hardened engine, so they are no ports.

The measurement leaves these out:

- the scan modes and the BIST mode, and the scan ports, which the base
  engine does not have;
- the partition's own parasitics and clock, since the engine is not yet
  placed, so every growth figure above is an estimate;
- sign-off's extraction, because the base's sign-off parasitics were not
  kept, so the router's own extraction was used at both corners.
