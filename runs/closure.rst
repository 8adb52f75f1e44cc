Closure and release
===================

Layout r6 is the final layout: the flow of r5 with the scan chains ordered
by clock-tree leaf once the tree is built. The RTL changed after r5 only by
the two latency assertions in the engine, which synthesis drops: the netlist
is identical byte for byte, so r6 follows from the chain order alone.

Run s5 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 2075091: synthesis, the layout to GDS (which reproduced r6: the same
DEF byte for byte, the same final figures), the views, the whole ``signoff
run`` in all four modes, the project's own checks and the reports below. It
took 75 min 44 s and ended SIGNOFF PASS. Run s6 is ``signoff run
signoff/marlin_cas.toml --release`` on the same build, from a checkout of the
same commit that sits beside the lock, so that its lock check compares. It
failed on ``record`` alone (below), since the renewed record came after that
commit; the release runs of the commit that holds it follow.

Hold buffers by cause
---------------------

``make layout-hold-report`` reads the routed database and follows each hold
buffer to the pins that its chain of buffers ends on (``flow/hold_buffers.tcl``,
``flow/hold_classes.py``). A buffer counts once, in the first class that any
of its ends falls in, in the order of the table.

.. list-table::
   :header-rows: 1

   * - class
     - r5
     - r6
     - cause, and whether it is fixed there
   * - macro inputs
     - 190
     - 192
     - The SRAM views ask about 50 ps of hold on every input at every corner,
       and the inputs are a few cells from their registers. Not fixed at the
       cause: the hold time is the macro's.
   * - scan shift paths
     - 2,520
     - 177
     - A shift path joins QN to SI with no logic, so it holds only where both
       flops see the same clock. In r5, 10,373 of the 16,590 shift paths ran
       between two leaf nets and took 2,508 buffers; the 6,219 inside one leaf
       took none. Fixed at the cause in r6: the chains are ordered leaf by
       leaf after the tree is built, which leaves 788 paths between leaves.
       The 177 left sit on those and on the scan ports.
   * - clock-crossing bounds
     - 118
     - 120
     - In shift and capture, ``clk`` and ``pclk`` are one tester clock and are
       timed together, so the configuration mailbox's paths from ``pclk`` to
       ``clk`` are held against the difference of the two trees. Not fixed:
       a ``pclk`` tree balanced to the ``clk`` tree's latency would remove
       them.
   * - input ports
     - 1,532
     - 1,508
     - The port budgets give every input a minimum delay of 0 ps after the mean
       clock arrival at the port registers, so a register clocked later than
       the mean, plus its hold time and the 8 ps uncertainty, needs one or two
       buffers. ``req_tdata`` (999) feeds two skid entries a bit. Not fixed: a
       minimum input delay above 0 needs the transport block's and the
       fabric's agreement, which the integration notes leave to the chip.
   * - output ports
     - 0
     - 0
     -
   * - other
     - 296
     - 369
     - Short register-to-register paths inside one clock between flops on
       different leaves; no unit dominates (``u_completion`` 25). Left to
       repair.
   * - all
     - 4,656 (5.7% of 81,434 cells)
     - 2,366 (3.0% of 78,671 cells)
     -

Worst paths
-----------

``make layout-worst-paths`` times the routed database in each mode with the
mode's constraints as sign-off reads them, on sign-off's own extracted
parasitics (``WORST_PATHS_SPEF``; ``make signoff`` passes those of run s5),
and lists the five worst setup endpoints at SS and hold endpoints at FF
(``flow/worst_paths.tcl``, ``flow/worst_paths.py``). The figures below are
this report's, from s5. Its worst setup slack (+30.4 ps) is 1.7 ps below
sign-off's own (+32.1 ps), which times the paths its own way; its worst hold
slack equals sign-off's (+9.6 ps).

Setup at SS, ``func`` and ``bist`` (the two modes time the same paths):

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - between
   * - +30.4 ps
     - ``g_engine[1].u_engine.stage_addr[3]``
     - ``g_engine[1].u_engine.u_sorter.entry_addr[121]``
     - 30 cells
   * - +30.8 ps
     - ``g_engine[2].u_engine.stage_addr[0]``
     - ``g_engine[2].u_engine.u_sorter.entry_addr[61]``
     - 29 cells
   * - +31.3 ps
     - ``g_engine[2].u_engine.stage_addr[0]``
     - ``g_engine[2].u_engine.u_sorter.entry_addr[110]``
     - 29 cells
   * - +32.8 ps
     - ``g_engine[2].u_engine.stage_addr[0]``
     - ``g_engine[2].u_engine.u_sorter.entry_addr[71]``
     - 29 cells
   * - +33.7 ps
     - ``g_engine[3].u_engine.stage_addr[0]``
     - ``g_engine[3].u_engine.u_sorter.entry_addr[119]``
     - 28 cells

All five are the insertion into an engine's sorted array: the new address
from the staging register is compared with all eight held entries (a 64-bit
magnitude compare, built as AO331/OA331 carry chains, mostly in SLVT), and
the result selects, through two AO32 levels, what each entry loads. The
compare depth limits them. Next to try: map the compare as a parallel-prefix
tree in synthesis, and move more of that cone to SLVT (1.82% of cells are
SLVT against 32% allowed). Computing the compare a cycle ahead would keep the
one-address-a-cycle rate but needs an RTL change.

Setup at SS, ``shift`` and ``capture``: the test modes run ``clk`` and
``pclk`` at 10 ns, so the five worst are on ``tck``: ``u_tap.tdo_q`` to
``tap_tdo`` (+291.5 ps, an inverter and a buffer, against the 45% output
budget of the falling-edge launch), ``trst_n`` to the recovery check of
``u_tap.tdo_q`` (+304.8 ps, three port and tree buffers) and
``u_tap.request_select_q[0]`` to ``u_mbist.state_q[0..2]`` (+516.5 to
+561.1 ps, bounded at 909 ps as a crossing). Each is limited by its budget,
not by its logic; nothing to try.

Hold at FF, every mode:

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - +9.6 ps
     - ``u_ctx_store.rd_odd[59]``
     - ``u_ctx_store.rd_odd[24]/SI``
   * - +9.6 ps
     - ``g_engine[1].u_engine.beat_data[5]``
     - ``g_engine[0].u_engine.target_value[187]/SI``
   * - +9.8 ps
     - ``g_bank[2].u_bank.u_sram.cmd_q[13]``
     - ``g_bank[3].u_bank.input_stage[20]/SI``
   * - +9.8 ps
     - ``u_apb_regs.core_bank_q[4][8]``
     - ``u_apb_regs.counter_q[2][8]/SI``
   * - +9.9 ps
     - ``u_mbist.address_pipe_q[0][4]``
     - ``u_mbist.address_pipe_q[0][3]/SI``

All five are scan shift paths, QN straight to SI, with no cell between.
The constraints hold ``scan_en`` at 0 in ``func`` and ``bist``, but the
scan flop's hold check on SI does not depend on it in the timer, so these
paths are timed in every mode. Their slack is the flow's hold margin of
10 ps, at which repair stops. Nothing to try: a larger margin costs buffers
and buys nothing that sign-off asks for.

DRC beyond the sampled windows
------------------------------

Sign-off's DRC deck reads 68 of the die's 336 windows (16 columns by 21
rows, about 9.7 x 9.8 um each) in a run, and ``--seed`` draws others. Run
s5 drew the default seed. Four runs of ``signoff run signoff/marlin_cas.toml
--only drc`` on r6, two at a time, each with its own ``--out``, drew seeds
11 to 14 (d11 to d14). ``make drc-windows`` lists the windows that each run
read (from the window files in its folder) and its markers by rule; its
output for the five runs was ``runs/drc_windows.txt``, which release 1.1
extends to 30 runs and all 336 windows (the speed-grade record).

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows
     - not read by the runs above
     - violations
     - markers in rules that stock blocks break too
   * - s5
     - default
     - 68
     - 68
     - 0
     - 68,657
   * - d11
     - 11
     - 68
     - 45
     - 0
     - 66,838
   * - d12
     - 12
     - 68
     - 33
     - 0
     - 68,526
   * - d13
     - 13
     - 68
     - 20
     - 0
     - 71,899
   * - d14
     - 14
     - 68
     - 17
     - 0
     - 68,835

Together the five read 183 distinct windows of 336 (54%); 153 were read by
none. Every marker that sign-off counts lies in one of the rules that stock
blocks break too; no run found a rule class beyond those, so there is
nothing to fix at a cause. In sign-off's own lists (``drc/violations.txt``,
14 to 16 rules a run) about 81% of the markers are the via enclosure rules
V2.M3.AUX.2 to V7.M8.AUX.2, and about 7.5% each are LIG.S.4-5 and M1.S.2. The
windows' own reports also hold markers in the margin around each window,
which sign-off does not count there (84,738 to 86,682 a run, against its
66,838 to 71,899); among them are single markers of M3.S.2 and M3.S.6 and
a few of M2.A.1 and M3.A.1, rules that sign-off's lists never show inside a
window. Where each marker lies was not examined. The layout of d11 to d14
is r6 as the working build made it; the release build's DEF is identical to
it byte for byte, and its GDS differs only in the time stamps of its cells.

Run s5: the whole sign-off of commit 2075091
--------------------------------------------

Verdict and the main items, from the run's own output and ``report.json``
(its figures stand in ``signoff.csv``)::

    PASS  slack        90 of 90 items passed
          setup/func/SS  0.032129 ns (at least 0), g_engine[2].u_engine.stage_addr[0]/QN to g_engine[2].u_engine.u_sorter.entry_addr[61]/D
          hold/func/FF   0.009567 ns (at least 0), u_ctx_store.rd_odd[59]/QN to u_ctx_store.rd_odd[24]/SI
          setup in shift and capture +298.8 ps; bist as func
    PASS  electrical   25 of 25 items passed
          slew/func/SS  0 pins over; worst 0.2074 ns (at most 0.32)
          capacitance/func/SS  0 pins over; worst 9.98 fF (at most 23.04)
    PASS  clocks       44 of 44 items passed
          clock_latency 0.209 ns, clock_skew 0.0205 ns, clock slew 34.9 ps (at most 60)
          port_skew/func/SS/clk  0.010239 ns (at most 0.04545); 0 of 1544 port registers over
    PASS  ir           2 of 2 items passed
          drop/VDD  1.099 % (at most 2.4), 7.69 mV at u_ctx_store.g_context[5].u_sram.g_256x64.u_macro (145.324, 183.192)
          drop/VSS  1.6374 % (at most 2.4), 11.5 mV at g_bank[7].u_bank.u_sram.g_256x34.u_macro (149.219, 22.944)
    PASS  power        5 of 5 items passed
          total  69.96 mW on the run test=workload,seed=1, mode func, corner TT (38.06 mW in the macros)
    PASS  drc          3 of 3 items passed
          note: the deck ran on 68 of the die's 336 windows; --seed draws others
          note: 68657 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed   (27 of 30 caught, 19 of 20 in control)
    PASS  goals        2 of 2 items passed   (engine_txn_cycles 93.08 at most 104; die_area_um2 32190 at most 32190)
    N/A   lock         there is no [lock folder beside the checkout], so nothing was compared
    SIGNOFF PASS marlin_cas: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean clone; run s6 compared it
(below). The power, the drop and every path through a macro rest on the
kit's abstract SRAM views and the SRAM power that the requirements assume,
and are estimates.

Static IR drop per rail (s5), at the workload's 70.0 mW at TT:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
     - at 1.25 times the power
   * - VDD
     - 7.69 mV, 1.10%
     - the context macro ``u_ctx_store.g_context[5]``, north-east, 62 um from
       the nearest VDD pad
     - 1.37%
   * - VSS
     - 11.46 mV, 1.64%
     - lock bank 7's macro, south-east corner, 57 um from the nearest VSS pad
     - 2.05%

Both lie at macros far from their rail's nearest pad; the macros draw
38.1 mW of the 70.0 mW at the power that the requirements assume. The
integration notes give the mean drops and the share of the 3% budget.

The project's own checks in the same ``make signoff`` (excerpts of its log):

- Scan shift through all 32 chains of the routed netlist (``make
  scan-shift``)::

      chain  0  flops  520  measured  520  parity 0  lockups 0  outputs  128/128  snapshots 32/32  pass
      ...
      chain 31  flops  519  measured  519  parity 1  lockups 2  outputs  129/129  snapshots 32/32  pass
      scan flops: 16622 on chains, 0 more in the netlist
      SCAN PASS

  and its bad case, a netlist with chains 9, 17 and 31 broken::

      chain  9  ... FAIL: 2 elements hold wrong states, first g_engine[0].u_engine.u_sorter.entry_addr[177]
      chain 17  ... FAIL: length 518 in the chain file, 519 measured; 66 of 130 outputs wrong
      chain 31  ... FAIL: length 519 in the chain file, none measured; 129 of 129 outputs wrong
      SCAN FAIL
      scan-shift-bad: failed as it must, on chains 9 17 31

- BIST on the routed netlist, March C- through the TAP on each macro
  (``make bist-sim``; the times include the TAP's polling)::

      macro  0  done 1  fail 0  address   0   3.26 us  pass  (lock bank 0)
      ...
      macro 14  done 1  fail 0  address   0   1.16 us  pass  (header store)
      macro 15  done 1  fail 0  address   0   2.00 us  pass  (snapshot store)
      macro 16  done 1  fail 0  address   0   1.16 us  pass  (completion queue)
      BIST PASS

  and with a stuck bit planted in lock bank 6 (``make bist-sim-bad``)::

      fault: macro 6 (lock bank 6), address 200, bit 33 stuck at 0
      macro  6  done 1  fail 1  address 200   3.26 us  FAIL  (lock bank 6)
      (the 16 others pass)
      BIST FAIL

- Four-state control check (``make xcheck``): ``CONTROL X PASS``; its bad
  case, an RTL copy without ``mem_arvalid``'s reset, ends ``CONTROL X FAIL``
  on that output.
- Latency assertions (``make assert-check``): locks, workload and random
  pass with 2,827, 932 and 3,771 acquires taken at once and 1,690, 1,080 and
  4,670 insertions waiting checked; each broken copy fails first on its
  assertion (``acquire_latency`` at 489 ns, ``insertion_rate`` at 628 ns).
- Floorplan and scan check 94 of 94, targets 10 of 10 (SLVT 1.82%), views
  check 24 of 24, each with its bad case failing.

Run s6: ``--release`` on commit 2075091
---------------------------------------

::

    PASS  lock         2 of 2 items passed
    ...   (every check of s5 passed again, with the same figures)
    FAIL  record       19 of 20 items passed
          fail wire_length_um: 6.1313e+05, recorded as 6.4742e+05 (within 1.29e+04)
    SIGNOFF FAIL marlin_cas (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record that commit 2075091 held was s4's, on layout r5. Ordering the
scan chains by clock leaf shortened the wiring by 34 mm (5.3%), beyond the
2% that ``record`` allows. s5's ``--record`` renewed ``runs/signoff.csv``
in commit f5229d5, after the commit that s6 read.

Runs s7 and s8: release 1.0, commit dab45ba
-------------------------------------------

Commit dab45ba holds the record that s5 renewed and differs from 2075091 in
documents, records and the DRC window report alone. s7 is ``make signoff``
from a clean clone of it, without ``--record``; s8 is ``signoff run
signoff/marlin_cas.toml --release -j 6`` on s7's build, from a checkout of
the same commit beside the lock, started once s7's sign-off had begun. The
layout came out as r6 again (the same DEF, byte for byte)::

    s7  SIGNOFF PASS marlin_cas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    s8  PASS  lock         2 of 2 items passed
        PASS  record       20 of 20 items passed
        SIGNOFF PASS marlin_cas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of s7 and s8 equals s5's but two: the bench's time on the RTL
(4.95 s in s7, 5.60 s in s8, 6.80 s in s5, with other runs beside each), and
the control draw of mutants, where s7 and s8 set mutant 107 aside (20 of 20
caught) while s5 and m3, whose proof of it did not finish, counted it as a
survivor (19 of 20). s7 took 53 min 24 s, and its own checks and reports
gave the same results as s5's above.
