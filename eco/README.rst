Metal revision 1
================

Release 1.3 is the first metal-only revision of marlin-cas. It changes three
things in the APB registers and nothing else in the design:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - ``VERSION``
     - 0x4341_0100
     - 0x4341_0101
   * - ``LOCK_TIMEOUT`` reset value, register and core copy
     - 1024
     - 4096
   * - ``CNT_LOCK_RETRY`` at the top
     - wraps
     - saturates at 0xFFFF_FFFF and holds until ``func_rst_n``

The other counters still wrap. The saturating counter takes a 33-bit sum
whose carry selects all ones, so every register keeps its name and no
register is added, and the layout revision can map the change onto spare
cells by register name. A concurrent assertion (``retry_count_held``) in
the revised RTL checks in every simulation that the counter never decreases
except in the cycle after it is cleared.

Patches
-------

The frozen RTL, bench and design files stay as they are, so make still
rebuilds the release 1.2 database from them. ``eco/rtl.patch`` changes only
``apb_regs.sv``, and ``eco/tb.patch`` changes only ``marlin_cas_tb.sv``.
``make eco1-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco1/src/`` and
applies both patches with ``patch -p1`` at zero fuzz. The copy is made again
from scratch whenever a patch or a base file changes its content, and a patch
that no longer applies exactly stops the build.

``eco/design_eco1.json`` (1.1 GHz) and ``eco/design_1g2_eco1.json``
(1.2 GHz, 833 ps) are the base design files with the RTL and bench files
taken from the copy. Specification, model, macros and constraints are those
of the base design.

Checks
------

The bench keeps its eleven runs. Every run reads ``VERSION`` after the first
reset. The apb run reads the reset value of ``LOCK_TIMEOUT``, and the resets
run reads it after the full reset, after ``rst_n`` alone, after ``presetn``
alone and after all three resets. The core copy is judged by the lock
timeout that it gives after the full reset, after ``rst_n`` alone and after
all resets. A waiter behind a holder whose read is delayed by 3696 cycles
must commit, and one behind a delay of 4496 cycles must time out. We measured
that the waiter times out once the delay passes the timeout by about 50
cycles (boundary between 4040 and 4050 at 4096), so the pair brackets the
timeout between about 3750 and 4550 cycles.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``eco1-bench``
     - revised bench on the revised RTL in Verilator
     - every run ends in BENCH PASS
   * - ``eco1-bench-base``
     - revised bench on the frozen RTL
     - every run fails, with exactly the errors of the changed checks
   * - ``eco1-counter-proof``
     - unit proof and covers of the retry counter on the revised RTL
     - the k-induction proof passes and all five covers are reached
   * - ``eco1-counter-proof-base``
     - the same proof on the frozen ``apb_regs.sv``
     - the proof fails on the assertion ``saturated``
   * - ``eco1-checks``
     - all four
     -

On the frozen RTL every run fails on ``VERSION``. The apb run also fails on
the register's reset value, and the resets run also fails on the register
after each reset and on the lock timeout after the full reset, after
``rst_n`` alone and after all resets.

The saturation takes about 10\ :sup:`9` cycles to reach from the ports, so it
is proved at unit level instead. ``eco/retry_counter_check.sv`` wraps
``apb_regs`` with ``NUM_ENGINES`` = 4, as ``marlin_cas`` builds it, and
leaves every input free. Its registers start free, so each assertion holds
from every state, and SymbiYosys proves them by k-induction:

- a clear gives 0;
- below the top the counter adds exactly the increment;
- a step whose sum carries out of 32 bits gives 0xFFFF_FFFF;
- at 0xFFFF_FFFF the counter holds under every increment until it is cleared;
- the counter never decreases except when cleared;
- the increment is the number of ``lock_retry`` bits of the cycle before.

The RTL's own assertion is proved with them. The covers reach each crossing
of the top with increments 1 to 4 from 2\ :sup:`32` minus the increment, and
a counter held at the top under an increment of 4 and then cleared. On the
frozen RTL the proof fails on ``saturated``, ``held_at_top`` and
``never_decreases``, because the counter wraps. A proof that is undecided or
ends in a tool error fails both proof targets.

Coverage and mutants
--------------------

No bench run comes near the top of the counter, so the all-ones arm of the
saturation select in ``apb_regs`` is never taken in the bench, and coverage
lists that branch as not reached. Mutants inside the saturation (the carry
bit stuck at 0, or one bit of the all-ones value inverted) change the
counter only at the top, so they survive the bench. Inverting the select
makes the counter all ones in the first cycle after a clear, and the bench
catches that. Sign-off draws and runs its mutants on the RTL without assertions, so
the assertion does not help to catch them. The unit proof covers exactly
these cases, and ``eco1-counter-proof-base`` shows that it fails when the
saturation is missing.

The core copy of ``LOCK_TIMEOUT`` is reloaded from the APB side within 16
core cycles after ``rst_n``, while ``req_tready`` stays low for 261
cycles. The core's own reset value therefore never shows at a port, and the
bench sees only the reloaded value. After the full reset and after
``rst_n`` alone the register holds its own reset value, so these runs show
4096, but they cannot tell the core's reset value from the reloaded one.

Layout stage
------------

``flow/eco.mk`` makes the revision's layout from its grade's routed base.
The patch (``eco/eco1_logic.py``) is written as gates of the spare cells'
functions. The stage reads the base (``flow/eco_query.tcl``): the nets
that carry each signal that the patch names, each net's worst setup slack
in the functional mode at the slow corner on the base's extracted
parasitics, the places of the cells that each net drives, and every spare
gate still tied and open. ``flow/eco_map.py`` then gives each gate a spare
cell, or two where a function is built from another cell and an inverter:

- Each gate sits at the mean place of what it joins; a gate that drives a
  register is priced by its detour (driver to spare to flop, less driver
  to flop), any other gate by its distance from that place.
- A register whose D pin, or a net whose paths, have less than 80 ps of
  setup slack are critical. The gates on them choose first, the least
  slack first and, at equal slack, the gate with the fewest ways to be
  built. A gate that reads a critical net is also priced by the wire that
  it adds to that net, from the nearest pin already on it, at twice the
  weight of a detour.
- Then the gates that drive registers or cell pins choose, the farthest
  from a free spare first, then the rest; no spare may stand more than
  40 um from its logic.

The stage connects the spares on the base, routes only the nets whose pins
changed with every other wire held, splices those routes into the base's
DEF, and extracts and times the result. ``spares_used.json``,
``changed_nets.txt`` and ``changed_paths.json`` in the revision's layout
folder give every spare used, every net routed again and the slack of each
changed path.

On the 1.1 GHz base no register or net of the patch has less than 80 ps,
and every register of the counter takes an OR after its add. On the
1.2 GHz base the adds of bits 30 and 31 have 29.6 and 24.9 ps, less than an
OR costs. There the carry into bit 31 is one AND2 (``_115064_`` in that
base's netlist) of the carry into bit 30 and bit 30, and both bits take the
exclusive OR of their bit and that carry. While the counter saturates,
bits 3 to 31 are all ones, so holding that carry at 0 makes both sums
ones: for that grade the patch replaces bit 30 at the AND2's input with
bit 30 and not saturate (a NOR2 of the inverted bit and the saturation
net), and both registers keep their D nets. The map connects the pin only
if the base shows it driven by an inverter of bit 30's QN net;
``make eco-map-bad GRADE=1g2 REVISION=eco1`` names the AND2's other pin
and the map must stop. The revision's equivalence check
(``make equivalence-revision``) proves the routed netlist against the
patched RTL, the carry hold included.
