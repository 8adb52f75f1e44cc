Spare cells and metal revision 1
================================

Release 1.2 lays both grades out again with spare cells in the base, and
release 1.3 changes three registers on metal alone on that base (interface
specification, section "Release 1.3, metal revision 1"). This record holds
the layouts of the base (l1, l2), the revision stage on them (m1, m2), the
sign-off runs, the DRC windows and the figures before and after.

Base with spare cells: l1 and l2
--------------------------------

Both grades now synthesize with one recipe, which differs only in the period
(high effort, crossing bounds left to layout and sign-off; ``tools/README.rst``
says why). The 1.1 GHz grade's sorters take the wide compare network of the
1.2 GHz grade, and its netlist fell from 69,194 to 68,040 cells. The spare
stage (specification, section "Spare cells") runs after global placement;
the floorplan, pins, bumps, grid, chains, TAP and BIST are release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, release 1.1 (s7)
     - 1.1 GHz, l1 and b1
     - 1.2 GHz, release 1.1 (s9)
     - 1.2 GHz, l2 and b2
   * - spare cells
     - none
     - 1,680 in 105 clusters
     - none
     - 1,712 in 107 clusters
   * - cells after routing (flow)
     - 78,414 (r6)
     - 80,345
     - 78,816
     - 79,955
   * - SLVT share (flow)
     - 1.82%
     - 3.00%
     - 1.96%
     - 1.78%
   * - setup at SS, sign-off
     - +32.1 ps
     - +73.2 ps
     - +33.8 ps
     - +29.0 ps
   * - hold at FF, sign-off
     - +9.6 ps
     - +9.3 ps
     - +8.3 ps
     - +5.8 ps
   * - power at TT, sign-off
     - 69.96 mW
     - 70.28 mW
     - 76.40 mW
     - 76.71 mW
   * - wire, sign-off
     - 613 mm
     - 636 mm
     - 635 mm
     - 643 mm
   * - cell area, sign-off
     - 12,168.5 um2
     - 12,295.8 um2
     - 12,166.5 um2
     - 12,314.6 um2

The spare count after every stage (``make layout-spare-check``) found all
1,680 (1,712) spares, every gate tied, open and kept, and every spare flop
on a clock net, from the spare stage to the final database. Routing closed
with no overflow and no router violation in both grades.

Runs b1 and b2 are ``signoff run --record`` of both base configurations on a
clean checkout of commit 2a7880d. Both passed every check but ``lock``,
which failed only because that commit did not yet hold the revisions'
locked limits (``2 of 21 locked files are missing``), and recorded the
figures above in ``runs/signoff.csv``.

Revision stage: m1 and m2
-------------------------

The stage (``flow/eco.mk``) takes the rebuilt base's routed database and
the patch's 99 gates (``eco/eco1_logic.py``): VERSION's bit 0 in the read
data register (16 gates), the two reset values in the APB register and its
core copy (6 gates), and the saturation of ``CNT_LOCK_RETRY`` (77 gates: a
three-bit carry, a 29-input AND tree of the upper bits, and an OR at each of
the 32 D inputs, with four buffers for the saturation net). It maps each gate
onto a free spare, connects it on the routed base, and routes only the nets
whose pins changed, in a scratch session that holds every other net's wires
as special wires; their routes are spliced into the base's DEF.

Three attempts led to the stage as it stands. The figures are the flow's own
timing on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - attempt
     - mapping
     - result
     - change that followed
   * - 1
     - each gate at the mean place of what it joins, the farthest first;
       OR2 as AO22 with a high tie, or NOR2 and INV
     - 1.1 GHz: setup +6.8 ps (base +62.1), on ``counter_q[6][31]``: the
       NOR2 and INV of its OR stood 28 um from the flop. 1.2 GHz: three
       end-of-line spacing violations between the high tie's net and a
       buffer's output in one cluster, left after three router calls
     - OR2 as an AO22 with its inputs joined in pairs, so no high tie is
       needed; the gates that drive registers choose first
   * - 2
     - as 1, with those two changes
     - 1.2 GHz: routed clean, setup +2.4 ps on ``counter_q[6][29]``; the
       AO22 of its OR drove 3.1 fF of wire back to the flop (59 ps)
     - a gate between a register's old D net and the register is placed by
       its detour (driver to spare to flop less driver to flop); a function
       may take another cell (AOI21 as NOR2, OAI21 as NAND2, XNOR2 with a
       low input as INV, XOR2 as BUF)
   * - 3 (m1, m2)
     - as 2, with the detour and the substitutes
     - 1.1 GHz: setup +31.0 ps, hold +8.8 ps; 1.2 GHz: setup +21.0 ps,
       hold +5.8 ps; no router violation
     - none

The counter's add is the base's critical path in both grades, and the OR
at its D input is the only gate that the change puts on it; its slack after
attempt 3 is in the table of changed paths below.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz (m1)
     - 1.2 GHz (m2)
   * - spare cells used (of 1,365 and 1,391 gates)
     - 111: AO22 30, NOR2 28, INV 16, NAND2 15, AOI21 11, OAI21 5, BUF 4,
       XNOR2 2
     - 111: AO22 30, NOR2 27, INV 17, NAND2 17, AOI21 12, OAI21 3, XOR2 3,
       BUF 1, XNOR2 1
   * - distance of a spare from its logic, largest and mean
     - 24.4 um, 7.5 um
     - 23.0 um, 7.3 um
   * - nets routed again (new nets, nets that gained or lost a pin, and the
       low ties of the clusters used)
     - 218
     - 220
   * - nets held as in the base
     - 80,432
     - 80,004
   * - registers rewired
     - 37
     - 37
   * - worst changed path, setup at SS (flow)
     - +31.0 ps, ``counter_q[6][31]``
     - +33.7 ps, ``counter_q[6][20]``
   * - worst changed path, hold at FF (flow)
     - +34.9 ps
     - +44.6 ps
   * - whole design, setup and hold (flow)
     - +31.0 ps, +8.8 ps
     - +21.0 ps, +5.8 ps

Every spare used, with its place and distance, is in
``build/NAME/layout/spares_used.json``, every net routed again in
``changed_nets.txt``, and each changed path's slack in
``changed_paths.json`` of the revision's layout folder; the stage writes
them on every run.

Proof of the revision
~~~~~~~~~~~~~~~~~~~~~

- Sign-off's ``frozen`` check of the 1.1 GHz revision against the rebuilt
  base (run f1, ``--only frozen``): 11 of 11 items, base layers, clock tree,
  pins and outline unchanged and V0, V7 to V9, M8, M9 and the pad layer
  unchanged; cells added, removed, resized and moved 0; 218 nets rerouted.
  The first configuration listed M1 to M7 under ``layers``, which holds the
  layers listed, and failed on every layer that the stage changed; the
  configurations now list the layers that must stay.
- Sign-off's ``equiv`` of the 1.1 GHz revision's layout netlist against the
  patched RTL's synthesis (run f2, ``--only equiv``): 6 of 6.
- The equivalence checker proves the revision's synthesis equal to the
  patched RTL (``make equivalence-synth REVISION=eco1``). On the layout
  netlist it gave no answer, with the revision's hints and with the base's,
  and ran out of its time with the resets named: the two steps above stand
  in for it (``make equivalence-revision``).
- The unit proof of the retry counter passes on the patched RTL and fails
  on release 1.2's (``make eco1-counter-proof eco1-counter-proof-base``); the
  patched bench passes 11 of 11 runs on the patched RTL and fails all 11 on
  release 1.2's with exactly the changed checks' errors (``make eco1-bench
  eco1-bench-base``).
- Scan shift (32 chains, 16,727 flops) and BIST (17 macros) pass on the
  1.1 GHz revision's routed netlist.

Sign-off runs
-------------

Every run below is the whole sign-off of one configuration. b1 and b2 ran
``--record`` on a clean checkout of 2a7880d; v1 and v2 ran ``--record`` on
the working build of the revisions. The release runs ran ``make
signoff-level SIGNOFF_FLAGS=--release`` from clean checkouts beside the
lock, four threads each, side by side.

.. list-table::
   :header-rows: 1

   * - run
     - configuration, commit
     - verdict
   * - x1, x2
     - both bases, 2a7880d, ``--release --record``
     - SIGNOFF ERROR: a release run compares with the record and may not
       write it. Rerun as b1 and b2
   * - b1, b2
     - ``marlin_cas``, ``marlin_cas_1g2``, 2a7880d, ``--record``
     - SIGNOFF FAIL, 27 passed: only ``lock`` failed, since that commit did
       not yet hold the revisions' locked limits; figures recorded
   * - v0
     - ``marlin_cas_eco1``, ``--record``
     - stopped by the machine's memory (three sign-off runs beside an
       equivalence job); ``frozen`` had failed on every changed layer,
       since ``layers`` named M1 to M7, which it holds. Fixed in the
       configurations
   * - f1, f2
     - ``marlin_cas_eco1``, ``--only frozen`` and ``--only equiv``
     - PASS, 11 of 11 and 6 of 6
   * - v1, v2
     - ``marlin_cas_eco1``, ``marlin_cas_1g2_eco1``, ``--record``
     - SIGNOFF PASS, 29 passed each; figures recorded
   * - s13
     - ``marlin_cas``, f552de6, release
     - **SIGNOFF PASS**, 29 passed; own checks pass, bad cases fail
   * - s14
     - ``marlin_cas_1g2``, f552de6, release (its first start was stopped by
       the machine's memory during the clock tree step, beside three other
       runs, and was restarted)
     - **SIGNOFF PASS**, 29 passed; own checks pass, bad cases fail
   * - s15
     - ``marlin_cas_eco1``, 0200dfd, release
     - **SIGNOFF PASS**, 30 passed (``frozen`` among them). Own checks: three
       failed on faults of their wiring. The control-output check and the
       assertion check ran release 1.2's benches on the patched RTL, which
       read the new ``VERSION``; the revised bench's failing case ran on the
       patched RTL where it must run on the frozen one, so every run passed
       there. All other own checks passed, the views check with the LEF
       equal to the base's
   * - s16
     - ``marlin_cas_1g2_eco1``, 0200dfd, release
     - **SIGNOFF PASS**, 30 passed; the same three own-check faults as s15
   * - s17
     - ``marlin_cas_eco1``, 1ea393a, release 1.3.1
     - **SIGNOFF PASS**, 30 passed (``frozen`` among them); every own check
       passes and every bad case fails, the three rewired ones included
   * - s18
     - ``marlin_cas_1g2_eco1``, 1ea393a, release 1.3.1
     - **SIGNOFF PASS**, 30 passed; every own check passes and every bad
       case fails

After the release the revision's own checks take the patched copy's benches
and the frozen RTL (``eco/eco.mk``, ``eco/tb.patch`` now also patches the
control-output bench). Rerun in the working build on the same sources, they
then passed: the control-output check, the assertion check, and the revised
bench on the frozen RTL, which fails every run with exactly the changed
checks' errors.

Release 1.3.1 repeats the release runs on commit 1ea393a, which holds the
rewired checks and the derivative's locked limits, each from a clean
checkout beside the lock with the base rebuilt. The figures are those of v1
and v2:

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS (ps)
     - hold, FF (ps)
     - IR drop
     - power (estimate)
     - mutants, all / control
   * - s17, 1.1 GHz
     - +48.5
     - +9.3
     - 1.63%
     - 70.3 mW
     - 90% / 95%
   * - s18, 1.2 GHz
     - +28.5
     - +6.1
     - 1.79%
     - 76.7 mW
     - 90% / 100%

The own checks that failed in s15 and s16 now give, in both runs::

    CONTROL X PASS
    eco1-counter-proof-base: the frozen RTL fails the proof, as it wraps
    eco1-bench-base: every run fails on the frozen RTL, on the changed checks alone

DRC windows
-----------

Each DRC run reads 68 of the 336 windows of about 10 um. The default draw
(seed 0) of each whole run was followed by ``--only drc`` runs with seeds
taken in turn, up to four at a time beside the release, CI and derivative
runs. A watchdog stopped the seeded runs whenever free memory fell under
5 GB, to protect the other runs, and a stopped seed was run again later.
Every run found 0 violations. ``runs/drc_windows_r12.txt`` lists each run's
windows, the distinct total and the windows never read.

.. list-table::
   :header-rows: 1

   * - layout
     - runs
     - windows read of 336
     - windows with changed nets read
   * - 1.1 GHz base
     - b1, seeds 1 to 9, 15, 18
     - 230
     -
   * - 1.2 GHz base
     - b2, seeds 1 to 9, 15, 18
     - 230
     -
   * - 1.1 GHz revision
     - v1, seeds 1 to 14, 16, 19
     - 238
     - 17 of 17
   * - 1.2 GHz revision
     - v2, seeds 1 to 14, 16, 18
     - 239
     - 24 of 26; not read: 5,2 5,3

The draw is not uniform. In the 1.1 GHz base, seeds 1 to 4 added 50 to 20
new windows each, and seeds 5 to 18 added 1 to 12. The 106 windows never
read lie mostly on the SRAM macros, whose kit views have no layout: on
average 61% of their area is under a macro, against 8% for the windows
read. Further seeds would add few windows, so the windows never read stay
open, with this reason. The two changed-net windows of the 1.2 GHz revision not read (5,2 and
5,3) lie 29% under a macro and were not drawn yet when the session's time
ran out.

CI end to end
-------------

The whole CI (``.ci/run``, HOME unset) ran from a clean clone and passed in
5,776 s, within the 180 minutes. It started on 5311191, and the checkout
was moved to 4760a60 while the revisions ran, so the derivative's steps ran
on the fixed layout netlist and attempt E. In that run, as in every CI run
since the grades were added, the 1.2 GHz flow laid out the 1.1 GHz
netlist, which the 1.1 GHz make had exported (``LAYOUT_NETLIST``); the
release runs, started directly, were not affected. The layout flow now
sets its netlist itself (afcd31b), so the next CI run lays out the 1.2 GHz
netlist for the first time. Earlier, stop 16's CI on 17acd37 had run every
step with the revisions in it and passed in 3,636 s.

The CI run on the submission of 17baa5b failed after 3,169 s. The part of
its output on record ends in a traceback of sign-off's equivalence check,
``signoff run signoff/<revision>.toml --only equiv`` in ``make
equivalence-revision``: the JSON file that its netlist reader had just
written from the revision's layout netlist did not parse. The rest of that
output is not on record, so the cause is inferred, not seen: this
machine's disk then had 9 GB free, a whole CI run leaves 12 GB in
``build/``, and 3,169 s is where the second revision's equivalence run
stands in the same steps here (run ci-c below: 2,635 s). The disk was
cleared of old clones and the large layout files of DRC seed runs (88 GB
free), and ``.ci/run`` now checks the free space of ``build/`` before it
starts (20 GB, ``CI_MIN_FREE_GB``); with 100,000 GB asked it fails as it
must.

Run ci-c: a clean clone of the same commit 17baa5b, ``.ci/run`` with HOME
unset, passed in 4,108 s. It is the first CI run whose 1.2 GHz flow laid
out the 1.2 GHz netlist: its routed DEF is byte for byte the one of the
working build that the 1.2 GHz release runs signed off (sha256 8cb6cca4),
with setup +22.9 ps at SS and hold +6.6 ps at FF in the flow's own report,
0 overflow and 0 router violations; the 1.1 GHz DEF equals the working
build's as well (9aec5d27). The derivative's top again stopped at 34,362
router violations, listed.

Run ci-d, a clean clone of 5d5fb9f (the disk check and the probes' record),
passed in 5,403 s, and run ci-e, a clean clone of 6292b62 (attempt F of the
derivative's top), passed in 5,644 s, both with HOME unset and partly side
by side with each other and with layout probes. In ci-e the top's routing
stage reproduced attempt F exactly: 0 overflow, setup +35.9 ps, hold
+10.0 ps, 1,858 router violations, listed.
