Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, 5% derates and
3% uncertainty. Runs before the clock tree use ideal clocks and
placement-based parasitics, so they carry no hold figure. The area column is
the design area that the placer reports after repair (t1 to p1) or after
routing (r1 on): standard cells, tap cells and the 17 macros (7,831 um2 of
it), without fill. At r5, for instance, 20,224 um2 is 12,393 um2 of cells
and taps and 7,831 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - engines
     - stage reached
     - placed instances
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - design area, cells and macros (um2)
     - record
   * - t1
     - 8
     - placement with repair
     - 134,323
     - +48.6
     - 0
     - not run
     - not run
     - not run
     - 27,728
     - `Trial synthesis and the engine count`_
   * - t2
     - 4
     - placement with repair
     - 77,949
     - +48.1
     - 0
     - not run
     - not run
     - not run
     - 19,748
     - `Trial synthesis and the engine count`_
   * - t3
     - 5
     - placement with repair
     - 92,327
     - +52.2
     - 0
     - not run
     - not run
     - not run
     - 21,910
     - `Trial synthesis and the engine count`_
   * - p1
     - 4
     - placement with repair (commit 176a83f)
     - 78,376
     - +39.5
     - 0
     - not run
     - not run
     - not run
     - 19,751
     - `Trial synthesis and the engine count`_
   * - r1
     - 4
     - detailed routing, fill, GDS (commit 689c632)
     - 82,246 before fill
     - +30.7
     - 0
     - +6.7 at FF
     - 0
     - 0
     - 20,131
     - `First route`_
   * - r2
     - 4
     - detailed routing, fill, GDS (commit ea41d50)
     - 80,959 cells
     - +24.6
     - 0
     - +5.0 at FF
     - 0
     - 0
     - not recorded
     - `Second whole sign-off run`_
   * - r3
     - 4
     - detailed routing, fill, GDS (ea41d50 with the scan-output buffers of eb0a733)
     - 81,197 cells
     - +23.0
     - 0
     - +9.5 at FF
     - 0
     - 0
     - not recorded
     - `Second whole sign-off run`_
   * - r4
     - 4
     - detailed routing, fill, GDS (commit eb0a733)
     - 78,994 placed, 85,489 before fill
     - +24.0
     - 0
     - +8.9 at FF
     - 0
     - 0
     - 20,358
     - `Second whole sign-off run`_
   * - r5
     - 4
     - detailed routing, fill, GDS (commit 0946b69)
     - 78,994 placed, 81,434 cells routed
     - +35.2
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 20,224
     - `Second whole sign-off run`_
   * - r6
     - 4
     - detailed routing, fill, GDS (commit f00215f: chains ordered by
       clock-tree leaf)
     - 78,994 placed, 78,671 cells routed
     - +22.7
     - 0
     - +9.8 at FF
     - 0
     - 0
     - 20,074
     - `Closure and release`_
   * - t833
     - 4
     - detailed routing, fill (release 1.0's netlist and floorplan laid
       out at 833 ps; a trial, not a grade)
     - 79,808 placed, 80,640 cells routed (SLVT 5.66%)
     - +26.0
     - 0
     - +7.0 at FF
     - 0
     - 0
     - not read
     - `Speed grades`_
   * - g1
     - 4
     - detailed routing, fill, GDS of the 1.2 GHz grade (commit eccd2c4:
       synthesis for 833 ps with the crossing bounds left to layout)
     - 78,619 placed, 78,816 cells routed (SLVT 1.96%)
     - +27.4
     - 0
     - +9.6 at FF
     - 0
     - 0
     - not read
     - `Speed grades`_

   * - l1
     - 4
     - detailed routing, fill, GDS of the 1.1 GHz base with 1,680 spare
       cells (commit 2a7880d; one synthesis recipe for both grades)
     - 79,936 placed, 80,345 cells routed (SLVT 3.00%)
     - +62.1
     - 0
     - +9.3 at FF
     - 0
     - 0
     - 20,202
     - `Spare cells and metal revision 1`_
   * - l2
     - 4
     - the same for the 1.2 GHz base, 1,712 spare cells
     - 80,354 placed, 79,955 cells routed (SLVT 1.78%)
     - +22.9
     - 0
     - +6.6 at FF
     - 0
     - 0
     - 20,220
     - `Spare cells and metal revision 1`_
   * - m1
     - 4
     - metal revision 1 on l1: 111 spares connected, 218 nets routed again
       with every other wire held (attempt 3)
     - the same cells as l1
     - +31.0
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 20,202
     - `Spare cells and metal revision 1`_
   * - m2
     - 4
     - metal revision 1 on l2: 111 spares, 220 nets routed again (attempt 3;
       attempt 1 left three router violations, attempt 2 +2.4 ps)
     - the same cells as l2
     - +21.0
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 20,220
     - `Spare cells and metal revision 1`_

   * - t-e8
     - 8
     - synthesis only: flat, the top with the engines as black boxes, and
       the engine
     - not placed; 119,153 cells flat, 26,725 top and 11,463 engine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not placed
     - `Eight-engine derivative`_
   * - fit-e8
     - 8
     - floorplan fit of the top (``make e8-floorplan-fit``): die 183.492 x
       243.270 um at 62.83%, two columns of four engines around a memory
       spine; its bad case fails
     - not placed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,926 of cells (both levels), 144 of taps, 7,831 of macros
     - `Eight-engine derivative`_
   * - n1
     - 1, partition
     - detailed routing, fill, GDS of the engine, M5 straps at 5.4 um
       (the builds that h1 to h4 read)
     - not kept
     - +21.5 (sign-off h1)
     - 0
     - +13.1 at FF (sign-off h1)
     - not kept
     - not kept
     - not kept
     - `Eight-engine derivative`_
   * - n2
     - 1, partition
     - detailed routing, fill, GDS of the engine, M5 straps at 2.7 um
     - 14,044 before fill, 13,600 cells
     - +3.9
     - 0
     - +13.6 at FF
     - 0
     - 0
     - 1,993 of cells (sign-off h5), no macros
     - `Eight-engine derivative`_
   * - top A to C
     - 8, top
     - global routing, stopped at the gate
     - not kept
     - -154.3, -183.5, -84.8
     - -10,235, -5,480, -6,317
     - +10.5, +6.4, -7.6 at FF
     - 10, 36, 20 edges
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top D
     - 8, top
     - global routing, stopped at the gate; detailed routing as a trial
     - 44,881 after global routing
     - -85.6
     - -1,194
     - +6.3 at FF
     - 14 edges
     - 52,409 (trial)
     - not kept
     - `Eight-engine derivative`_
   * - top E
     - 8, top
     - detailed routing, not closed
     - 39,780 cells after global routing
     - +21.0
     - 0
     - +10.1 at FF
     - 0
     - 34,362
     - not kept
     - `Eight-engine derivative`_
   * - top p1
     - 8, top
     - probe: attempt E's clock-tree database, first global routes and
       their paths, no repair
     - as top E before routing
     - -309.1 (544 ends, nearly all in the memory port)
     - not kept
     - not run
     - not kept
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top F1
     - 8, top
     - probe: top E's placement, global routing holding back 30% of M6 and
       M7 and 15% of M2 to M5; stopped at the gate
     - 42,470 cells after global routing
     - -48.1
     - -479.9
     - +9.9 at FF
     - 18,593 edges
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top F2
     - 8, top
     - probe: spine widened to 11.2 um, die 45,922 um2 at 61.05%, global
       routing holding back 30% of M6 and M7 and 15% of M2 to M5 (after the
       clock tree stage's fault was mended); detailed routing as a trial
     - 39,586 cells after global routing
     - +17.8
     - 0
     - +10.0 at FF
     - 5,192 edges
     - 1,458 (trial)
     - not kept
     - `Eight-engine derivative`_
   * - top F
     - 8, top
     - detailed routing, not closed; spine 11.2 um, die 45,922 um2 at
       61.05%
     - 39,049 cells after global routing
     - +35.9
     - 0
     - +10.0 at FF
     - 0
     - 1,858
     - not kept
     - `Eight-engine derivative`_
   * - top F3
     - 8, top
     - probe: attempt F's netlist (release 1.3's port), rows two sites short of the engines, snapshot pins between M5 tracks; final database and GDS (964524b)
     - 38,817 cells
     - +49.6 (final, extracted)
     - 0
     - +9.7 at FF
     - 0
     - 0 (router)
     - not kept
     - `Eight-engine derivative`_
   * - top G
     - 8, top
     - memory port merged by row, row stages held to their rows; stopped at the gate
     - 41,335 cells after global routing
     - -310.2
     - -80,544.8
     - +6.0 at FF
     - 1 edge
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top G1
     - 8, top
     - G with placement's wire estimate from the spine's route layers; stopped after one repair round
     - not kept
     - -1,261.6
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top G2
     - 8, top
     - G with one repair on trial global routes at placement; stopped at the gate
     - 40,682 cells after global routing
     - -131.6
     - -15,098.4
     - -10.6 at FF
     - 2 edges
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top H-a
     - 8, top
     - the fit by row (spine 8.95 um, die 45,303 um2 at 61.94%), pins centred on the merge, clock trunks on M6-M7; stopped at the gate
     - 40,914 cells after global routing
     - -696.9
     - not kept
     - +5.1 at FF
     - 12 edges
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top H-b
     - 8, top
     - H-a with the spine at 11.2 um (die 45,922 um2 at 61.09%), as committed in 99d4997; stopped at the gate
     - 43,546 cells after global routing
     - -642.0
     - not kept
     - +7.4 at FF
     - 4 edges
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top I-a
     - 8, top
     - H-b with a register in each row stage (9460a5c, taken out again) and the fit's logic density at 75%; stopped at the gate
     - not kept
     - -175.0
     - -2,737.5
     - +7.6 at FF
     - 6 edges
     - not run
     - not kept
     - `Eight-engine derivative`_
   * - top I-c
     - 8, top
     - I-a with the tag counts out of the rows' regions; stopped at the gate
     - not kept
     - -573.5
     - not kept
     - -40.9 at FF
     - 7 edges
     - not run
     - not kept
     - `Eight-engine derivative`_

   * - k1
     - 4
     - the 1.1 GHz base with the mended TAP (56e0264 before its SDC lines); stopped at the global-route gate: ``shift`` and ``capture`` -3,834.9 ps on ``rst_n`` into the TAP's flag
     - not kept
     - +87.7 (func)
     - -7,669.7 (shift)
     - +2.4 at FF
     - 0
     - not run
     - 20,180
     - `Release 1.6`_
   * - k2, k3
     - 4
     - both grades, 56e0264 with a 10 ns test-mode bound that sign-off's limit refuses; routed, GDS
     - 80,518 and 80,561 cells
     - +24.3 and +22.9
     - 0
     - +4.8 and +6.0 at FF
     - 0
     - 0
     - not kept
     - `Release 1.6`_
   * - k4
     - 4
     - k2 with the port check repeated after repair (``req_tlast`` and ``presetn`` buffered again); routed
     - not kept
     - +31.1
     - 0
     - +4.2 at FF
     - 0
     - 0
     - not kept
     - `Release 1.6`_
   * - l3
     - 4
     - release 1.6, 1.1 GHz base (6b62665, clean checkout): detailed routing, fill, GDS
     - 79,901 placed, 80,221 cells routed (SLVT 1.52%)
     - +31.5
     - 0
     - +9.7 at FF
     - 0
     - 0
     - 20,247
     - `Release 1.6`_
   * - l4
     - 4
     - release 1.6, 1.2 GHz base, the same way
     - 80,101 placed, 80,562 cells routed (SLVT 2.43%)
     - +24.9
     - 0
     - +9.3 at FF
     - 0
     - 0
     - 20,219
     - `Release 1.6`_
   * - m3, m4
     - 4
     - metal revision 1 made again on l3 and l4: 221 and 220 nets routed again
     - the same cells as l3 and l4
     - +8.7 and **-61.9**
     - 0 and -153.3
     - +8.5 and +8.6 at FF
     - 0
     - 0
     - as l3 and l4
     - `Release 1.6`_
   * - m5
     - 4
     - metal revision 1 made a second time on l4 (215841c): the map reads
       the base's slack, and the carry into bit 31 is held at 0 while
       saturating; 110 spares, 217 nets routed again. At 215841c the stage
       on l3 gives m3 again, byte for byte
     - the same cells as l4
     - +3.4
     - 0
     - +8.6 at FF
     - 0
     - 0
     - as l4
     - `Release 1.6`_

.. _Trial synthesis and the engine count: trial_synthesis.rst
.. _Release 1.6: release_1_6.rst
.. _Speed grades: grades.rst
.. _Spare cells and metal revision 1: eco.rst
.. _First route: first_route.rst
.. _Second whole sign-off run: second_signoff.rst
.. _Closure and release: closure.rst
.. _Eight-engine derivative: e8.rst

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
     - figures
   * - b2
     - sign-off lock, design and bench (commit after 95d1b65)
     - pass, 10 of 10 bench runs
     - txn_interval_cycles 23.27, engines 4 (93.1 against 104);
       workload steady state 410.4 to 2798.4 ns
   * - m1
     - sign-off coverage and mutants
     - coverage pass; mutants 20 of 30 over all modules (bar 26),
       17 of 20 in control logic (bar 14)
     - survivors listed in `Mutants of the first bench`_
   * - m2
     - sign-off coverage and mutants, after the new checks
     - coverage pass (lines 99.59%, branches 99.67%); mutants 25 of 30 over
       all modules (bar 26), 19 of 20 in control logic (bar 14)
     - the five survivors are listed in ``signoff/pending``
   * - m3
     - sign-off mutants, with the BIST fault run and exact BIST run times
       (commit 257a1dc)
     - mutants 27 of 30 over all modules (bar 26), 19 of 20 in control
       logic (bar 14); the pending row removed
     - survivors 5, 12, 27 and 107 in `Mutants of the first bench`_
   * - fn-e8
     - sign-off lock, design, bench, coverage and mutants on the
       derivative's top with eight engines (``make signoff-design
       DERIVATIVE=e8``)
     - pass, 11 of 11 bench runs; coverage lines 99.83%, branches 99.67%;
       mutants 26 of 30 (bar 26), 17 of 20 in control logic (bar 14)
     - txn_interval_cycles 11.89, engines 8 (95.1 against 104);
       `Eight-engine derivative`_

   * - d16
     - sign-off lock, design, bench, coverage and mutants on 56e0264
     - pass at the bar: mutants 26 of 30, 19 of 20; mutant 4 (the TAP's new
       start flop without its ``trst_n`` reset) new among the survivors
     - `Mutants of the first bench`_
   * - d17, d18
     - the same with the twelfth run (ef8d33d, ec9038c)
     - pass; bench 17 of 17 items; mutants 27 of 30, 19 of 20 (d18)
     - survivors 5, 12, 29 and 107; `Mutants of the first bench`_
   * - d19
     - ``make signoff-design REVISION=eco1`` with the twelfth run (318a998)
     - pass; bench 17 of 17 items; mutants 27 of 30, 19 of 20
     - the revision's patched bench in the new top; `Mutants of the first bench`_
   * - fn-e8c
     - both levels of the derivative on 6b62665's RTL: design checks, the
       function checks, the engine through detailed routing, the top
       through global routing
     - pass; top mutants 27 of 30, 18 of 20; engine 14 of 14 bench items;
       the top's two listed misses at 7 edges and -928.1 ps
     - `Eight-engine derivative`_

.. _Mutants of the first bench: mutants.rst

CI
--

A clean clone of commit 689c632, run as CI runs it (``bash .ci/run`` with no
``HOME``), passed in 14 min 23 s and reproduced the figures of r1 exactly:
setup +30.7 ps at SS, hold +6.7 ps at FF, no overflow, no router violation,
247.7 ps of ``clk`` insertion delay, and an equivalent routed netlist.

A clean clone of commit 1e61f46, run the same way with the project's own checks
added, passed in 22 min 6 s and reproduced r5: setup +35.2 ps at SS, hold
+8.6 ps at FF, 238.1 ps of insertion delay, an equivalent routed netlist,
and every own check passing with its bad case failing.

A clean clone of commit 2075091, run the same way with the
latency assertion check added, passed in 24 min 56 s and reproduced r6.
A clean clone of commit 00b7d4e, after release 1.0 (dab45ba), passed in
17 min 40 s. A clean clone of commit 77a1513 (release 1.1, fbb3204, and
documents), with both grades' flows side by side, passed in 48 min 31 s on
a machine busy with the release runs.

With the revisions and the derivative in it, a clean clone started on
5311191 passed in 5,776 s (the record of metal revision 1, "CI end to
end"). The CI run on the submission of 17baa5b failed after 3,169 s on a
netlist file that sign-off's equivalence reader found malformed, likely
for want of disk; run ci-c, a clean clone of the same commit, passed in
4,108 s, and ``.ci/run`` now checks the free disk first (same record).
Clean clones of 5d5fb9f and 6292b62 passed in 5,403 s and 5,644 s (runs
ci-d and ci-e). Run ci-f, a clean clone of 157ed46 with the memory port
merged by row and HOME unset, passed in 4,945 s; its top stops at global
routing as listed in ``signoff/pending``. Later commits that change code
(3dff29e takes the tree back to 157ed46's, 5fbbdac changes checks that CI
does not run) were run by ci-g: a clean clone of b122914 with HOME unset passed in
4,876 s and gave the same two listed misses.

Run ci-h, a clean clone of 6fb6a7b (release 1.6 with its records) with
HOME unset, ran ``bash .ci/run`` for 3,672 s. Every step passed up to the
derivative's function checks: the design checks of all four released
configurations with the twelfth bench run (mutants 27 of 30), the BIST
crossing benches with their bad cases, both grades' flows through
detailed routing, both revisions with the 1.2 GHz one's two listed misses,
and the derivative's design checks. The derivative top's assertion check
then stopped, because it took the base's new bench top, which its bench
files do not hold; d48efaf gives the derivative its own top again. In the
same clone on d48efaf, ``make e8-checks DERIVATIVE=e8 LEVEL=top`` then
passed, and the derivative's two level flows passed: the engine routed with no violation, and the top stopped at the global-route gate with its two listed misses, 7 edges and -928.1 ps, as in fn-e8c.

Run ci-i, a clean clone of 9cf472a (the 1.2 GHz revision's second stage
and its map check) with HOME unset, ran ``.ci/run`` and passed in 5,089 s,
within the 180 minutes, beside the release run s22 and DRC seed runs. It
built both grades and both revisions from an empty build folder: the
revisions' final DEFs are m3's and m5's byte for byte (sha256 71baead2...
and 627b7f8b...), the 1.2 GHz revision's gate read +3.4 ps and no listed
miss, ``eco-map-bad`` stopped the map as it must, and the derivative's top
stopped at its global-route gate with its two listed misses.

Run ci-j, a clean clone of 6437a45 (the documents of issue 33 and the
sequencer's STATUS comment) with HOME unset, ran ``.ci/run`` and passed in
4,074 s. Every synthesized netlist came out as before the comment change,
and so did every layout: the bases' final DEFs are s19's and s21's layouts
(sha256 bf2bf483... and 019eeaa2...), and the revisions' are m3's and m5's
(71baead2... and 627b7f8b...). The flow gates read as at the release
(1.1 GHz +31.5 ps, 1.2 GHz +24.9 ps, revisions +8.7 and +3.4 ps, 0
overflow, 0 router violations), and the derivative's top stopped at its
two listed misses, 7 edges and -928.1 ps.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - record
   * - s1
     - r1
     - stopped before its verdict; slack, routing, lvs, power and equiv
       passed; structure, crossings, electrical and ir failed
     - `First whole sign-off run`_
   * - s2
     - r3
     - SIGNOFF FAIL: 26 passed; electrical failed (17 pins of the scan_en
       tree over the slew limit); mutants open
     - `Second whole sign-off run`_
   * - s3
     - r4
     - SIGNOFF OPEN: 27 passed; mutants open (25 of 30, bar 26), listed in
       ``signoff/pending``
     - `Second whole sign-off run`_
   * - s4
     - r5
     - SIGNOFF OPEN: 27 passed; mutants open (25 of 30, bar 26), listed in
       ``signoff/pending``; figures recorded in ``signoff.csv``
     - `Second whole sign-off run`_
   * - s5
     - r6
     - ``make signoff`` from a clean clone of commit 2075091:
       SIGNOFF PASS, 27 passed; figures recorded in ``signoff.csv``
     - `Closure and release`_
   * - s6
     - r6
     - ``--release`` on the build of s5, from commit 2075091: SIGNOFF FAIL,
       28 passed; record failed, since that commit's ``signoff.csv`` still
       held s4's figures and the wire length had moved by 5.3% (613,132 um
       against 647,424); every other check passed
     - `Closure and release`_
   * - s7
     - r6
     - ``make signoff`` from a clean clone of release commit dab45ba: SIGNOFF
       PASS, 28 passed (record among them); the same figures as s5
     - `Closure and release`_
   * - s8
     - r6
     - ``--release`` on the build of s7, from commit dab45ba beside the lock:
       SIGNOFF PASS, 29 passed (lock and record among them)
     - `Closure and release`_
   * - d11 to d14
     - r6
     - ``--only drc`` with seeds 11 to 14: pass, 0 violations each; with
       s5, 183 of 336 windows read
     - `Closure and release`_
   * - s9
     - g1
     - the 1.2 GHz grade, ``signoff run signoff/marlin_cas_1g2.toml
       --record`` on the working tree of commit eccd2c4: SIGNOFF PASS, 28
       passed; figures recorded in ``signoff.csv``
     - `Speed grades`_
   * - s10
     - g1
     - ``make signoff GRADE=1g2 SIGNOFF_FLAGS=--release`` from a clean
       checkout of release commit fbb3204 beside the lock: SIGNOFF PASS,
       29 passed (lock and record among them); the DEF equals g1's byte for
       byte; own checks pass
     - `Speed grades`_
   * - s11
     - r6
     - ``signoff run signoff/marlin_cas.toml --release`` on the 1.1 GHz
       build of the same checkout: SIGNOFF FAIL, 11 passed; the build
       lacked the macro views that ``make signoff`` writes first (``make
       macro-views``), so every check that times through the macros
       stopped with an error. Not a design miss; rerun as s12
     - `Speed grades`_
   * - s12
     - r6
     - the same, with the macro views written: SIGNOFF PASS, 29 passed
       (lock and record among them); the same figures as s7
     - `Speed grades`_
   * - b1, b2
     - l1, l2
     - ``--record``: 27 passed each, ``lock`` failed (the commit lacked the
       revisions' locked limits); figures recorded
     - `Spare cells and metal revision 1`_
   * - v1, v2
     - m1, m2
     - ``--record``: SIGNOFF PASS, 29 passed each, frozen against the base
     - `Spare cells and metal revision 1`_
   * - s13, s14
     - l1, l2
     - release 1.2, f552de6: SIGNOFF PASS, 29 passed each; own checks pass
     - `Spare cells and metal revision 1`_
   * - s15, s16
     - m1, m2
     - release 1.3, 0200dfd: SIGNOFF PASS, 30 passed each; three own checks
       failed on faults of their wiring, fixed after the release
     - `Spare cells and metal revision 1`_
   * - s17, s18
     - m1, m2
     - release 1.3.1, 1ea393a: SIGNOFF PASS, 30 passed each; every own
       check passes
     - `Spare cells and metal revision 1`_
   * - DRC runs of releases 1.2, 1.3 and 1.3.1
     - l1, l2, m1, m2
     - seeds in turn, 0 violations each; windows read 230, 230, 238 and 239
       of 336; windows with changed nets read 17 of 17 and 24 of 26
     - `Spare cells and metal revision 1`_
   * - 25 DRC runs, 1.1 GHz
     - r6
     - ``--only drc`` with 25 chosen seeds: pass, 0 violations each; with
       s7 and d11 to d14, 336 of 336 windows read
     - `Speed grades`_
   * - 24 DRC runs, 1.2 GHz
     - g1
     - ``--only drc`` with 24 chosen seeds: pass, 0 violations each; with
       s9, 336 of 336 windows read
     - `Speed grades`_
   * - h1
     - n1
     - engine partition, ``--only`` the timing checks: pass, setup +21.5 ps,
       hold +13.1 ps
     - `Eight-engine derivative`_
   * - h2
     - n1
     - engine partition, ``--only equiv,rtl,structure`` after the scan
       segment fix: pass
     - `Eight-engine derivative`_
   * - h3
     - n1
     - engine partition, whole run: bench, gatesim, coverage, mutants, power
       and ir failed, since the configuration lacked the macros' models that
       the top's bench needs; report overwritten by e1
     - `Eight-engine derivative`_
   * - h4
     - n1
     - engine partition, ``--only bench,power,ir``: bench and power pass;
       ir failed, VDD 0.379% and VSS 0.331% against 0.3%
     - `Eight-engine derivative`_
   * - h5
     - n2
     - engine partition, the layout, timing, power and IR checks: pass;
       setup +17.4 ps, hold +13.9 ps, IR 0.217%, 5.03 mW
     - `Eight-engine derivative`_
   * - h6, h7
     - n2
     - engine partition, the remaining checks and then mutants: pass;
       mutants 28 of 30, 19 of 20 in control logic
     - `Eight-engine derivative`_
   * - h8
     - n2
     - engine partition, ``--early`` on the placed DEF: pass
     - `Eight-engine derivative`_
   * - e1
     - n2
     - engine partition, ``make signoff-level DERIVATIVE=e8 LEVEL=engine
       SIGNOFF_FLAGS=--record``: **SIGNOFF PASS**, 26 passed; setup +17.4 ps,
       hold +13.9 ps, IR 0.217%, 5.03 mW; own checks pass, bad cases fail;
       figures recorded
     - `Eight-engine derivative`_
   * - r14e
     - n2
     - release 1.4 of the engine partition, 78896b7, from a clean checkout:
       ``make signoff-level DERIVATIVE=e8 LEVEL=engine
       SIGNOFF_FLAGS=--release``: **SIGNOFF PASS**, 27 passed (lock and
       record among them); own checks pass, bad cases fail
     - `Eight-engine derivative`_
   * - fn-e8b
     - top, merged port
     - ``make signoff-design DERIVATIVE=e8 LEVEL=top`` on 99d4997: lock,
       design, bench, coverage and mutants pass; mutants 28 of 30 (bar 26),
       17 of 20 in control logic; lines 99.83%, branches 99.67%
     - `Eight-engine derivative`_
   * - r15e
     - n2
     - the engine partition at a52ae93 (its bench's RTL with the memory
       port merged by row), from a clean checkout with HOME unset: ``make
       signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release``:
       **SIGNOFF PASS**, 27 passed; own checks pass, bad cases fail
     - `Eight-engine derivative`_
   * - hier-f3
     - n2, top F3
     - the checks across the levels on the engine's and probe F3's routed
       layouts (release 1.3's port): flat timing 58 met, 0 missed;
       insertion delay 305.7 ps, skew 51.3 ps; SLVT 6.95%, 67.51% of the
       core, chains 852 to 853 flops; scan shift 32 of 32 chains; BIST 17 of
       17; routed netlists equivalent; every bad case fails
     - `Eight-engine derivative`_
   * - ci-e8
     - n2, top E
     - ``make ci-derivative DERIVATIVE=e8`` from a clean checkout of 4760a60,
       HOME empty: both levels' design checks, the function checks, the
       engine through detailed routing (0 violations), the top's routing as
       far as it goes (34,362 violations, listed); pass in 1,510 s
     - `Eight-engine derivative`_

   * - x1, x2
     - k2, k3
     - ``--record``, stopped when the RTL changed: x1 failed electrical on
       ``req_tlast``'s port buffer; every other check read passed
     - `Release 1.6`_
   * - b3, b4
     - l3, l4
     - ``--record``: SIGNOFF FAIL, 27 passed each; mutants 25 of 30 on the
       locked bench alone; figures recorded
     - `Release 1.6`_
   * - v3
     - m3
     - ``--record``: SIGNOFF FAIL, 28 passed (frozen among them); mutants on
       the locked bench alone; figures recorded
     - `Release 1.6`_
   * - v4
     - m4
     - ``--record``: SIGNOFF FAIL; slack -53.3 ps at SS on the retry
       counter's bits 27 to 31, and mutants on the locked bench alone;
       figures recorded
     - `Release 1.6`_
   * - v5
     - m5
     - ``make signoff-level GRADE=1g2 REVISION=eco1 SIGNOFF_FLAGS=--record``
       at 215841c, in the checkout of b4 and v4: **SIGNOFF PASS**, 29
       passed (frozen 11 of 11 against l4, lock among them; record not
       applicable in a recording run); setup +10.0 ps at SS on
       ``counter_q[6][31]``, hold +9.1 ps, 76.7 mW, mutants 27 of 30 and
       19 of 20; figures recorded
     - `Release 1.6`_
   * - s19, s20
     - l3, m3
     - release 1.6, 1.1 GHz, bf2043e (``make signoff SIGNOFF_FLAGS=--release``
       in the checkout of b3 and v3): **SIGNOFF PASS**, 29 and 30 passed
       (lock, record and, for s20, frozen among them); mutants 27 of 30
       each; every own check passes, bad cases fail
     - `Release 1.6`_
   * - s21
     - l4
     - release 1.6, 1.2 GHz base, 58b216a (``make signoff-level GRADE=1g2
       SIGNOFF_FLAGS=--release`` in the checkout of b4): **SIGNOFF PASS**,
       29 passed (lock and record among them); mutants 27 of 30; own checks
       pass, bad cases fail
     - `Release 1.6`_
   * - s22
     - m5
     - release 1.6, 1.2 GHz revision, 9cf472a (``make signoff-level
       GRADE=1g2 REVISION=eco1 SIGNOFF_FLAGS=--release`` in the checkout of
       b4, v4 and v5): **SIGNOFF PASS**, 30 passed (frozen, lock and record
       20 of 20 among them); setup +10.0 ps, hold +9.1 ps, mutants 27 of 30
       and 19 of 20; every own check passes, bad cases fail, the map's
       (``eco-map-bad``) among them
     - `Release 1.6`_
   * - DRC runs of release 1.6's revisions
     - m3, m5
     - ``--only drc`` with seeds 1 to 11 (m3) and 1 to 13 (m5), 0
       violations each; with s20 and s22, 226 and 232 of 336 windows read,
       31 of 39 and 23 of 25 windows with changed nets
     - `Release 1.6`_
   * - DRC runs of release 1.6's bases
     - l3, l4
     - ``--only drc`` with seeds 1 to 11 on each, 0 violations each; with
       s19 and s21, 226 and 228 of 336 windows read
     - `Release 1.6`_
   * - r16e
     - n2
     - the derivative's engine partition at 215841c (release 1.6's RTL in
       its bench), from a clean checkout with HOME unset: ``make
       signoff-level DERIVATIVE=e8 LEVEL=engine SIGNOFF_FLAGS=--release``:
       **SIGNOFF PASS**, 27 passed, record 18 of 18; own checks pass, bad
       cases fail
     - `Release 1.6`_

.. _First whole sign-off run: whole_signoff_1.rst
