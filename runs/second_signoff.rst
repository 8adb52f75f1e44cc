Second whole sign-off run
=========================

Run s1 had left four failures: unlisted port bits, a capture-mode crossing
at the end of chain 31, slew and port buffers, and IR drop. Runs r2 to r4
took them in turn, and s2 was the first whole ``signoff run`` to reach its
verdict.

Fixes
-----

- Crossing. The pclk flops stood at the end of the last chain, so its scan
  output, timed by ``clk``, was fed from ``u_apb_regs.apb_bank_q[3][21]``.
  The chain builder now puts the flops of the other clocks in the middle of
  the last chain, between two lockup latches, so every chain begins and ends
  on ``clk``.
- Port buffers. 70 ports met logic directly. Placement now buffers every
  input and output. ``buffer_ports`` leaves out ports under case analysis and
  the scan outputs (their AND gate is constant under ``scan_mode`` = 0), so
  the stage gives those a buffer one by one (r3).
- Slew. In s1 ten repair buffers stood at 0.391 ns against 0.32. Routing
  now repairs slew and load again with a 15% margin after timing repair
  (r2). s2 then showed 17 pins at up to 0.417 ns, all in the ``scan_en``
  tree. The constraints hold ``scan_en`` by case analysis in every mode, and
  the flow's timer gave the whole tree ideal slews (50 ps at
  ``rebuffer173/A`` where sign-off read 417 ps), so no repair saw it. The
  stage scripts now lift that case analysis and cut every path from
  ``scan_en``, which puts the tree in reach of slew repair (r4).
- IR drop. s1 counted 100 mW in the macros against the 38 mW that the
  requirements fix: sign-off adds ``[power.macro_mw]`` to each instance, on
  top of the kit's placeholder power of 1.3 pJ an edge on every clock pin.
  Sign-off now reads copies of the macro views with the same timing and no
  power (``make macro-views``). On the r1 layout that alone took the drop
  from 3.07% (VDD) and 4.11% (VSS) to 1.10% and 1.64%. The grid was not
  changed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - router violations
   * - r1
     - first route
     - +30.7
     - +6.7
     - 79,667
     - 0
   * - r2
     - chains end on clk, port buffers, design repair after route repair
     - +24.6
     - +5.0
     - 80,959
     - 0
   * - r3
     - scan outputs buffered
     - +23.0
     - +9.5
     - 81,197
     - 0
   * - r4
     - scan_en tree within reach of repair
     - +24.0
     - +8.9
     - 82,910
     - 0

Slack is the flow's, on extracted parasitics, worst over the four modes.
Sign-off read +32.0 ps of setup and +8.9 ps of hold on r3 and r4.

Run s2
------

s2 ran every check on r3 (the configuration of commit 4b07425, eight
threads, 43 minutes). Its verdict was SIGNOFF FAIL, on electrical alone, with the mutant check open as
listed in ``signoff/pending``::

    FAIL  electrical   21 of 25 items passed, 732 s
            fail slew/func/SS: 17 pins over; worst rebuffer173/A 0.4168 ns (at most 0.32)
    PASS  slack        90 of 90 items passed, 738 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1235 s
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 1480 s
    PASS  clocks       44 of 44 items passed, 2561 s
    SIGNOFF FAIL marlin_cas (not signed off): 26 passed; failed: electrical; open: mutants

All 26 other checks passed: lock, design, bench, coverage, rtl, gatesim,
equiv, structure, crossings, size, placement, grid, macros, routing, lvs,
parasitics, corners, slack, power, ir, drc, clocks, sdc, constrained,
exceptions and goals. Its main figures: power 70.2 mW at TT (38.1 mW of it
in the macros), IR drop 1.64% (11.5 mV), ``clk`` latency 206 ps at SS, skew
21.7 ps, port skew 13.9 ps, clock slew 38.9 ps, setup +32.0 ps and hold
+8.9 ps. A quick ``--only electrical`` run on r4 then passed 25 of 25 items.

What stayed unchecked: the DRC deck ran on 68 of the die's 336 windows, as
sign-off samples them; the 69,648 markers of the 14 rules that stock blocks
break too are not judged. The SRAMs have no layout, so LVS took them as
their LEF pins, and their power and timing are the specification's
estimates.

Run s3
------

s3 ran every check on r4 (the flow of commit eb0a733 with the bench of the
commit after it, eight threads, 43 minutes) and recorded its figures in ``runs/signoff.csv``. Its verdict was SIGNOFF OPEN:
27 checks passed, and the mutant check is the one miss, listed in
``signoff/pending``::

    PASS  electrical   25 of 25 items passed
    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed, 1318 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN marlin_cas (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - s2 (r3)
     - s3 (r4)
   * - setup slack (ps)
     - +32.0
     - +33.7
   * - hold slack (ps)
     - +8.9
     - +8.6
   * - slew misses
     - 17 pins, 0.417 ns
     - none
   * - ``clk`` latency and skew at SS (ps)
     - 206, 21.7
     - 210, 19.8
   * - IR drop
     - 1.64%
     - 1.64%
   * - power at TT (mW)
     - 70.2
     - 70.1
   * - placed cells
     - 81,197
     - 82,910
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.59%, 99.67%
     - 99.83%, 99.83%

The project's own checks on r4 all pass with their bad cases failing:
floorplan and scan (94 items), SLVT 1.76% and the ``clk`` insertion delay of
290.3 ps in every mode (``layout-targets``), the scan shift through all 32
chains, BIST on all 17 macros with a planted fault found in lock bank 6
alone, the four-state control check, and the hand-off views.

The project's clock report put the latest ``clk`` sink of r4 at 290.3 ps, a
clock pin of the header store, against a flop mean of 227.7 ps, so it read
69.9 ps of skew with the macros counted. Each macro hung on a copy of the
nearest leaf buffer, a BUFx4, which drove the register files' two clock pins
with 170 ps of slew at SS.

Run s4
------

Layout r5 hangs each macro's clock pins on a BUFx12f beside the nearest leaf
buffer instead. The macros now arrive at 209.8 to 234.1 ps against a flop
mean of 227.1 ps, and the insertion delay fell from 290.3 to 238.1 ps with
28.3 ps of skew in every mode. s4 ran every check on r5 (commit 0946b69,
eight threads, 45 minutes) and recorded its figures in ``runs/signoff.csv``.
Its verdict is SIGNOFF OPEN again, with the mutant check the one miss::

    PASS  slack        90 of 90 items passed
    PASS  electrical   25 of 25 items passed
    OPEN  mutants      1 of 2 items passed, 1352 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN marlin_cas (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - s3 (r4)
     - s4 (r5)
   * - setup slack (ps)
     - +33.7
     - +43.1
   * - hold slack (ps)
     - +8.6
     - +8.2
   * - ``clk`` insertion, own report (ps)
     - 290.3, skew 69.9
     - 238.1, skew 28.3
   * - ``clk`` latency and skew, sign-off (ps)
     - 210, 19.8
     - 209, 20.9
   * - IR drop
     - 1.64%
     - 1.64%
   * - power at TT (mW)
     - 70.1
     - 70.1
   * - placed cells
     - 82,910
     - 81,434
   * - SLVT share
     - 1.76%
     - 3.01%

The project's own checks all pass on r5, each with its bad case failing:
floorplan and scan (94 items), the routed targets (SLVT, utilization,
insertion in every mode), the scan shift through all 32 chains, BIST on all
17 macros, the four-state control check and the hand-off views (24 items).
