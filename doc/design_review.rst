Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Rows R1 to R10 are from that
review. Rows S1 to S5 are from a second review of the interface
specification and the decisions taken since. Rows T1 to T3 are review
findings on release 1.0, taken up in release 1.1. Rows E1 to E5 are review
findings on the plan for the spare cells and metal revision 1, taken up in
releases 1.2 and 1.3. Rows D1 to D5 are review findings on the plan for the
eight-engine derivative, taken up in its specification (section
Eight-engine derivative) and its flow before its layout. Rows D6 to D8 are
findings on the plan to merge the derivative's memory requests by engine
row, taken up in its fit and its memory port. Rows B1 and B2 are faults
in the crossings between the TAP and the BIST sequencer, found after
release 1.3 in every released configuration and mended in release 1.6. The
other fixes
are in the specification, the interface specification or the notes Metal
revision 1. Each row names the run or check that covers it, and says so
where that run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two stripes of one request fold onto the same bank and index with
       different tags. The bank denies the second against the engine's own
       lock, so the request times out every time (0.3% of four-target and
       1.4% of eight-target requests).
     - The engine skips a target whose bank and index it already holds, and
       releases each entry once.
     - bench run ``locks``, message model
   * - R2
     - high
     - The timeout expires while an acquire is in flight. The late grant is
       never released, and the entry stays owned until reset.
     - The timeout acts only with no acquire outstanding. The engine waits
       for the response and releases a granted entry.
     - bench run ``locks`` (release just before a waiter's timeout), message model
   * - R3
     - medium
     - Two requests alias crosswise on two entries. Each holds one entry
       and waits for the other, since address order is not entry order.
     - Kept as an outcome with every lock released, and stated in the
       interface specification (corrected by S5).
     - bench run ``locks``, message model
   * - R4
     - high
     - ``rst_n`` alone with reads outstanding. Responses to requests from
       before the reset arrive afterwards and are matched to a new
       transaction.
     - ``rst_n`` is also ARESETn of the stream partners and of the fabric
       side of the memory port. A write phase cut by reset can leave memory
       partly written, as the interface specification states.
     - bench runs ``resets`` and ``crossings``, with the bench's memory and stream models reset by
       ``rst_n``
   * - R5
     - high
     - BIST starts with completions queued and ``rsp_tready`` low, and
       discards them. Under steady traffic BIST never starts.
     - A start is a request. Ingress stops at the next packet boundary, and
       BIST begins once the block is empty. The TAP shows the wait.
     - bench runs ``bist`` (with each run's exact length) and ``bist_fault``
   * - R6
     - medium
     - A request in the first cycle after ``rst_n`` reaches a bank that is
       still clearing its entries, and the clear can erase a granted lock.
     - ``req_tready`` stays low until all eight banks have cleared, about
       260 cycles, after reset and after BIST.
     - bench runs ``resets`` and ``bist``, each with an access in the first cycle
       that ``req_tready`` allows
   * - R7
     - medium
     - A write fails after all four were issued. Restoring only the targets
       with OKAY responses leaves the failing target in an unknown state.
     - Every issued write is restored after all responses are in. A failing
       restore is reported, and the locks are still released.
     - bench run ``errors``
   * - R8
     - high
     - Six bumps a rail, 71 um apart, one feed point each. About 14 mA a
       bump allows 1.2 ohm to the farthest rail, against about 3.3 ohm for a
       comparable ASAP7 grid, and no M9 strap passes under all the bumps of
       a column.
     - M8 and M9 straps of both nets under every bump column and row, M7
       straps over the macro rows, pads fed at points 2 um apart, and a
       drop budget by layer.
     - sign-off IR check at every layout from the first grid on; s5 (the
       release run) read 1.64% on VSS and 1.10% on VDD against 2.4%
   * - R9
     - medium
     - The farthest ``clk`` sinks are 270 um of wire from the root. An
       all-LVT tree reads 350 to 390 ps against the 380 ps cap.
     - Root, trunk and upper levels may be SLVT. The north row is flipped so
       its clock pins face the logic.
     - insertion-delay check in every mode at SS (``make layout-targets``);
       r6 read 237.4 ps
   * - R10
     - medium
     - Power averaged over the whole workload run includes reset, the lock
       clear, the fill and the drain, so it reads about 10% low.
     - The workload run prints the start and end of its steady state, and
       power is averaged between them.
     - sign-off power and IR checks
   * - S1
     - high
     - A read that returns an error response is compared as if its data
       were valid, and can lead to a write.
     - Any read response other than OKAY fails the transaction with
       ``READ_ERROR`` and nothing is written.
     - bench run ``errors``
   * - S2
     - high
     - BIST is accepted under traffic while a header sits in the skid
       register, and the re-initialization after BIST discards it.
     - The boundary is at the port. BIST is accepted only with the skid
       register empty.
     - bench run ``bist`` (header in the skid register)
   * - S3
     - medium
     - The asynchronous assertion of a reset reaches the synchronous-reset
       flops at different edges, so part of the logic leaves its state a
       cycle before the rest.
     - A timed flop after each reset synchronizer drives the synchronous
       resets.
     - sign-off timing of the reset nets, bench run ``resets``
   * - S4
     - medium
     - The order of requests on the same address that are in the block
       together is not specified, so a checker cannot judge them.
     - The interface specification makes the order free. The checker
       accepts any serial order.
     - bench runs ``locks`` and ``random``
   * - S5
     - medium
     - The crosswise case of R3 is stated as two timeouts, but the first
       release can let the other request proceed.
     - At least one request times out, and the other may proceed.
     - bench run ``locks`` with staggered starts, message model
   * - T1
     - medium
     - Sign-off's DRC reads a sample of the die's 336 windows of 10 um; the
       five runs of release 1.0 read 183, and 153 were never checked.
     - Further seeds of ``--only drc`` on each release layout, chosen so
       that their windows together reach every window, and a record of
       each run's windows and markers.
     - DRC runs of both grades in the speed-grade record (runs/grades)
   * - T2
     - low
     - The README picture shows wiring only, so the floorplan and the data
       flow cannot be read from it.
     - A placement picture of each grade with the cells coloured by unit
       and the macros named; the specification's floorplan section says
       how the placement follows the data flow.
     - ``make layout-placement-picture`` (both grades)
   * - T3
     - medium
     - The Liberty views cover ``func`` only, with no derate, so the chip
       cannot time scan shift or BIST across the block from them.
     - Twelve Liberty views, every mode at every corner, each in a session
       of its own; the derate is left to the chip's timing and said so.
     - ``make views-check`` (both grades), integration notes
   * - E1
     - high
     - Driven from the ports, ``CNT_LOCK_RETRY`` saturates at the earliest
       6.4 x 10\ :sup:`9` cycles after reset, far beyond a bench run. The
       bench may not reach inside the design to preload the counter, every
       run is repeated on both netlists, and 11 of the 12 runs allowed are
       taken.
     - The existing runs check ``VERSION`` and the new reset values. The
       saturation is proved at unit level on the counter itself
       (``eco/retry_counter.sby``), and the same proof must fail on release
       1.2's RTL, which wraps.
     - ``make eco1-counter-proof`` and ``make eco1-counter-proof-base``,
       run by ``make ci`` and ``make signoff``
   * - E2
     - high
     - Changing ``rtl/`` in place changes what the base is synthesized from,
       so release 1.2 could no longer be rebuilt as it was released.
     - The change is a patch in ``eco/``, applied to a copy of the sources.
       The revision is a stage on the routed database of the rebuilt base,
       with a sign-off configuration of its own for each grade and locked
       limits.
     - the frozen check of sign-off in ``marlin_cas_eco1`` and
       ``marlin_cas_1g2_eco1``, against the rebuilt base
   * - E3
     - medium
     - Spare flops marked dont-touch are sinks that the clock tree builder
       refuses, so the tree cannot be built.
     - Spare gates are kept, spare flops are left to the tree, and the
       spares are counted after every stage.
     - the spare count report of every stage
   * - E4
     - medium
     - Choosing DRC seeds by predicting which windows sign-off draws depends
       on the inside of the sign-off command. In a metal change the router
       also moves wires next to the changed nets, so the area that changes
       is not known beforehand.
     - Seeds are taken in order from 1 up to a stated budget, and the
       windows never read are listed. The revision holds the wires of every
       net it does not change, so only the windows of the changed nets can
       differ from the base.
     - the DRC window records of each release layout (runs)
   * - E5
     - low
     - The reason given for saturation, a wrap in about a second, does not
       hold. Each engine has one acquire outstanding and gets an answer only
       every few cycles, so the counter cannot rise that fast.
     - The interface specification derives the highest retry rate, one
       denial per engine every 6 cycles, and the wrap time at that rate:
       5.86 s at 1.1 GHz and 5.37 s at 1.2 GHz.
     - the change record in the interface specification, section Release
       1.3, metal revision 1
   * - D1
     - high
     - Two rows of four engines of 40 x 63 um between the base's macro rows
       do not fit. An engine is about 2,000 um² of cells and taps, so such a
       box starts at 79%. Four boxes take 160 of the core's 178.8 um beside
       the base's side columns and the macros next to the rows, and the rows
       leave about 8 um of height.
     - The engine box is sized from its own placed area at 70%, and the
       engines stand in two columns of four around a memory spine, the east
       column mirrored. The floorplan fit chooses the outline before the
       layout. As built the box is 79.272 x 36.180 um at 69.25%, and the die
       183.492 x 243.270 um (44,638 um², limit 46,000) at 62.83% up to
       attempt E; attempt F widens the spine to 11.2 um, for a die of
       186.084 x 246.780 um (45,922 um²) at 61.05%.
     - ``make e8-floorplan-fit`` and ``e8-floorplan-fit-bad`` (run fit-e8).
       The check of the placed top against its floorplan has not run yet,
       since the top is not yet through its layout
   * - D2
     - medium
     - The buses to the memory port and the snapshot store (about 200 nets
       an engine, 136 of them broadcast) cross the engines of a row on one
       horizontal layer: about 748 nets on about 846 free M6 tracks (88%),
       with no room for repeaters. The 426-bit context broadcast takes about
       80% of M7 over an engine.
     - Each engine's memory pins face the spine, and the fit counts every
       bus against the tracks over each engine and across each row, at most
       70%. As built M7 over an engine reaches 64.7% and M6 22.0%, and the
       worst cut across the core 65.3%. The spine's own tracks carry less
       than half of its vertical nets, and the rest cross the engines on
       M7 within those figures.
     - global routing of the top with no overflow, and its congestion
       picture. Four attempts stopped at global routing with 10, 36, 20 and
       14 overflowed edges in and beside the spine. Attempt E, with the
       memory port's pins ordered by engine row and one spine trunk for
       each broadcast, has no overflow and +21.0 ps, but **detailed routing
       is not met**: 34,362 violations in the spine, listed in
       ``signoff/pending``. Probe F1 on the same placement, with 30% of
       M6 and M7 held back in global routing, overflows 18,593 edges, so
       the spine's demand itself is too high; even at the die limit its
       tracks stay short (probe F2). Attempt F widens the spine to the die
       limit (11.2 um): no overflow, +35.9 ps, and detailed routing leaves
       1,858 violations, 1,079 of them between the top's supply rails and
       the east column's engines. Less traffic in the spine, a second
       corridor or merging by row, remains the larger cure (runs record
       Eight-engine derivative, "Attempt F"). With rows stopped short of
       the engines and the snapshot pins between tracks, attempt F's port
       routes with 0 violations (probe F3); the port merged by row (rows D6
       to D8) does not yet pass global routing
   * - D3
     - medium
     - The base's clock script hangs every block's clock pin on a leaf
       through one buffer. The engine's own tree then adds its latency, so
       engine flops are clocked about 85 ps after the top's. The context
       read registers' paths into the engines miss hold, and every path from
       an engine into top logic loses that much setup.
     - The engine's tree has a latency target of 110 ps (routed: 113.3 ps
       mean, skew 8.4 ps at SS), and each engine's ``clk`` pin hangs on a tap
       of the top's tree that leads the top's registers by that latency. At
       the top's clock tree stage, on placement parasitics, the worst
       engine's lead missed by 9.0, 8.6, 16.0, 12.3 and 12.1 ps in five attempts,
       against 10 ps allowed.
     - ``make engine-clock-report`` and its bad case on the partition; the
       flat timing and clock checks across both levels (``make
       hier-flat-timing hier-clock``), which are written and fail on their
       bad cases on a stand-in but have not run on the two levels yet
   * - D4
     - medium
     - In the top's RTL the engines' scan inputs are undriven, while in the
       netlist each is driven by a top flop after stitching, so the
       equivalence checks of the top find 32 differing points.
     - Every chain starts at its engine segment. Top ``scan_in[c]`` drives
       segment c mod 4 of engine c / 4 in the RTL and in the netlist.
     - ``make hier-equivalence-top`` on the top's placed netlist, chains
       stitched, proves it equal to the RTL with the engines compared at
       their pins (in CI). Sign-off's ``equiv`` of the top needs the routed
       top and has not run. On the engine's own level ``equiv`` passes (run
       e1) and ``make hier-equivalence-engine`` passes with its bad case
       failing
   * - D5
     - low
     - The flat run checked hold only at FF. Hold across the boundary is
       worst at SS when an engine is clocked late.
     - The flat run checks setup and hold at SS and at FF in every mode.
     - ``make hier-flat-timing``, written and seen failing on its bad case
       on the base's flat layout as a stand-in; not run on the two levels
       yet
   * - D6
     - high
     - After the merge a line across the spine in row 1 or 2 still crosses
       the merged read bus (59 nets), the merged write bus (125) and the
       read and snapshot broadcasts (136): 320 nets on the 383 tracks of the
       63% outline's spine (84%), against the fit's 70%.
     - The fit counts the spine and the port strip row by row from the
       netlist, puts only as many broadcasts in the spine as the count
       allows and the rest on M7 over the engines, and reports the outline
       that the count needs: spine 8.95 um, die 45,303 um², 61.94% at the
       start. The 63% rule's own outline reads 72.4% in row 2, so the miss
       from 63% stands; nets off the spine (a shared address chain, snapshot
       data on the read broadcast) were not tried.
     - ``make e8-floorplan-fit`` and its bad case, in which release 1.3's
       port fails the spine count (rows 1 and 2 at 78% and 86% at the
       committed 11.2 um spine, run ci-f); the outline's figures in the runs
       record (Eight-engine derivative, "Memory requests merged by row")
   * - D7
     - medium
     - Attempt E's east pins spread the write data over the engine block,
       so the merged write data leaving the spine's middle runs back past
       rows 1 and 2: 66 nets more there, which the fit missed.
     - The AW, W, AR and B pins stand together on the east edge, centred on
       the merge, in bit order, with the R pins below them, at the port
       registers' pitch (0.172 um), and the fit counts each net at its pin's
       height.
     - the fit's count by row, and the floorplan stage, which places all
       1,439 pins. On global routes this packing did worse than attempt F's
       spread (attempts H-a and H-b against G2), and spread pins fail the
       port strip's count: **open**
   * - D8
     - medium
     - A register added to the chain with the one-deep skid unchanged loses
       or merges requests when the memory's ready is low.
     - No register is in the committed chain: the merged port keeps
       release 1.3's cycle timing and is proved equal to it. The layout
       shows the need for one (the loop through the arbiter misses by
       130 ps or more). A register in every row, with the arbiters held off
       while a request is in the row registers or the skid, was built
       (9460a5c): its order assertions passed, failed as they must without
       the hold-off at 60% ready, and the throughput run gave 101.8 engine
       cycles. It was taken out again, since sign-off's coverage build then
       failed the random run through a fault of the locked bench's
       scoreboard under back-pressure (runs record, "Not run or open").
     - ``make e8-mem-equiv`` and its bad case for the merge as it stands;
       for the row registers, the runs record's attempt I-a. **Open** until
       the scoreboard is fixed
   * - B1
     - high
     - A BIST start whose request is still in the TAP when ``rst_n`` is
       asserted, or that is made while ``rst_n`` is low, reaches the
       sequencer after the release and runs (macro 16: ``req_tready`` up
       617 cycles after the release instead of 261, ``BIST_STATUS`` 0x0004).
       The TAP did not see ``rst_n``, and the sequencer's guard covered only
       a request already raised.
     - A reset synchronizer on ``tck`` (``u_tap.u_core_reset_sync``) is
       cleared at once by ``rst_n``. While it is low the TAP drops a held
       start and takes none, also with ``tck`` stopped, and after the
       release it ignores ``BIST_RUN`` until the flag rises.
     - ``make bist-crossing-check``, bench ``bist_reset_tb`` (``rst_n`` at
       every cycle from the Update-DR to the start's arrival at the core,
       at several ``tck`` phases, during a long reset, with ``tck``
       stopped, and Update-DR left at each of the first edges after the
       release); its bad case on the unmended TAP fails; the sign-off
       bench's twelfth run (starts before and under ``rst_n`` and over
       ``trst_n``), in runs s19 to s21
   * - B2
     - medium
     - Done, fail and each address bit crossed to ``tck`` through synchronizers
       of their own. With fail 200 ps behind done, 4 of 2,000 polls read
       done 1, fail 0 and a mixed address for a failing macro.
     - The TAP copies fail and the address as words one ``tck`` cycle after
       the synchronized done rises, and shows done only with that copy,
       never while a start is in flight or the core is in reset. Sign-off
       lists the copy as a qualified crossing of its own.
     - ``make bist-crossing-check``, bench ``tap_status_tb`` (skewed
       fields swept over five ``tck`` periods, and the falling side at a
       new start and at ``rst_n``); its bad case on the unmended TAP fails;
       sign-off's ``crossings`` check
