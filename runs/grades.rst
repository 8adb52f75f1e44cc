Speed grades
============

The 1.2 GHz grade is the same block as the 1.1 GHz grade with the core
clock at 833 ps: same RTL, die, pins, bumps, power grid, macros, chains, TAP
and BIST, under the grade's own locked limits (setup uncertainty 25 ps, the
crossing bounds at 833 ps, the macro power scaled to 1.2 GHz, the port
budgets unchanged in time). ``GRADE=1g2`` selects it in every make target;
the 1.1 GHz grade stays the default. This record holds the trial at 833 ps,
the change that closed it, the runs that decided it, and the two grades
side by side.

Trial at 833 ps
---------------

Two starting points, with setup endpoints within 150 ps of failing sorted
into classes by their start and end names (``flow/path_classes.tcl`` and
``flow/path_classes.py``; worst slack at SS in func and bist, and the count
of such endpoints in brackets; shift and capture had none within 150 ps):

- r6 at 909 and r6 at 833: release 1.0's routed layout (r6) on its own
  extracted parasitics, timed at its own period and at 833 ps. This is what
  the 1.1 GHz layout would give at 1.2 GHz.
- t833: release 1.0's netlist (byte-identical) and floorplan laid out again
  by the flow at 833 ps, through placement (ideal clocks, placement
  parasitics), the clock tree (propagated clocks) and routing (extracted).

.. code-block:: text

   class                       r6 at 909        r6 at 833        t833 placed         t833 tree           t833 routed
   macro outputs               +67.1 ps (408)   -6.7 ps (1292)   +114.6 ps (430)     +5.0 ps (1080)      +29.7 ps (1168)
   sorter insertion            +22.7 ps (3942)  -51.0 ps (3974)  +31.1 ps (3954)     +16.1 ps (3962)     +26.0 ps (3958)
   lock crossbar and banks     +50.3 ps (476)   -23.4 ps (918)   +47.6 ps (380)      +31.5 ps (700)      +32.7 ps (1020)
   memory port                 +102.0 ps (834)  +28.3 ps (1356)  +87.1 ps (838)      +45.7 ps (1104)     +49.4 ps (1152)
   ingress and dispatch        +41.7 ps (392)   -32.0 ps (1400)  +81.3 ps (16)       +42.8 ps (238)      +46.4 ps (108)
   completion                  +99.0 ps (32)    +25.2 ps (86)    +88.6 ps (44)       +71.1 ps (52)       +50.1 ps (30)
   context store and snapshot  +110.7 ps (8)    +36.9 ps (912)   none within 150 ps  +75.4 ps (488)      +98.5 ps (230)
   BIST and TAP                +116.7 ps (10)   +43.0 ps (22)    none within 150 ps  none within 150 ps  +137.4 ps (4)
   APB registers               +31.1 ps (128)   -42.7 ps (174)   +42.5 ps (106)      +14.9 ps (166)      +33.5 ps (48)
   engine control              +45.1 ps (928)   -28.6 ps (2774)  +41.0 ps (814)      +39.8 ps (1338)     +46.4 ps (1370)

Worst path of each class on r6 at 833 ps and in t833:

- sorter insertion: ``g_engine[2].u_engine.stage_addr`` to
  ``u_sorter.entry_addr``, the compare of the new address with all eight
  entries, then the take-new and shift select into every entry bit. In the
  netlist it is a 27-level carry chain (AO331, OA331, AOI21 and OAI21
  alternating), then a select net of 61 loads and two AO32 levels.
- macro outputs: a lock bank's ``rd_out`` (218 ps clock to output at the
  macro's one corner, 10% derate) through the bank's check stage back to
  its address pins.
- lock crossbar: ``u_lock_xbar.eng_rsp`` to an engine's ``lock_req``.
- ingress: ``u_ingress.ready_read_ptr`` to ``ready_count``.
- APB registers: the core reset's timed flop to the configuration copy,
  and the 32-bit counters.
- engine control: ``beat_target`` to ``phase`` and ``w_valid``.
- memory port: ``mem_wready`` (455 ps budget) to the write skid and data
  registers.
- test modes: shift and capture time at 10 ns and had nothing within
  150 ps; bist shares func's paths.

The trial met 833 ps (+26.0 ps setup, +7.0 ps hold in the flow's own
timing), but by Vt: the repair moved 4,566 cells (5.66%) to SLVT, 2,209 of
them in the four sorters, where 17.5% of the cells became SLVT. The sorter
class needed +51 ps from where r6 stood, and the other classes followed it,
since the repair works hardest on the worst class. That is the kind of
closure the grade should not rest on.

The cause: why the compare is a chain
-------------------------------------

Synthesis named its own worst path at 833 ps as the reset crossing from
``u_core_reset.timed_q`` into an APB synchronizer, 110 ps over, and built
the core clock for what it took to be in reach; at 909 ps it had done the
same, 75 ps over. That path carries a ``set_max_delay -ignore_clock_latency``
bound of one period, which layout meets with a few cells; synthesis times
it from an estimated launch latency instead. Believing the clock lost,
synthesis built the sorter's compare small: the ripple chain above, 65 ps
short of 833 ps by its own estimate.

Four synthesis runs of the same RTL at 833 ps (scratch, by the estimate of
synthesis; the sorter column is its worst sorter path):

.. code-block:: text

   run  crossing bounds      effort  estimate              sorter    cells   SLVT
   e0   as the SDC           medium  missed by 110 ps      -65.0 ps  69,630  5.0%
   e1   as the SDC           high    missed by 64 ps       -19.2 ps  68,209  -
   e2   left to layout       medium  met, 0 ps to spare    +0.2 ps   69,803  -
   e3   left to layout       high    met, 1 ps to spare    +2.7 ps   68,036  3.6%

The 1.2 GHz grade's synthesis is e3: the crossing bounds are cut in
synthesis alone (layout and sign-off time them with their bounds), and it
builds at high effort. The insertion compare becomes a carry network of 12
levels before the select. No RTL changed; the grade's netlist is proved
against the RTL by the equivalence check and by sign-off's equiv check. The
1.1 GHz grade keeps release 1.0's synthesis, and its netlist, DEF and GDS
are unchanged (GDS dates aside).

No RTL change was needed, so the compare computed a cycle ahead was not
tried: with the compare shortened, the sorter class is no longer the only
worst one after routing (below).

Layout g1: the 1.2 GHz grade
----------------------------

The grade's netlist laid out by the flow at 833 ps, with the fixed outline
and the same floorplan, grid, pins and chain plan (``make layout-gds
GRADE=1g2``, 6 minutes on eight threads):

.. code-block:: text

   class                       g1 placed           g1 tree             g1 routed
   macro outputs               +112.0 ps (160)     +10.4 ps (734)      +35.8 ps (1136)
   sorter insertion            +67.5 ps (3534)     +47.6 ps (3822)     +27.6 ps (3946)
   lock crossbar and banks     +39.9 ps (322)      +34.7 ps (488)      +30.0 ps (592)
   memory port                 +80.5 ps (980)      +42.9 ps (1026)     +44.8 ps (1254)
   ingress and dispatch        +45.9 ps (298)      +35.0 ps (234)      +38.2 ps (596)
   completion                  +148.1 ps (4)       +137.2 ps (46)      +85.2 ps (12)
   context store and snapshot  none within 150 ps  +126.3 ps (62)      +139.3 ps (50)
   BIST and TAP                none within 150 ps  none within 150 ps  +138.2 ps (10)
   APB registers               +81.9 ps (70)       +63.0 ps (90)       +27.4 ps (130)
   engine control              +59.1 ps (462)      +35.9 ps (866)      +35.7 ps (1196)

At placement the sorter class gained 36 ps over t833 (+67.5 against
+31.1 ps). After routing every class is within 27 to 36 ps of the others,
which is where the repair stops. The flow's figures: setup +20.0 ps on
global routes, +27.4 ps extracted; hold +9.6 ps at FF; 78,816 cells;
SLVT 1.96%; no overflow and no router violations. No ECO stage was needed.

SLVT plan by unit
-----------------

No unit is put on SLVT as a whole: flops and the lower clock tree are LVT,
and the repair swaps a cell to SLVT only where its path needs it. The
share by unit (``flow/slvt_units.py`` on the routed DEF: gates without a
unit in their name take the unit of most of their neighbours) and the
leakage that the SLVT cells add over their LVT twins at TT:

.. code-block:: text

   unit                     1.1 GHz (r6)             t833 (Vt only)            1.2 GHz (g1)
                            SLVT  share  cost uW     SLVT  share   cost uW     SLVT  share  cost uW
   engine sorters            837  7.18%   5.14       2209  17.53%  12.74        342  2.75%   1.97
   engines                   156  0.53%   0.92        661   2.18%   4.04        236  0.81%   1.22
   lock banks                 15  0.28%   0.06         86   1.56%   0.46         51  0.96%   0.25
   lock crossbar              17  2.04%   0.08         48   5.68%   0.20         67  8.68%   0.41
   ingress and dispatch        4  0.06%   0.02        136   2.04%   0.80         51  0.78%   0.28
   completion                  2  0.22%   0.00          6   0.72%   0.03          1  0.12%   0.00
   memory port                16  0.31%   0.06         90   1.83%   0.46         93  1.89%   0.43
   context store               1  0.06%   0.01         10   0.59%   0.06          8  0.48%   0.04
   snapshot                    2  0.54%   0.01          6   1.57%   0.03          6  1.72%   0.03
   APB registers              98  3.16%   0.54        166   5.27%   0.96         68  2.26%   0.28
   BIST and TAP                4  0.58%   0.02         12   1.76%   0.06          6  0.86%   0.04
   clock tree                  5  0.59%   0.23          5   1.42%   0.23          5  0.98%   0.23
   other (ports, scan)       276  2.28%   1.81       1131   8.89%   8.26        608  4.83%   3.84
   all                      1433  1.82%   8.90       4566   5.66%  28.34       1542  1.96%   9.02

The reasons: the sorters and the engines' control hold the worst class;
the crossbar's few SLVT cells sit on the response path into the engines'
lock requests; "other" is mostly port, hold and repair buffers without a
unit name. The clock tree's five SLVT cells are the root and the trunk
buffers, as the specification plans. The grade's SLVT share is 1.96%
against a limit of 32%, and its SLVT cells add 9.0 uW of leakage at TT.

Run s9: the 1.2 GHz grade's whole sign-off
------------------------------------------

``signoff run signoff/marlin_cas_1g2.toml --record -j 8`` on g1 (the
working tree of commit eccd2c4 with this record's scripts; the layout is
g1's): **SIGNOFF PASS**, 28 passed, not applicable: frozen, antenna,
rebuilt, levels, faults, record (written, not compared). 48 minutes on
eight threads beside two DRC runs. Excerpts:

.. code-block:: text

   PASS  bench        16 of 16 items passed         (11 runs at 0.833 ns)
   PASS  slack        90 of 90 items passed         setup +33.8 ps SS, hold +8.3 ps FF, all modes
   PASS  electrical   25 of 25 items passed
   PASS  clocks       44 of 44 items passed         clk latency 208 ps, skew 18.2 ps, slew 35.1 ps
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2027 % (at most 2.4), 8.42 mV at u_ctx_store.g_context[5].u_sram.g_256x64.u_macro
         drop/VSS 1.7877 % (at most 2.4), 12.5 mV at g_bank[7].u_bank.u_sram.g_256x34.u_macro
   PASS  power        5 of 5 items passed           76.4 mW at TT, 41.6 mW of it in the macros
   PASS  drc          3 of 3 items passed           0 violations in 68 of 336 windows (seed 0)
   PASS  mutants      2 of 2 items passed           27 of 30; control 19 of 20 (107 survives)
   PASS  coverage     3 of 3 items passed           99.83% lines, 99.83% branches
   PASS  goals        2 of 2 items passed           die 32,189.6 um2; throughput 23.09 x 4 = 92.4 cycles

The bench's interval between completions is 23.09 cycles here against 23.27
at 909 ps: the bench's memory model answers in nanoseconds, which are fewer cycles
at 833 ps. Mutant survivors are 12, 27 and 107, all three survivors of release 1.0's
runs too, with their reasons in "Mutants of the first bench".

The two grades side by side
---------------------------

``make grade-table`` (``flow/grade_table.py``) from run s7 (release 1.0,
the 1.1 GHz grade, whose layout g1's commit reproduces byte for byte) and
run s9, with the routed layouts' cell counts and hold-buffer reports:

.. code-block:: text

   ===========================  =================  =================
                                1.1 GHz            1.2 GHz
   ===========================  =================  =================
   sign-off run, verdict        s7, PASS           s9, PASS
   clk period                   909 ps             833 ps
   cells (fill and taps aside)  78,671             78,816
   SLVT share                   1.82%              1.96%
   hold buffers                 2,366              2,655
   wire length                  613 mm             635 mm
   clk insertion, skew (SS)     209 ps, 20.5 ps    208 ps, 18.2 ps
   setup at SS, func            +32.1 ps           +33.8 ps
   setup at SS, shift           +298.8 ps          +289.5 ps
   setup at SS, capture         +298.8 ps          +289.5 ps
   setup at SS, bist            +32.1 ps           +33.8 ps
   hold at FF, func             +9.6 ps            +8.3 ps
   hold at FF, shift            +9.6 ps            +8.3 ps
   hold at FF, capture          +9.6 ps            +8.3 ps
   hold at FF, bist             +9.6 ps            +8.3 ps
   power at TT (macros)         70.0 mW (38.1 mW)  76.4 mW (41.6 mW)
   IR drop, VDD                 1.10% (7.69 mV)    1.20% (8.42 mV)
   IR drop, VSS                 1.64% (11.5 mV)    1.79% (12.5 mV)
   ===========================  =================  =================

The 1.2 GHz grade spends 145 more cells, 289 more hold buffers (690 on
register-to-register paths against 369, since the faster logic leaves less
delay on short paths) and 22 mm more wire, and reaches more setup slack
than the 1.1 GHz grade at its own period. Power rises by 6.4 mW, 3.5 mW of
it in the macros at the power that the limits fix, and the drop by 0.15%
on VSS.

DRC: every window of both release layouts
-----------------------------------------

Sign-off's DRC checks a draw of 68 of the die's 336 windows of 10 um, which
favours windows that hold more wires; ``--seed`` draws others. The windows
over the macros and along the edges hold few wires and are seldom drawn, so
seeds were not taken in turn. A search outside the project drew the windows
of seeds 1 to 38,000 for each layout with sign-off's own window draw on
that layout's shapes (it reproduced the recorded windows of s7, d11 to d14
and s9 exactly), and a pseudo-boolean solver picked the fewest seeds whose
windows, with those already read, cover every window. Each seed then ran
as ``signoff run CONFIG --only drc --seed N -j 4 --out build/signoff/drc-seedN``,
two or three at a time, 9 to 17 minutes each. ``make drc-windows`` lists
each run's windows, how many no earlier run had read, its violations and
its markers by rule.

1.1 GHz grade (layout r6, which release 1.1 rebuilds byte for byte): s7
(seed 0) and d11 to d14 had read 183 windows. Seeds 756, 317, 8394, 7096,
295, 980, 1190, 1552, 171, 1823, 2002, 15451, 15908, 21679, 22292, 27194,
29929, 30653, 32437, 32908, 34508, 35339, 35613, 36452 and 37467 (25 runs)
read the other 153. Every one of the 30 runs passed with 0 violations; the
markers lie in the stock rules alone. Together: **336 distinct windows of
336**. The window lists and markers are in ``runs/drc_windows.txt``.

1.2 GHz grade (layout g1, rebuilt byte for byte by release 1.1's s10): s9
(seed 0) read 68 windows. Seeds 295, 2002, 2679, 3939, 3971, 4572, 4921,
5103, 5372, 6222, 6448, 8351, 8889, 9132, 13007, 14202, 15368, 16056,
16303, 17062, 18546, 20222, 20737 and 21059 (24 runs) read the other 268.
Every one of the 25 runs passed with 0 violations, markers in the stock
rules alone (sign-off's drc check counts them and does not judge them).
Together: **336 distinct windows of 336**. The window lists and markers
are in ``runs/drc_windows_1g2.txt``.

The search script mirrors sign-off's draw by calling it; it stays outside
the project, since it reaches into sign-off's own code. The seeds above
repeat the runs from committed files alone.

Release 1.1: runs s10 to s12 on commit fbb3204
----------------------------------------------

A clean checkout of fbb3204 beside the lock (its build folder
outside the tree) ran both grades:

- s10: ``make signoff GRADE=1g2 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6``.
  It rebuilt the 1.2 GHz grade's synthesis and layout (the DEF equals g1's
  byte for byte), the views, the whole ``signoff run --release``, the own
  checks, the hold-buffer report and the worst paths, in 92 minutes beside
  the 1.1 GHz runs and the DRC runs. Verdict: **SIGNOFF PASS marlin_cas_1g2:
  29 passed**; not applicable: frozen, antenna, rebuilt, levels, faults.
  The lock and the record passed; every figure equals s9's (setup
  +33.8 ps, hold +8.3 ps, ``clk`` latency 208 ps, skew 18.2 ps, 76.4 mW,
  drop 1.79%, 635 mm of wire). Own checks: floorplan and scan 94 of 94,
  targets 10 of 10, scan shift 32 of 32 chains, BIST 17 of 17, control X
  pass, views 54 of 54 with the LEF equal to the 1.1 GHz grade's on all
  1,441 pins, the latency assertions pass; every bad case failed as it
  must.
- The 1.1 GHz grade's synthesis, layout and views were rebuilt in the same
  checkout (``make synth layout-gds views``); the DEF equals r6's byte for
  byte, so its build did not change and ``make signoff`` was not repeated.
- s11: ``signoff run signoff/marlin_cas.toml --release -j 6`` on that
  build: SIGNOFF FAIL, 11 passed. The build lacked the macro views that
  ``make signoff`` writes before it calls sign-off (``make macro-views``),
  and every check that times through a macro stopped with "there is no
  file build/marlin_cas/macro_views/fakeram7_256x34.lib". The record
  then missed nine figures. Not a design miss.
- s12: the same after ``make macro-views``: **SIGNOFF PASS marlin_cas: 29
  passed**, the lock and the record among them, in 54 minutes; every
  figure equals s7's (setup +32.1 ps, hold +9.6 ps, ``clk`` latency 209 ps,
  skew 20.5 ps, 70.0 mW, drop 1.64%, 613 mm of wire; mutants 27 of 30,
  control 20 of 20).

A clean clone of commit 77a1513 (fbb3204 and documents), run as CI runs it
(``bash .ci/run`` with no ``HOME``), passed in 48 min 31 s beside these
runs, both grades' flows side by side.
