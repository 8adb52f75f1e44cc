Eight-engine derivative
=======================

The derivative ``marlin_cas_e8`` has eight engines and is built in two
levels (specification, section Eight-engine derivative). The engine is
hardened once as the partition ``engine`` and placed eight times in the
top. This record holds the trial synthesis and the outline (t-e8), the
floorplan fit (fit-e8), the partition's layouts (n1, n2) and its sign-off
runs (h1 to h8 and the record run e1), the top's function sign-off (fn-e8),
and the top's layout attempts A to F, none of which routes.

Trial synthesis and the outline: t-e8
-------------------------------------

We synthesized the derivative's patched copy with the base's recipe at
909 ps in three ways: flat, the top with the engine as a black box, and the
engine alone. The trial calls the synthesis script directly and writes to
``build/e8_trial/``. The top and the engine were then made again by the
levels' own targets, the engine on its port budgets
(``constraints/engine/ports.sdc``).

.. list-table::
   :header-rows: 1

   * - netlist
     - made by
     - cells
     - registers
     - area, macros included (um²)
   * - flat, eight engines
     - trial
     - 119,153
     - 27,202
     - 24,834
   * - top, engines as black boxes
     - ``make synth DERIVATIVE=e8``
     - 26,725 and 8 black boxes
     - 7,272
     - 11,613
   * - engine, no port budgets
     - trial
     - 11,325
     - 2,492
     - 1,611
   * - engine on its port budgets
     - ``make synth DERIVATIVE=e8 LEVEL=engine``
     - 11,463
     - 2,492
     - 1,622

Run t1 (runs record Trial synthesis and the engine count) had recorded
119,470 cells and 27,193 registers on the RTL of its time. The flat
netlist is still above the 110,000 cells at which one sign-off level fits
our machine, so the derivative stays in two levels. The two levels together
come to 26,725 + 8 x 11,463 = 118,429 cells.

The outline follows the base's rule: a 4:3 core at 63% starting
utilization, counting the cells of both levels after scan swap (the top's
4,496 um² and 1,804 um² for each engine, 18,926 um² in all), the taps
(144 um²) and the macros (7,831 um²). The rule gives a core of
178.956 x 238.680 um. The floorplan fit widened it by four sites, to
179.172 x 238.950 um, where the engine columns fit. The die is then
183.492 x 243.270 um, 44,638 um² against the locked limit of 46,000 um²,
at a starting utilization of 62.83%.

Floorplan fit: fit-e8
---------------------

``make e8-floorplan-fit DERIVATIVE=e8`` places the macros and the eight
engine boxes, sizes the channels and bands between them, and counts every
bus between the engines and the top against the routing tracks that it
crosses. It fails when a count passes its limit or when no die within the
locked limit holds the plan. The limits are 70% of the free tracks of one
layer over an engine and across each row, and 65% of a region's free area
for the top's logic.

- The engines stand in two columns of four around a vertical memory spine
  8.28 um wide. The west column is placed as drawn (R0) and the east column
  mirrored (MY), so the memory read, memory write and snapshot read pins of
  every engine (346 pins on M4) face the spine. The memory port's registers
  stand in a 4 um strip beside their pins on the east edge.
- The dispatch and context read pins (439 on M5) are on each engine's north
  edge. The first row faces the six context macros and the header store on
  the north edge across a band of 3.49 um.
- The lock, completion, configuration, clock, reset and scan pins (128 on
  M5) are on the south edge. The last row faces the crossbar band
  (3.46 um) and the lock banks on the south edge, with the completion queue
  in the south-west corner and the snapshot store between the bank groups.
- The ingress registers stand in a west column of 8.3 um beside the request
  pins. The engine rows are 1.08 um apart.

The fit's report (``build/marlin_cas_e8/layout/floorplan_fit.txt``)::

    fit:  core 179.172 x 238.950 um, die 183.492 x 243.270 um (44638 um2, limit 46000), starting utilization 62.83%
    engine box 79.272 x 36.180 um (2868 um2, core at 69.25%), slot 79.59 x 36.42 um
      region south    logic    1539 um2 in    2368 um2 (65.0%)
      g_engine[4].u_engine   M6    0/ 482 (  0.0%)  M7  676/1045 ( 64.7%)
      g_engine[5].u_engine   M6  106/ 482 ( 22.0%)  M7  676/1045 ( 64.7%)
      row 1: memory spine 812 nets on 383 tracks (212.1%), cut across the core 1972 on 3047 (64.7%)
      row 2: memory spine 639 nets on 383 tracks (166.8%), cut across the core 1991 on 3047 (65.3%)
      context band 3.49 um: 478 nets across, 2771 tracks (17.3%)
      crossbar band 3.46 um: 604 nets across, 2185 tracks (27.6%)
      engine east  edge: 346 pins on 753 tracks (2.18 a pin)

The spine's own tracks cannot carry the vertical nets of the memory port
and the snapshot store (up to 212% of them in row 1). The fit therefore
counts each cut across the core whole, with the buses over the row's
engines on M7, and the worst cut is at 65.3%. Engines 4 and 5, in the third
row, carry the most on M7 (64.7%), since the lock, completion and
configuration buses of the rows above and the context broadcast to the row
below all cross them. M6 over the east column holds the wires from
the spine to the memory port pins (22.0%). The top's logic in the south
region, the crossbar band and the channel between the bank groups, takes
65.0% of its free area, exactly the limit.

The first fit sized the engine box from the netlist, and the fit now reads
the box from the partition's abstract, which snaps to its own pin grid.

.. list-table::
   :header-rows: 1

   * - figure
     - box from the netlist
     - box from the abstract
   * - engine box
     - 79.002 x 36.180 um
     - 79.272 x 36.180 um
   * - memory spine
     - 8.58 um
     - 8.28 um
   * - worst M7 over an engine
     - 64.9%
     - 64.7%
   * - worst cut across the core
     - 65.0%
     - 65.3%
   * - spine's own tracks, worst row
     - 204.6%
     - 212.1%
   * - die
     - 44,638 um²
     - 44,638 um²

Plans that did not fit:

- The plan's first floorplan, two rows of four engines of 40 x 63 um
  between the base's macro rows, was worked by hand in the design review
  (rows D1 and D2). Such a box starts at 79%, four of them take 160 of the
  core's 178.8 um, and the rows leave about 8 um of height. Their memory
  buses would cross a row's engines on M6 at about 88% of its free tracks.
  The fit does not model this arrangement.
- The fit's bad case (``make e8-floorplan-fit-bad``) turns the engine square
  and its memory pins to the west edge. It fails as it must, and no die
  within the limit holds it::

    fit:  core 181.926 x 242.730 um, die 186.246 x 247.050 um (46012 um2, limit 46000), starting utilization 60.93%
    FAIL engine rows are 63.3 um taller than the room between the macro rows
    FAIL south logic at 82% of its free area
    FAIL M7 over g_engine[4].u_engine at 96%
    FAIL memory_read of g_engine[0].u_engine faces west, its unit east
    FAIL no plan fits a die within 46000 um2

Engine partition
----------------

Layout
~~~~~~

The partition's flow (``flow/engine.mk``, ``make ... DERIVATIVE=e8
LEVEL=engine``) sizes the box from the engine's cells after scan swap and
its taps at 70%, with the pin plan's aspect of 0.44, and gives a core of
77.112 x 34.020 um and a die of 79.272 x 36.180 um (2,868 um²) at 69.25%.
The 913 signal pins face the units that they join: 439 on the north edge
and 128 on the south edge on M5, 346 on the east edge on M4. Signals route
on M2 to M5, and the M6 straps of VDD and VSS are the supply pins. Each of
the four scan segments holds 627 flops, the engine's 2,492 and 16 spare
flops. The 226 spare cells stay tied, open and kept through every stage.

The stage figures are the flow's own, at SS for setup and FF for hold, of
layout n2 (the one signed off).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other figures
   * - placement with repair
     - +27.3
     -
     - 13,322 cells, 75.1% of the core
   * - clock tree and repair
     - +10.0
     - +16.0
     - 54 clock buffers, SLVT 5.4%
   * - global routing and repair
     - +10.1
     - +16.0
     - 0 overflowed edges, 13,600 cells, SLVT 6.9%, 76.5% of the core
   * - detailed routing
     -
     -
     - 0 router violations
   * - final, extracted parasitics
     - +3.9
     - +13.6
     - hold at SS +32.1 ps

The clock tree has three levels of SLVT buffers from a root in the middle
of the box, and is held to a latency target of 110 +/- 10 ps, which the
top's taps lead by. ``make engine-clock-report`` on the routed database
and its parasitics reads the same in every mode::

    func     sinks  2508 (untimed 0)  insertion 117.6 ps  earliest 109.1  mean 113.3  skew 8.4 ps  target 110 +- 10 ps

Its bad case, a target of 50 ps, fails as it must.

Sign-off runs
~~~~~~~~~~~~~

Layout n1 stands for the builds with the M5 straps at 5.4 um, which
sign-off read in h1 to h4. Layout n2 has them at 2.7 um and is the one
that e1 signs off. Every run below is ``signoff run
signoff/marlin_cas_e8_engine.toml``, each subset with an ``--out`` folder
of its own.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - checks
     - result
   * - h1
     - n1
     - ``--only`` the timing checks
     - pass; setup +21.5 ps at SS, hold +13.1 ps at FF
   * - h2
     - n1, after the scan fix
     - ``--only equiv,rtl,structure``
     - pass; 310 of 310 outputs and 2,507 of 2,507 registers proved equal
       to the synthesis and to the RTL
   * - h3
     - n1
     - whole run
     - bench, gatesim, coverage, mutants, power and ir failed: the
       configuration lacked the macros' models that the top's bench needs.
       Its report was overwritten by e1, which writes to the same folder
   * - h4
     - n1
     - ``--only bench,power,ir`` with the macros' models
     - bench 11 of 11 runs, power 5.031 mW; ir failed (VDD 0.379%, VSS
       0.331%, at most 0.3%)
   * - h5
     - n2
     - ``--only`` equiv, rtl, placement, grid, routing, power, ir, slack,
       clocks, electrical
     - pass; setup +17.4 ps at SS, hold +13.9 ps at FF, IR VDD 0.191%, VSS
       0.217%, power 5.033 mW, utilization 76.5%
   * - h6
     - n2
     - ``--only`` the remaining checks but mutants
     - pass; coverage 100% of lines and branches, gatesim 22 of 22, DRC
       0 violations beyond the stock markers (18,310), LVS 7 of 7
   * - h7
     - n2
     - ``--only mutants``
     - pass; 28 of 30 (bar 26), 19 of 20 in control logic (bar 14)
   * - h8
     - n2, placed
     - ``--early`` on the placed DEF
     - pass
   * - e1
     - n2
     - ``make signoff-level DERIVATIVE=e8 LEVEL=engine
       SIGNOFF_FLAGS=--record``: the whole run and the project's own checks
       of the level
     - **SIGNOFF PASS**, 26 passed; frozen, macros, antenna, rebuilt,
       levels, goals, faults and record do not apply. Every own check
       passes and every bad case fails

e1 ran in the working build on n2 as h5 to h7 had read it, and gave their
figures again: setup +17.4 ps at SS, hold +13.9 ps at FF, IR drop 0.191%
on VDD and 0.217% on VSS, 5.033 mW, coverage 100% of lines and branches,
mutants 28 of 30 and 19 of 20 in control logic. Its figures are in
``runs/signoff.csv``. The end of its log::

    SIGNOFF PASS marlin_cas_e8_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    engine-clock-report-bad: failed as expected
    spare check: 7 stages met, 0 missed
    layout-spare-check-bad: failed as expected
    hier-equivalence-bad: the faulty netlist was found not equivalent, as expected

The level's own checks are the clock report's bad case, the spare count
after every stage and its bad case, and the equivalence of the routed
netlist with the engine's RTL, which the equivalence checker proved, and
its bad case (the D and SI nets of one flop swapped).

Supply straps
~~~~~~~~~~~~~

The partition's share of the static drop is 0.3% at the workload's power.
In h4 the drop peaked next to clock leaf buffers, which draw about 40 uA
each from the M1 and M2 rails, with the M5 straps 5.4 um apart::

    drop/VDD fail 0.37857 % (at most 0.3), 2.65 mV at clkbuf_leaf_2_clk (15.282, 5.13)
    drop/VSS fail 0.33114 % (at most 0.3), 2.32 mV at clkbuf_leaf_8_clk (4.374, 17.28)

We halved the M5 strap pitch to 2.7 um (``flow/engine/settings.tcl``),
which keeps the old straps where they were and adds one between each pair.
The drop fell well below the share, and timing and power hardly moved.

.. list-table::
   :header-rows: 1

   * - figure
     - n1, M5 at 5.4 um (h1, h4)
     - n2, M5 at 2.7 um (h5)
   * - IR drop, VDD
     - 0.379% (2.65 mV)
     - 0.191% (1.33 mV)
   * - IR drop, VSS
     - 0.331% (2.32 mV)
     - 0.217% (1.52 mV)
   * - power at TT on the workload
     - 5.031 mW
     - 5.033 mW
   * - setup at SS, hold at FF
     - +21.5 ps, +13.1 ps
     - +17.4 ps, +13.9 ps

At 1.25 times the workload's power the worse rail reads 0.27%. The top
takes the other 2.1% of the block's budget.

Scan segment ends after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in the base, the segments are ordered again by clock leaf once the tree
is built, and each segment's end then moves to its new last flop. In an
early build the end was moved through a buffer between the old last flop
and ``scan_out`` that also drove functional logic. That logic was then
reconnected to the new last flop, and the equivalence check of the routed
netlist failed. The report of that run was not kept.

``flow/engine/scan_order.tcl`` now walks back from the port and cuts the
segment at the pin nearest to the flop whose cells up to the port serve the
port alone and invert an even number of times. Cells that also drive logic
stay with the old flop.

.. list-table::
   :header-rows: 1

   * - check
     - first re-stitch
     - after the fix
   * - sign-off ``equiv`` and ``rtl``
     - failed (report not kept)
     - pass, 5 of 5 each, in h2, h5 and e1
   * - the equivalence checker on the routed netlist (``make
       hier-equivalence-engine``)
     - not run
     - proved equal in e1; its bad case, the D and SI nets of one flop
       swapped, is found not equal

Sign-off's ``equiv`` compares with ``scan_en`` at 0 and leaves
``scan_out`` out, so the segments themselves are checked by the scan shift
simulation through both levels, which has not run yet.

Top: function sign-off, fn-e8
-----------------------------

``make signoff-design DERIVATIVE=e8`` runs sign-off's lock, design, bench,
coverage and mutants on the top's RTL with eight engines.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16 items, every run passes; ``txn_interval_cycles`` 11.89 with
       8 engines, 95.1 engine cycles a transaction against at most 104
   * - coverage
     - lines 99.83%, branches 99.67%
   * - mutants
     - 26 of 30 (bar 26), 17 of 20 in control logic (bar 14)

The surviving mutants are listed in the derivative's README (``e8/``).
``make e8-bench`` and ``e8-proof`` gave the same throughput, and the
retry counter's proof at eight increments a cycle passes while its bad case
fails.

Top layout
----------

The floorplan, grid, scan swap, global placement, spare cells, chain
stitch, placement and clock tree stages run clean. Four attempts reached
global routing and stopped there, as the flow does on overflow, before
detailed routing; attempt E passes global routing and stops in detailed
routing. The figures are the flow's own, the clock figures on
placement parasitics. Attempts A to C are in the table; attempt D is the
committed flow and is described after it.

.. list-table::
   :header-rows: 1

   * - stage
     - attempt A
     - attempt B
     - attempt C
   * - placement with repair, setup at SS
     - +50.8 ps
     - +57.5 ps
     - +56.5 ps
   * - clock tree and repair, setup at SS and hold at FF
     - +9.0 ps, +10.1 ps
     - +5.0 ps, +10.1 ps
     - +25.7 ps, +10.1 ps
   * - clock buffers
     - 269
     - 273
     - 427
   * - engine ``clk`` pins after the port
     - 167.5 to 176.1 ps
     - 167.2 to 177.1 ps
     - 173.8 to 177.6 ps
   * - worst error of an engine's lead (tolerance 10 ps)
     - -9.0 ps
     - -8.6 ps
     - -16.0 ps
   * - top's registers and macro pins, mean
     - 280.4 ps
     - 281.8 ps
     - 274.9 ps
   * - insertion delay to the latest sink, engines' registers included
     - 300.3 ps
     - 302.1 ps
     - 295.2 ps
   * - global routing and repair, setup at SS
     - -154.3 ps (TNS -10,235 ps)
     - -183.5 ps (TNS -5,480 ps)
     - -84.8 ps (TNS -6,317 ps)
   * - global routing and repair, hold at FF
     - +10.5 ps
     - +6.4 ps
     - -7.6 ps (TNS -85.8 ps)
   * - overflowed gcell edges
     - 10
     - 36
     - 20
   * - worst setup path
     - engine 1's ``ar_valid`` through the read arbiter to
       ``u_mem_port.ar_out_beat[7]``
     - the reset from ``u_core_reset.timed_q`` to engine 4's ``rst_n``
     - ``u_mem_port.write_count[13]`` to ``u_mem_port.mem_wdata[40]``

Placement repair left every register in time in all three attempts, and
the insertion delay stays far under 380 ps. In A and B the taps brought
each engine's pin within the 10 ps that the engine's latency of 113.3 ps
allows. In C the top's own registers came earlier, and every engine's pin
was 12 to 16 ps late against them, which the flat timing must judge.

In every attempt the overflow lies in the 1.08 um gap between the second
and third engine rows, around the spine (attempt A, ``route.log``)::

    after design repair: setup WNS -154.3 ps at SS
    overflowing gcell edges: 10
      3 edges in the 10 um square at (70, 120) um
      3 edges in the 10 um square at (80, 120) um
      2 edges in the 10 um square at (100, 120) um

Setup fell by 110 to 190 ps from the clock tree stage once the nets were
timed on their global routes. In attempt A the worst path spends 838 ps in
the top after engine 1's ``ar_valid`` pin, where the specification budgets
665 ps outside the engine for that port. In attempt B the reset leaves its
synchronizer's register at 373 ps, clocked late, and reaches engine 4's pin
at 958 ps, where the specification gives the top 370 ps from the mean
clock arrival (282 ps).

Attempt D took three changes, each from what C showed:

- The router's repair buffered every net that crosses an engine against
  crosstalk, which no limit asks for. One repair pass on global routes had
  added 7,889 buffers and tripled the overflow. With that repair off (the
  router's own setting, in ``tools/``), global placement grew the top's
  cells by 8% in place of 35%.
- The 709 nets that reach four or more engines (context reads, memory read
  data, snapshot data) get a planned tree, one buffer at the driver and
  one over each engine column, running straight down over the engines on
  M7. This replaced about 4,500 placement buffers.
- The halo around the engines went to 0 and the rows in the 1.1 um gaps
  between engine rows were cut, since cells there had overflowed.

.. list-table::
   :header-rows: 1

   * - stage, attempt D
     - figure
   * - placement with repair
     - 35,164 cells, setup +56.5 ps
   * - clock tree and repair
     - setup +31.7 ps, hold +10.1 ps, the top's skew 37.3 ps, insertion
       300.8 ps to the latest engine register
   * - engine clock taps
     - within 8.7 ps while tuned, 12.3 ps late after hold repair (tolerance
       10 ps)
   * - global routing and repair
     - 40,457 cells, 14 overflowed edges, setup -85.6 ps (TNS -1,194 ps),
       hold +6.3 ps at FF
   * - detailed routing, a trial past the gate
     - 52,409 violations, nearly all on M6 and M7 between x = 80 and 100 um

The congestion picture (``doc/congestion_e8.png``, ``make e8-pictures``)
shows the cause. The memory spine between the engine columns is 8.3 um
wide, and the fit's own count puts 773 to 812 vertical nets of the memory
port there against 383 tracks of its own. The rest cross the engines
beside the spine on M6 and M7, which then run at 125% and more over the
inner half of engines 0 to 5. The worst setup path is the memory port's
write and address arbitration over eight engines, whose routes zigzag
along the spine.

This is the case of review row D2: the fit had reported the spine at about
200% of its tracks without failing on it.

Attempt E kept the engine, the die and the utilization, and changed what
loads the spine. Counting the global routes across each engine row put
the spine corridor at 95 to 100% of its vertical tracks, for two reasons.
The planned trees of the memory read and snapshot data ran one trunk down
each engine column, and since both columns face the spine, every such bit
had two wires side by side there (about 226 nets), where the fit counts
one. And the memory port's write-address logic gathered at the north end
of the spine and its read-address logic at the south end, so partly merged
address signals crossed every row. The changes:

- the memory port's pins are ordered along the east edge by the rows that
  use them: the upper halves of ``mem_wdata`` and ``mem_wstrb``, then
  ``mem_aw*``, ``mem_ar*`` and ``mem_b*``, then the lower halves, spread
  over the engine block's height, and ``mem_r*`` in the 45 um below it;
  each bus keeps its bit order, but the write data and strobes stand in
  two runs either side of the address pins;
- a broadcast net whose engine pins face the spine from both columns gets
  one trunk down the spine.

An unmirrored east column was weighed and left: synthesis merges the
memory port's requests in groups that mix engines of both columns, so the
merge would cross the east engines sideways.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt D
     - attempt E
   * - fit, spine nets by engine row on 383 tracks
     - 773, 812, 639, 348
     - 0, 556, 651, 348
   * - placement
     - 35,164 cells, +56.5 ps
     - 35,044 cells, +37.5 ps
   * - clock tree and repair, setup and hold
     - +31.7 ps, +10.1 ps
     - +16.9 ps, +10.0 ps
   * - insertion delay, the top's skew
     - 300.8 ps, 37.3 ps
     - 298.3 ps, 38.6 ps
   * - engine clock taps after hold repair (tolerance 10 ps)
     - 12.3 ps late
     - 12.1 ps off
   * - global routing: overflowed edges
     - 14
     - 0
   * - global routing: setup at SS, hold at FF
     - -85.6 ps (TNS -1,194 ps), +6.3 ps
     - +21.0 ps (TNS 0), +10.1 ps
   * - gcells over their free tracks (congestion picture)
     - 31,037
     - 22,051
   * - detailed routing
     - 52,409 violations (a trial past the gate)
     - 34,362 violations

Global routing now passes its gate, and the worst path is a lock response
into engine 2 at +21.0 ps. Detailed routing still leaves 34,362
violations, 28,699 of them between x = 78 and 108 um and y = 80 and
170 um, on M2 to M7, mostly shorts and end-of-line spacing, and the router
reports that the layout does not close. Centring the memory arbiters moved
the crowding to the middle of the spine rather than removing it, and the
global router's model of the spine is more generous than the detailed
router.

The miss stands in ``signoff/pending`` (``e8_route_router_violations``).
CI runs the top's routing stage as far as it goes (``make e8-route-ci``)
and judges it against that row; without the row the gate fails, as it did
once on attempt E. The next attempt needs more vertical room in the spine
or the memory traffic split between two corridors. The outline at 63%
starting utilization leaves at most 5.6 um of width under the die limit,
and a second corridor changes the engine's pin plan and therefore the
partition, which signed off as it stands (e1).

Not run on the top: detailed routing to zero violations, fill and the
final database, the top's GDS with the engines merged (``make e8-gds``;
the merge itself was tried on the trial route and matched the engine's
GDS cell for cell), the clock report on extracted parasitics (``make
e8-clock-report``), the hand-off views, the IR drop of the top's share
(2.1%), and every sign-off check that needs a layout. ``signoff run
--early`` on the placed DEF passes its five checks.

Probes after attempt E
----------------------

Three probes looked for the cause of the gap between global routing (0
overflow) and detailed routing (34,362 violations). None is a layout
attempt of its own, and the committed flow still builds attempt E: the
setting that they use, ``route_layer_adjustments`` (the share of each
layer's tracks that global routing holds back), is empty there.

Timing on the first global routes of attempt E (probe p1, the placed and
clock-tree database of attempt E, global routing alone, then
``report_checks``): setup -309.1 ps at SS against +16.9 ps on the
placement estimate after the clock tree, 544 failing endpoints, all but a
few in the memory port: 220 ``mem_wdata`` registers, 64 ``r_data``, 59
``ar_out_beat``, 39 ``aw_out_beat``, 23 ``read_tags``. The worst path to
``mem_wdata[38]`` (-164.2 ps) runs from a write counter through a select
signal buffered to 63 and 64 loads, then an ``AO332x1`` merge cell in the
spine that drives 22 fF (167 ps) towards the write registers by the east
pins; the worst ``r_data`` path (-180.1 ps) has an ``OA331x1`` driving
21.5 fF (183 ps). The placement estimate times every signal wire on M6 and
M7 (the only layers over the engines); global routing puts these spine
nets on the layers below as well, and they come out far slower.

What repair then does to the spine (attempt E's log): the router's own
estimate of demand that detailed routing cannot fill (its warning
GRT-9012) rose from 6,212 tracks over 115% on the first global routes, a
level at which, by that estimate, most dies close, to 45,724 after the
three repair rounds, at which it expects one ASAP7 die in four to close.
The repairs added about 3,400 cells: 527 buffers from design repair, 1,357
from setup repair, and 1,560 hold buffers, most after setup repair had
sped up paths that share cells with the slow ones. The crowding peaks at
x 99 um, y 124 um, in the spine between engine rows 1 and 2, where the
fit counts 556 and 651 nets on 383 tracks.

Probe F1, the same placement (its placed DEF is byte for byte attempt
E's) with global routing holding back 30% of M6 and M7 and 15% of M2 to
M5: global routing overflows 18,593 gcell edges, 400 to 530 of them in
each 10 um square from x 80 to 110 um and y 90 to 140 um, and setup ends
at -48.1 ps after the three rounds; detailed routing did not start. So
attempt E's 0 overflow came from counting every track as usable, which the
detailed router does not reach in the spine; the demand itself exceeds
what the spine and the inner halves of the engines beside it can carry.
F1 added 3,229 hold buffers.

Probe F2 widened the spine to the die limit: a least width of 13.6 um
fits no die within 46,000 um2 (the fit fails, as it must); 11.2 um gives a
die of 186.084 x 246.780 um (45,922 um2) at 61.05% starting utilization,
with the spine's tracks from 383 to 519 and rows 1 and 2 at 107% and 125%
of them. The run first stopped in the clock tree stage on a fault of the flow: a
tap that the first tuning pass had set back to its best carried no model
of its delay, and the second pass, after setup repair, kept it unchanged
and failed on the empty value. ``cts.tcl`` now keeps such a tap's last
correction; attempt E never met the case, since its second pass rebuilt
both taps that had been set back. With the fix F2's clock tree stage ends
with the taps 10.8 ps off their aim at worst. Routed on, with the same
hold-back as F1, F2's first global routes miss setup by 177.4 ps rather
than 463.1, one repair round meets setup (+17.8 ps at the end, hold
+10.0 ps), the router's estimate of unfillable demand stays at 1,257 to
1,924 tracks over 115% (45,724 in attempt E), and global routing
overflows 5,192 edges, 309 at most in a 10 um square. Detailed routing,
run past the gate as a trial (at 4 threads), leaves 1,458 violations.
Even with the
spine at the die limit, the fit's own count leaves rows 1 and 2 over their
tracks.

What the probes point to for the next attempt:

- The spine's demand must fall, not only its capacity rise: 556 to 651
  nets cross each middle row on at most 519 tracks. Splitting the memory
  traffic into two corridors, or merging the engines' requests in each row
  before they travel, each changes the engine's pin plan or the memory
  port's structure (a derivative RTL change needs a report's reason and a
  review row).
- Timing at placement should see the wire layers that global routing will
  use in the spine, so that repair happens before routing rather than on
  global routes, where each round crowds the spine further.
- Hold repair after setup repair adds over a thousand buffers each time;
  where those ends are needs a report before any margin changes.

Attempt F
---------

Probe F2 showed that a wider spine takes most of the load off repair, so
attempt F keeps attempt E and widens the spine to what the die limit
allows: ``memory_spine`` 11.2 um (from 8.0). The fit gives a die of
186.084 x 246.780 um (45,922 um2, limit 46,000) at 61.05% starting
utilization, the spine 11.21 um with 519 tracks, rows 1 and 2 at 107% and
125% of them by the fit's count. The clock tree stage needed the fix of
``cts.tcl`` above; the engine taps end 10.8 ps off their aim, against a
tolerance of 10 ps (attempt E: 12.1 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - attempt E
     - attempt F
   * - placement
     - 35,044 cells, +37.5 ps
     - 35,110 cells, +44.5 ps
   * - clock tree and repair, setup and hold
     - +16.9 ps, +10.0 ps
     - +21.3 ps, +10.1 ps
   * - first global routes: setup at SS
     - -309.1 ps
     - -197.5 ps
   * - the router's estimate of unfillable demand (GRT-9012), first and last
     - 6,212 and 45,724 tracks over 115%
     - 10,996 and 23,009 tracks over 115%
   * - cells added by repair on global routes (hold buffers among them)
     - about 3,440 (1,560)
     - 2,612 (1,222)
   * - global routing: overflow, setup at SS, hold at FF
     - 0, +21.0 ps, +10.1 ps
     - 0, +35.9 ps, +10.0 ps
   * - gcells over their free tracks (congestion picture)
     - 22,051
     - 11,650
   * - detailed routing
     - 34,362 violations
     - 1,858 violations

The figures are those of the routing stage as CI runs it (``make
layout-cts e8-route-ci DERIVATIVE=e8 LEVEL=top``, 8 threads), on a clone
of the committed files; a trial of the same layout at 4 threads gave the
same 1,858. Of the violations:

- 1,079 are spacing on M1 and M2 between the top's VDD and VSS rails and
  the west edge of the east column's engines (x = 100.6 um), one pair at
  each row end along all four engines. Attempt E had the same kind at both
  inner edges (2,144); the rails end too close to the engine's own
  blockages at its edge. A halo of rows around the engines, or rails that
  stop a site short, would remove them; a halo costs width that the die
  limit no longer has, so it needs the spine narrowed by as much.
- About 250 lie at the west edge of the snapshot SRAM (x 115.8 um, y 0 to
  30 um), where the router finds its pins hemmed in by blockages or supply
  wires.
- The rest, about 530, are scattered in the spine (the most at x 100 um,
  y 110 um) and north of engine 0 below the context SRAMs (x 70 to 80 um,
  y 190 um), where the congestion picture shows the busiest gcells.

The miss stays in ``signoff/pending`` with these figures. Not run on
attempt F: everything after detailed routing, as for attempt E.

Rail ends and the snapshot store's pins (probe F3)
--------------------------------------------------

Two of attempt F's three causes were fixed geometry, so we fixed them on
attempt F's own netlist first (release 1.3's memory port, spine 11.2 um):

- The rows now stop two sites short of each engine's west and east edges
  (``engine_halo_x`` 0.108 um; above and below the engines the rails run
  along the edge as before). This removed the 1,079 rail-end violations:
  detailed routing left 714.
- The snapshot store's pins stand on every M4 track, and an M5 track ran
  over them (macro at x = 115.83 um), so the router took every pin up by a
  via on that one track. The fit now places the macro with its pins
  between two M5 tracks (x = 115.80 um) and fails if a track crosses them.
  Detailed routing then left 0 violations.

Probe F3 went on through fill, the final database and the top's GDS with
the engines merged (272 cells, 173 shared with the engine's GDS), in a
clone of 964524b:

.. list-table::
   :header-rows: 1

   * - figure
     - attempt F
     - probe F3
   * - global routing: overflow, setup at SS, hold at FF
     - 0, +35.9 ps, +10.0 ps
     - 0, +20.8 ps, +10.0 ps
   * - detailed routing
     - 1,858 violations
     - 0
   * - final, extracted: setup at SS, hold at FF
     - not run
     - +49.6 ps (func), +9.7 ps (shift)
   * - cells, fillers, SLVT share
     - not run
     - 38,817, 95,211, 7.02%

So release 1.3's memory port does route in the derivative's top at the die
limit.

A sign-off run of F3 as a probe (``signoff run signoff/marlin_cas_e8.toml
--only`` every check but the function checks and DRC, ``-j 4``, in F3's
clone) ended SIGNOFF FAIL with 19 checks passed, among them slack (90 of 90:
setup +52.6 ps, hold +9.6 ps), lvs, equiv, rtl, gatesim, clocks, sdc,
crossings and power (56.5 mW). Three failed:

- electrical: 67 pins over the slew limit at SS (0.378 ns against
  0.32 ns), the worst on the read data broadcast into the engines
  (``g_engine[1].u_engine/r_data[53]``), whose planned trees end in one
  column buffer for four engines;
- ir: VDD drops 6.63% (46.4 mV, limit 2.1%) at an engine clock tap buffer
  at (140.5, 197.4) um, on the rows between engine 1's top edge and the
  context band;
- levels: the engine's GDS in that clone was not the one that its own run
  judged.

These are the first figures of the top's own electrical and IR checks; no
layout of the merged port has reached them. Probe F3 was not signed off,
because the port is being replaced; the
figures stand here as the reference for the merge by row. The engine taps
end 14.1 ps from their aim in the flow's clock report (tolerance 10 ps).

Hold buffers of probe F3 (``make layout-hold-report`` on its final
database): 2,982 buffers, 7.7% of the cells.

.. list-table::
   :header-rows: 1

   * - class (what the buffered path ends on)
     - buffers
     - largest sources
   * - input ports
     - 1,211
     - ``req_tdata`` 796, ``mem_rdata`` 384
   * - register to register in one clock
     - 895
     - lock banks 48, context store 38, ingress 32
   * - macro inputs
     - 327
     - SRAM write data and addresses
   * - output ports
     - 275
     - port registers
   * - clock-crossing bounds
     - 219
     - APB configuration synchronizers
   * - scan shift
     - 55
     - ingress 19, memory port 7

Attempt F's 1,222 buffers added after setup repair on global routes come
from the same mechanism, seen here in the first repair round: 26 endpoints
missed hold by 0.07 ps at worst, and hold repair then inserted 814 buffers
and resized 281 cells to bring every endpoint to the 10 ps margin, since
setup repair had upsized the drivers of many paths that had stood just
above it. The APB configuration registers (``core_cfg_q``, pclk to clk)
take 7 to 12 buffers each. The input ports take the most because they have
no minimum input delay, as in the base. No margin was changed.

Memory requests merged by row
-----------------------------

The RTL change and its proof are in the derivative's README (``e8/``): four
row stages, each with its two engines' tag FIFOs, merge the requests along
a chain to the middle of the spine, where the arbiters and port registers
stand. ``make e8-mem-equiv`` proves the port equal to release 1.3's at
eight engines, register by register, and its bad case fails; the bench
passes every run at 95.1 engine cycles a transaction.

The fit now counts the spine from the netlist, row by row, and also the
port strip east of the east column. At the 63% rule's outline (spine
8.23 um) rows 1 and 2 stand at 69.8% and 72.4% of the spine and 69.7% and
73.5% of the port strip, so the count needs a spine of 8.95 um, a die of
45,303 um2 and 61.94% starting utilization. Release 1.3's port fails the
count even at the die limit, as its bad case must: with the committed
11.2 um spine its rows 1 and 2 read 78% and 86% of the spine and 88% and
112% of the port strip (CI run ci-f), and 90% and 100% of a 9.72 um spine
when the fit widens from its least spine. With the memory pins spread over the block
at 0.22 to 0.34 um, as before, the port strip of row 2 reads 74% to 77% at
the die limit, so the fit only passes with the pins packed at the port
registers' pitch (0.172 um), centred on the merge.

Five layouts of the merged port reached global routing; none passed it.
Each ran ``make layout-cts e8-route-ci DERIVATIVE=e8 LEVEL=top`` on a
clone.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - placement
     - first global routes
     - after three repair rounds
   * - G
     - merged port, row stages held by region to their rows, the fit and
       pins of attempt F
     - +45.7 ps
     - -186.3 ps
     - -310.2 ps, 1 edge over
   * - G1
     - G, with placement's wire estimate taken from the layers of the
       spine's global routes
     - -117.0 ps
     - -314.7 ps
     - -1,261.6 ps after one round; stopped
   * - G2
     - G, with one repair on trial global routes at placement
     - +45.5 ps (+19.5 ps on the trial routes)
     - -234.3 ps
     - -131.6 ps, 2 edges over, hold -10.6 ps
   * - H-a
     - G2 with the new fit and pins, clock trunks held to M6 and M7;
       spine 8.95 um, die 45,303 um2 at 61.94%
     - +30.0 ps (-181.1 ps on the trial routes)
     - -211.4 ps
     - -696.9 ps, 12 edges over
   * - H-b
     - H-a with the spine at 11.2 um, die 45,922 um2 at 61.09%
     - +37.7 ps (-166.9 ps on the trial routes)
     - -343.4 ps
     - -642.0 ps, 4 edges over

H-b is what is committed (99d4997), and CI reproduces it exactly against
the two rows of ``signoff/pending`` (run ci-f, a clean clone of 157ed46
with HOME unset, passed in 4,945 s: ``listed e8_route_overflow 4
overflowing gcell edges``, ``listed e8_route_setup_wns_ss_ps_func -642.0
ps``). What we found:

- Clock trunks. On G2's global routes the tree's nets above the leaves
  ran up to three times their span on M2 to M5 around the engines
  (``clkbuf_leaf_0_clk``: 466 um of route for 160 um), and the memory
  port's launching registers were clocked 110 to 137 ps after its
  capturing ones. Holding those nets to M6 and M7 within a fifth more than
  their span took G2's first global routes from -234.3 to -177.8 ps in a
  probe, and is kept.
- The wire estimate. G1's layer mix put every long net at twice the M6 and
  M7 resistance; placement buffered everything and repair on global
  routes diverged. It is not kept. The trial routing repair of G2 is kept:
  its repaired routes were the best of the five.
- The loop. The worst path of every attempt is one cycle from a row
  stage's tag count through the arbiter's full flags and grant, out to the
  farthest engine row, through that row's AND-OR and back up the chain to
  the port registers: about 850 ps of logic and wire at 909 ps (G2 with
  the trunks held, before repair: ``g_row[2]`` write count to
  ``mem_wdata[116]``, -142.9 ps). Release 1.3's port runs the arbitration beside the requests'
  own wires, so it had no such loop. The plan's remedy is a register at
  the same depth in every row with the arbiters held off while a grant is
  in the chain (design review, row D8).
- Packed pins. Centring 700 port registers and their logic on 75 um of the
  port strip made placement's trial routes 180 ps worse than G2's, and
  H-a and H-b's repair diverged. The congestion picture of H-b shows its
  busiest gcells over the context band north of engines 0 and 1 (up to
  728% at y = 197 um) and along the spine.

The top's miss stays in ``signoff/pending`` (overflow and setup, with the
figures of H-b).

Row registers (commit 9460a5c, taken out again in 3dff29e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To cut the loop, each row stage registered its granted request at the end
of the grant cycle (188 flip-flops a row), and the arbiters held off while
a request was in the row registers and the port register was full, which
reads no ``mem_*ready``. Assertions checked that every grant reached the
port once and in order; with the hold-off removed they failed at 60%
memory ready, as they must. The bench passed all its runs, with the
throughput run at 12.72 cycles, 101.8 engine cycles a transaction (goal
104), and two new runs at 60% and 70% ready.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - placement
     - first global routes
     - after three repair rounds
   * - I-a
     - H-b with the row registers; the fit's logic density raised from 65%
       to 75%, since the memory region reached 72%
     - +34.0 ps (+26.1 ps on the trial routes)
     - -267.1 ps
     - -175.0 ps (TNS -2,737.5 ps), 6 edges over the context band
   * - I-b
     - I-a at the count's own spine
     - not run: the fit fails (memory region 79%, row 2 at 73% of the
       spine and 71% of the port strip at the die limit)
     -
     -
   * - I-c
     - I-a with each row's tag counts left out of its region, to stand by
       the arbiters
     - -58.1 ps on the trial routes
     - not kept
     - -573.5 ps, 7 edges over, hold -40.9 ps

The trial routes at placement gained 190 ps over H-b and the negative
slack summed over all endpoints fell by two thirds, but the first global
routes after the clock tree still missed by 267 ps. A probe on I-a's clock
tree database found 1,082 failing endpoints: the row registers and tag
FIFOs themselves (the grant's way out from the arbiter after the full
flags' way in), 135 context-read inputs of the engines, and the ingress
free list. The six overflowing edges lie over the context band north of
engines 0 and 1 and over the context SRAMs, among the context broadcast's
trees.

The row registers were taken out again before any layout of theirs was
kept, for two reasons that sign-off's design and coverage checks gave
(``make signoff-design DERIVATIVE=e8 LEVEL=top`` on bfb6321):

- the design check allows at most 12 bench runs, and the two runs at low
  ready made 13;
- the coverage build's random run failed: ``engine 5 reads
  00000000006c7760 after a write error without restoring``. The bench
  shows the same failure at 60% and 70% ready with the port as committed
  (random run, seeds 10, 12, 13 and 14 at 60%, 10 and 12 at 70%), so the
  row registers only moved the timing onto it. Its cause is listed under
  "Not run or open".


Release run of the engine and CI
--------------------------------

Release 1.4 was made for the engine alone, since the top does not route.
Run r14e rebuilt the engine from a clean checkout of 78896b7 beside the
lock (``make signoff-level DERIVATIVE=e8 LEVEL=engine
SIGNOFF_FLAGS=--release``) and ended::

    SIGNOFF PASS marlin_cas_e8_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its own checks passed and their bad cases failed (clock report, spare
count, equivalence). The figures are those recorded by e1.

The derivative's part of CI (``make ci-derivative DERIVATIVE=e8``) ran
from a clean checkout of 4760a60 with an empty HOME in 1,510 s. The top's
routing stage gave the same 34,362 violations as in the working build,
listed against ``signoff/pending``::

    listed e8_route_router_violations 34362 router violations
    overflow 0, router violations 34362

An earlier CI trial of the derivative failed on the engine's floorplan:
the engine's make, started by the top's, had taken the top's netlist from
the exported ``LAYOUT_NETLIST``. The same export had made CI's 1.2 GHz flow
lay out the 1.1 GHz netlist since the grades were added; the release runs,
started directly, were not affected. The layout flow now sets the netlist
itself.

Checks across the levels
------------------------

The project's own checks across both levels stand in ``flow/hier.mk``:
flat timing at SS and FF in every mode, insertion delay and skew from the
``clk`` port to every register of both levels, the SLVT share, utilization
and chain lengths across the levels, scan shift and BIST on both netlists
together, and the equivalence of each level. Each has a bad case. Until the
top is routed they were run on the base's routed flat layout as a stand-in
(``HIER_ENGINES=0``):

- flat timing: 26 checks met at SS and FF, and with the bad case's short
  period 12 met and 1 missed;
- clock: insertion delay 244.8 ps, skew 28.0 ps, and the bad case's limit
  of 100 ps fails;
- targets: the bad case, every cell swapped to SLVT, fails on the SLVT
  share and passes utilization (65.93%) and chain lengths;
- scan shift: every chain of 522 to 523 flops shifts, and the bad case
  (two flops swapped, one dropped, one scan input cut) fails on exactly
  those three chains;
- BIST: 17 of 17 macros pass, and the bad case's stuck bit fails lock
  bank 6 alone, at address 200.

On the real levels the engine's equivalence has run (``make
hier-equivalence-engine``, in e1): the routed netlist is proved equal to
the engine's RTL, and the bad case is found not equal at ``ar_target[0]``.
The top's placed netlist, with its chains stitched into the engines'
segments, is proved equal to the top's RTL with the engines as black boxes
compared at their pins (``make hier-equivalence-top
HIER_TOP_NETLIST=build/marlin_cas_e8/layout/marlin_cas_scan.v``, which CI
runs). Flat timing, the clock check, the targets, scan shift and BIST need
the routed top.

They have run once on two real levels: the engine's routed layout and
probe F3's routed top, whose memory port is release 1.3's (``make
hier-flat-timing hier-clock hier-targets hier-scan-shift hier-bist-sim
hier-equivalence`` and their bad cases, in F3's clone, with the two
reader fixes of 5fbbdac). Every check passed and every bad case failed:

.. list-table::
   :header-rows: 1

   * - check
     - result on F3 and the engine
   * - flat timing, setup and hold at SS and FF in all four modes
     - 58 met, 0 missed; worst hold +5.1 ps at FF; across the engines'
       boundaries at least +49.5 ps setup and +36.7 ps hold
   * - insertion delay and skew
     - 305.7 ps to the deepest register (limit 380 ps), skew 51.3 ps over
       27,015 sinks; macro clock pins 1.1 ps after the top's flops
   * - targets
     - SLVT 6.95% of 147,617 cells (at most 32%); 67.51% of the core in
       cells, taps and macros of both levels; 32 chains of 852 to 853 flops
       (0.11% from the mean, limit 2%)
   * - scan shift on both netlists
     - all 32 chains shift; the bad case fails on chains 9, 17 and 31
   * - BIST on both netlists
     - 17 of 17 macros pass; the planted fault fails lock bank 6 alone
   * - equivalence of the routed netlists
     - engine and top equivalent; the bad case is found not equivalent

So the engine taps' lead error of 14.1 ps at F3's clock stage (tolerance
10 ps) costs nothing that the flat timing sees: the boundary paths keep
their margins at both corners, and the tolerance can stand as a flow aim
rather than a limit. These figures are of release 1.3's port and stand for
the merged port only where the two share the layout.

With release 1.6's TAP
----------------------

The mended TAP (runs record Release 1.6) is in the top's RTL too. Run
fn-e8c ran ``make ci-derivative DERIVATIVE=e8`` in the working tree of
6b62665 with the engine's bench list fixed (e712d20): the design checks of
both levels pass (top mutants 27 of 30 and 18 of 20, the new survivor
being the TAP's ``run_pending_q`` without its ``trst_n`` reset; engine 14
of 14 bench items), the engine routes with no violation, and the top stops
at the global-route gate as before, with attempt H-b's settings now at 7
overflowing edges and -928.1 ps after repair (first routes -544.9 ps),
against 4 edges and -642.0 ps on release 1.3's TAP. The top's netlist
changed only in the TAP, and the placement moved with it. Both rows of
``signoff/pending`` carry the new figures.

Not run or open
---------------

- The merged port's layout past global routing, its sign-off, and the
  checks across the levels on it. They ran on probe F3 (release 1.3's
  port) only.
- The bench's scoreboard misreads a restore phase under memory
  back-pressure. It infers the phase from the count of unanswered writes
  alone, so when a restore write is answered before the next one is taken
  it opens a new write phase, and a failing restore write there makes it
  wait for a second restore that the specification does not ask for; the
  engine's next read is then flagged ("reads ... after a write error
  without restoring"). Traced on the derivative (seed 10 at 60% ready,
  engine 7, request f519f70a); the released four-engine block fails the
  same way at 60% ready (seeds 17, 19, 24). The engine follows the
  specification (section Data flow, and the interface specification's
  status table for ``RESTORE_ERROR``). Taking the phase from the memory
  model's ``restore`` flag, which the scoreboard already receives, fixed
  128 random runs at 50% to 100% ready in a scratch copy, and a copy of the
  engine that skips the restore still fails. The bench is locked, so the
  fix is not applied; the row registers wait for it.
- The flat timing run on the merged port (design review, rows D3 and D5).
- The merged top's equivalence on its routed netlist; the placed netlist
  is proved (design review, row D4).
- The check of the placed top against its floorplan.
- Power of the whole derivative: only the partition's is measured
  (5.03 mW, engine 0's activity in the top's workload run, estimate).
