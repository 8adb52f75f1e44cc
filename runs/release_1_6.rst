Release 1.6: the BIST crossings mended
======================================

Two faults sat in the crossings between the TAP and the BIST sequencer,
in every released configuration (design review, rows B1 and B2).

- A start that waited in the TAP when ``rst_n`` was asserted, or was made
  while ``rst_n`` was low, reached the sequencer after the release and ran.
  The TAP's start handshake never saw ``rst_n``. The sequencer's guard (its
  request synchronizer resets to 1) covered only a request that was already
  raised.
- Done, fail and each address bit crossed to ``tck`` through synchronizers
  of their own, so with skew a poll could read done with fail clear and an
  address of mixed bits.

The mend is in the TAP alone (commits 56e0264 and 6b62665). A flag on
``tck`` (``u_tap.u_core_reset_sync``), cleared at once by ``rst_n``, drops a
held start and blocks new ones until it rises two ``tck`` edges after the
release; it works with ``tck`` stopped. Fail and the address are copied as
words one ``tck`` cycle after the synchronized done rises, and done is shown
only with that copy and never while a start is in flight or the core is in
reset. Sign-off's crossing list names every synchronized crossing and lists
the copy as a qualified crossing of its own.

Benches on the unmended and the mended RTL
------------------------------------------

``make bist-crossing-check`` runs both benches on the RTL, and
``make bist-crossing-check-bad`` on a copy with the mend taken out
(``tests/cases/bist_crossing_unmended.patch``). On the unmended copy:

.. code-block:: text

   a  macro 16  tck fall 0.199 ns after clk  rst_n at  0 cycles  ready after  627 (261)  ...  status 0x0004  FAIL (BIST ran after the abandoned start)
   b  macro  3  tck start 0.100 ns  BIST_RUN under a  250-cycle rst_n  ready after 2900 (261)  ...  status 0x0004  FAIL (BIST ran after the abandoned start)
   263 trials, 134 failed, 134 with a BIST run after an abandoned start
   incoherent poll: result step 1184 reads 0x011c (done 1 fail 1 address 17), expected 0x013c or 0x013c
   12800 polls, 6425 show done, 30 incoherent, 0 stale

On the mended RTL every trial passes: 263 trials, 0 failed; 12,800 polls,
0 incoherent. ``rst_n`` at 0 to 21 clk cycles after the Update-DR's falling
``tck`` edge let the start through on the unmended copy, at every ``tck``
phase, as the first report had it. The incoherent polls outnumber the 4 in
2,000 of that report because the bench spreads the address bits over
800 ps.

Layouts of the new RTL
----------------------

Each layout ran at the flow's fixed thread counts (eight for the layout
tool, four for synthesis).

.. list-table::
   :header-rows: 1

   * - run
     - commit, grade
     - result
     - cause and fix
   * - k1
     - 56e0264 before its SDC lines, 1.1 GHz
     - stopped at the global-route gate: setup -3,834.9 ps in ``shift`` and
       ``capture`` at ``u_tap.u_core_reset_sync.*/RESETN`` (func
       +87.7 ps)
     - In the test modes ``rst_n`` carries the tester's input delay of
       4.5 ns against ``clk``, and its new path to the ``tck`` flag fell
       under the 909 ps crossing bound. A bound of one test-mode period
       (10 ns) let it pass, in k2 and k3
   * - k2, k3
     - 56e0264, both grades
     - routed: func +24.3 and +22.9 ps, hold +4.8 and +6.0 ps, 0 overflow,
       0 violations
     - Sign-off's ``sdc`` check refuses the 10 ns bound (``set_max_delay:
       10 (at most 0.909)``, seen in the derivative's early sign-off), and
       its ``electrical`` check failed k2 (below). The flag's clear now
       passes an OR2 kit cell with ``scan_mode`` (6b62665), so the case
       analysis cuts the path in the test modes, and the SDC is release
       1.3's again
   * - x1
     - k2, ``--record``, stopped after ``electrical``
     - ``fail port_buffers: 1 ports meet logic with no buffer or pad
       between: req_tlast``; every other check read so far passed (slack
       90 of 90, crossings 16 of 16)
     - Setup repair at placement rebuilt a cone of logic onto
       ``req_tlast``'s own net and took its port buffer away (``presetn``
       too, where a later buffer hid it). ``place.tcl`` now checks the
       ports again after repair; on k4 both buffers came back
   * - x2
     - k3, ``--record``, stopped after ``ir``
     - every check read passed: electrical 25 of 25, slack 90 of 90,
       crossings 16 of 16, equiv, lvs, routing, ir
     - stopped, since the RTL changed (6b62665)
   * - k4
     - k2 with the port check again after repair, 1.1 GHz
     - routed: func +31.1 ps, hold +4.2 ps, 0 overflow, 0 violations;
       ``req_tlast`` meets a buffer
     - stopped before sign-off, since the RTL changed (6b62665)

The layouts of the release are l3 (1.1 GHz) and l4 (1.2 GHz), each made
in a clean checkout of 6b62665 with ``make signoff`` and an empty build
folder. Neither needed a port buffer after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - l1, release 1.2
     - l3, release 1.6
     - l2, release 1.2
     - l4, release 1.6
   * - setup at SS, flow's own extraction (ps)
     - +62.1
     - +31.5
     - +22.9
     - +24.9
   * - hold at FF (ps)
     - +9.3
     - +9.7
     - +6.6
     - +9.3
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells routed, SLVT share
     - 80,345, 3.00%
     - 80,221, 1.52%
     - 79,955, 1.78%
     - 80,562, 2.43%
   * - design area (um2)
     - 20,202
     - 20,247
     - 20,220
     - 20,219

Sign-off of the new layouts
---------------------------

A release run compares its figures with ``runs/signoff.csv``, and sign-off
refuses ``--release`` together with ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), so each
configuration was recorded first, on the same build.

.. list-table::
   :header-rows: 1

   * - run
     - configuration, build
     - verdict
   * - b3
     - ``marlin_cas``, l3, ``--record``
     - SIGNOFF FAIL, 27 passed; failed: mutants, 25 of 30 (bar 26), the
       locked bench alone. Setup +38.6 ps, hold +9.5 ps, ``clk`` latency
       210 ps and skew 25.6 ps, VDD 1.10% and VSS 1.63%, 70.2 mW
   * - b4
     - ``marlin_cas_1g2``, l4, ``--record``
     - SIGNOFF FAIL, 27 passed; failed: mutants, 25 of 30. Setup +29.5 ps,
       hold +9.1 ps, 207 ps and 17.6 ps, VDD 1.20% and VSS 1.79%, 76.7 mW
   * - v3
     - ``marlin_cas_eco1``, revision stage on l3, ``--record``
     - SIGNOFF FAIL, 28 passed, frozen among them; failed: mutants, on the
       locked bench alone. Setup +23.4 ps, hold +9.5 ps, 70.2 mW
   * - d17, d18
     - ``marlin_cas``, ``--only`` the function checks, with the twelfth run
     - PASS: bench 17 of 17, mutants 27 of 30 and 19 of 20
       (``runs/mutants.rst``)
   * - v4
     - ``marlin_cas_1g2_eco1``, revision stage on l4, ``--record``
     - SIGNOFF FAIL: slack, setup -53.3 ps at SS in ``func`` and ``bist``
       on ``u_apb_regs.counter_q[6][30]`` (3 of 34,463 endpoints), and
       mutants on the locked bench alone; every other check passed

Release runs
------------

After the records were committed, each checkout was brought forward with
``git pull`` (the commits between change no input of its layout) and ran
the release. Synthesis ran again, since the design files had changed, and
gave the same netlist byte for byte (md5 048288a7 for the 1.1 GHz grade);
every layout stage was then up to date.

.. list-table::
   :header-rows: 1

   * - run
     - command, commit
     - verdict
   * - s19
     - ``make signoff SIGNOFF_FLAGS=--release``, bf2043e, base part
     - **SIGNOFF PASS marlin_cas: 29 passed**; not applicable: frozen,
       antenna, rebuilt, levels, faults. Record 20 of 20, bench 17 of 17,
       gatesim 24 of 24, mutants 27 of 30 and 19 of 20. Own checks pass,
       bad cases fail
   * - s20
     - the revision part of the same ``make signoff``
     - **SIGNOFF PASS marlin_cas_eco1: 30 passed**, frozen 11 of 11
       against the base that s19 signed off; not applicable: antenna,
       rebuilt, levels, faults. Setup +23.4 ps, hold +9.5 ps, mutants 27 of
       30 and 19 of 20. Every own check passes and every bad case fails,
       the revision's own tests among them
   * - s21
     - ``make signoff-level GRADE=1g2 SIGNOFF_FLAGS=--release``, 58b216a
     - **SIGNOFF PASS marlin_cas_1g2: 29 passed**; the same checks not
       applicable. Mutants 27 of 30 and 19 of 20. Own checks pass, bad
       cases fail

.. code-block:: text

   PASS  slack        90 of 90 items passed      (s19: setup +38.6 ps SS, hold +9.5 ps FF)
   PASS  mutants      2 of 2 items passed        (27 of 30, 19 of 20)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlin_cas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS marlin_cas_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS marlin_cas_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.2 GHz revision on its new base
------------------------------------

The revision puts an OR at the D input of each bit of the retry counter,
and the counter's add is the base's worst path in both grades. On l4 the
add has +29.5 ps in sign-off, and the first revision stage on it (m4) left
-61.9 ps in the flow's extraction and -53.3 ps in sign-off (v4) on bits 27
to 31, which stand at the die's south edge near (77, 7) um. The path
report of v4:

.. code-block:: text

   _115080_/Y (OA211x2_ASAP7_75t_L)       3.05 fF   0.0503  1.0178 v
   spare_005_ao22_1/Y (AO22x1_ASAP7_75t_L)  1.92 fF   0.0417  1.0595 v
   u_apb_regs.counter_q[6][30]$_SDFF_PP0_/D                    1.0599
   slack (VIOLATED)                                           -0.0533

Where the 92 ps went
~~~~~~~~~~~~~~~~~~~~

Timing l4 and m4 on their own extractions (functional mode, SS, the flow's
timer) and comparing the path from ``counter_q[6][0]`` to bit 31 stage by
stage gave the cost of the revision, not only the OR's:

- The carry gates of the patch read bits 0 to 2 and the increment's bits 0
  to 2, whose QN nets start the add. ``retry_carry1`` stood 17 um from bit
  0's flop, and its wire took that QN net from 1.8 to 5.7 fF: 22.7 ps at
  the flop and 6.6 ps more at the next cell, from the slower slew.
- The OR (NOR2 and INV, or AO22) and its wire: 36.8 ps at bit 31, 42 ps at
  bit 30, with detours of up to 19 um where the clusters beside the flops
  had been taken by bits with slack to spare.
- The add's last cell drove the wire to the OR: 7.6 ps.

On l4 the adds of bits 30 and 31 have 29.6 and 24.9 ps in the flow's
extraction, and bits 28 and 29 79 and 75 ps. An OR in place with no other
load would still cost about 35 ps, so no choice of spares alone could
close bits 30 and 31 at 833 ps.

The second revision stage (m5, 215841c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes (``eco/README.rst``, "Layout stage"):

- The map reads the base's slack. Registers and nets under 80 ps are
  critical: their gates choose first, and a gate that reads a critical net
  is priced by the wire it adds to it. The carry gates now stand 3 to 5 um
  from their flops, the two gates on bit 1 in one cluster, and bits 28 and
  29 take the AO22s beside their flops.
- On the 1.2 GHz base the saturation holds the carry into bit 31 at 0 (a
  NOR2 on the AND2 ``_115064_``'s bit-30 input), so bits 30 and 31 keep
  their D nets and no gate is added after their adds.

The 1.1 GHz base has no register or net of the patch under 80 ps, and at
215841c its revision stage writes the same ``final.def`` and ``final.v``
byte for byte as m3, which s20 signed off (sha256 71baead2... and
2863bcc7...).

.. list-table::
   :header-rows: 1

   * - figure (1.2 GHz revision)
     - m4
     - m5
   * - gates, spare cells, registers and cell pins rewired
     - 99, 112, 37 and 0
     - 98, 110, 35 and 1
   * - distance of a spare from its logic, largest and mean
     - 28.7 um, 8.9 um
     - 23.4 um, 8.6 um
   * - gates on critical nets
     - (no such rule)
     - 8
   * - setup at SS, flow's extraction
     - -61.9 ps
     - +3.4 ps
   * - worst changed register, setup at SS (flow)
     - -62.0 ps, ``counter_q[6][30]``
     - +10.8 ps, ``counter_q[6][27]``
   * - hold at FF (flow)
     - +8.6 ps
     - +8.6 ps
   * - nets routed again, router violations
     - 220, 0
     - 217, 0

The worst path of m5 is still the add into bit 31, from bit 0: the patch's
tap beside bit 0's flop adds 1.3 fF to its QN net (about 10 ps), and the
add's cells run about 0.4 ps slower each than on l4, from the coupling of
the patch's new wires over the add (13 ps over 20 cells).

Sign-off of m5
~~~~~~~~~~~~~~

The checkout that built l4 and ran b4, v4 and s21 was brought
forward to 215841c; the base's stages were up to date, and the revision
stage ran again (1 min 23 s at eight threads, the same edits as the
four-thread trial).

.. list-table::
   :header-rows: 1

   * - run
     - command, commit
     - verdict
   * - v5
     - ``make signoff-level GRADE=1g2 REVISION=eco1 SIGNOFF_FLAGS=--record``,
       215841c
     - **SIGNOFF PASS marlin_cas_1g2_eco1: 29 passed**; not applicable:
       antenna, rebuilt, levels, faults, record. Setup +10.0 ps at SS on
       ``counter_q[6][31]``, hold +9.1 ps, 76.7 mW, frozen 11 of 11 against
       l4, mutants 27 of 30 and 19 of 20. Own checks pass, bad cases fail
   * - s22
     - ``make signoff-level GRADE=1g2 REVISION=eco1 SIGNOFF_FLAGS=--release``,
       9cf472a (v5's record committed, the map's bad case among the own
       checks)
     - **SIGNOFF PASS marlin_cas_1g2_eco1: 30 passed**; record 20 of 20.
       Every own check passes and every bad case fails; ``eco-map-bad``:
       "pin _115064_/A is driven by _115040_ (NOR2x1_ASAP7_75t_R) ... not
       by an inverter of qn:u_apb_regs.counter_q[6][30]"

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        90 of 90 items passed      (setup +10.0 ps SS, hold +9.1 ps FF)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        (27 of 30, 19 of 20)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlin_cas_1g2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The engine partition of the derivative, whose bench holds release 1.6's
RTL, was signed off again from a clean checkout of 215841c with HOME
unset (r16e, ``make signoff-level DERIVATIVE=e8 LEVEL=engine
SIGNOFF_FLAGS=--release``): SIGNOFF PASS, 27 passed, record 18 of 18; its
own checks pass and their bad cases fail.

DRC windows of the revisions and the bases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each DRC run reads 68 of the 336 windows of about 10 um, and a metal
revision can change only the windows that hold wires of its changed nets
(``make layout-changed-windows``). After the release runs, seeded ``--only
drc`` runs were taken in order from seed 1, up to six at a time, while time
allowed. Later, seeds 1 to 11 ran on each base's released layout, three
at a time with four threads, about 10 minutes each, from the release
builds (GDS sha256 as in s19's and s21's reports). Every run passed with 0
violations. ``runs/drc_windows_r16.txt`` (revisions) and
``runs/drc_windows_r16_bases.txt`` (bases) list each run's windows and
those never read (``make drc-windows`` with ``DRC_RUNS``).

.. list-table::
   :header-rows: 1

   * - layout
     - runs
     - windows read of 336
     - windows with changed nets read
   * - m3 (1.1 GHz revision)
     - s20, seeds 1 to 11
     - 226
     - 31 of 39; not read: 6,0 5,1 6,1 5,2 6,2 3,3 4,3 5,3
   * - m5 (1.2 GHz revision)
     - s22, seeds 1 to 13
     - 232
     - 23 of 25; not read: 6,0 5,3
   * - l3 (1.1 GHz base)
     - s19, seeds 1 to 11
     - 226
     - not applicable
   * - l4 (1.2 GHz base)
     - s21, seeds 1 to 11
     - 228
     - not applicable

The last seeds added 1 to 3 windows each, so more seeds in turn would add
little. The changed-net windows never read (column, row of 10 um) lie
between x = 30 and 70 um and y = 0 and 40 um. On the bases, the windows
never read are the rows of SRAM macros at the bottom (rows 0 to 3) and
top (rows 17 to 20) and a few along the right edge, which hold few wires
and are seldom drawn.

Not run or open
---------------

- The derivative's top keeps its two listed misses: with the TAP change
  its global routes overflow 7 edges and miss by 928.1 ps (run fn-e8c;
  attempt H-b's 4 edges and 642.0 ps before it). The engine partition is
  signed off again on the new RTL (r16e).
- DRC: 110 windows of l3 and 108 of l4 were never drawn, most of them
  over the SRAM macros. On the revisions, 8 of the 39 windows with
  changed nets of m3 and 2 of the 25 of m5 were never drawn (below).
- Found while the benches were written, and written into the interface
  specification rather than changed: a start that left the TAP less than
  two ``clk`` cycles before ``trst_n`` may run or be lost, and a start that
  reaches the core during the lock clear after ``rst_n`` runs at once, so
  ``req_tready`` first rises after the run and not at edge 261.
- The breakdown in the interface specification of the 264 cycles after a
  run's result (8 of initialization and 256 of lock clear) was read
  against the RTL as 266; the bench holds the total of 10 x depth + 277
  exactly, and the breakdown was not measured.
