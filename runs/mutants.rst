Mutants of the first bench
==========================

Run m1 was the first sign-off coverage and mutant run, on the bench that
passed all ten runs (b2). Coverage passed its three items. The mutant check
caught 20 of the 30 mutants drawn over all modules, against a bar of 26, and
17 of the 20 drawn in control logic, against a bar of 14.

The survivors showed what the bench did not yet exercise.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what the bench lacked
   * - 2
     - BIST select compare of lock bank 4
     - a check that a run on one macro leaves the others alone
   * - 5
     - release backlog of the crossbar's response to engine 1
     - releases of one engine answered by several banks in one cycle
   * - 8
     - BIST ownership of the completion queue inverted
     - traffic right after a BIST run on the completion queue
   * - 12
     - engine 3's lock key
     - contention on one stripe with engine 3 taking part
   * - 16, 107
     - insertion position in engine 0's sorted array
     - six to eight targets arriving in random address order
   * - 17
     - reset of the BIST-running status synchronizer
     - ``STATUS`` read during BIST around an APB reset
   * - 18
     - engine 3's busy status bit
     - ``STATUS`` busy bits checked per engine
   * - 20
     - skip rule with sorted entry 2 in engine 2
     - self-aliasing stripes at later sorted positions
   * - 27
     - round-robin arbiter of bank 2
     - several engines contending for one bank in the same cycles
   * - 29
     - write error on target 7 of engine 0
     - a write error on the last target of an eight-target request
   * - 95
     - bit 13 of the lock timeout counter in engine 1
     - a timeout of 8192 cycles or more
   * - 105
     - March C- address step at an element end
     - nothing at the ports shows it except the run time

Each gets a better test. The design is not changed to remove a mutant.

Mutants after the BIST fault run
================================

Run m3 (``signoff run --only mutants``, default seed, on the bench of commit
257a1dc) caught 27 of the 30 mutants drawn over all modules, against a bar
of 26, and 19 of the 20 drawn in control logic, against a bar of 14
(mutant 91 was proved equivalent and replaced). The row for the mutant score
left ``signoff/pending``, since nothing fails under it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - m2
     - m3
     - test or reason
   * - 2
     - lock bank 4 also answers BIST select 6
     - survived
     - caught
     - ``bist_fault``: macro 6 fails at address 19, the stuck word of bank 4
   * - 8
     - the completion queue's BIST ownership after its run
     - survived
     - caught
     - ``bist_fault``: macro 16 passes although word 19 has a stuck bit
   * - 105
     - March C- address step at an element end
     - survived
     - caught
     - ``bist`` and ``bist_fault``: ``req_tready`` low for 2,845 cycles on
       macro 1, where the interface specification gives exactly
       10 x 256 + 277 = 2,837
   * - 5
     - bit 2 of the crossbar's backlog of release answers for engine 1, stuck at 0
     - survived
     - survived
     - The backlog reaches bit 2 only with five answers for one engine in one
       cycle. An engine sends one lock request a cycle and a bank holds a
       taken request for at most two stall cycles, so at most three answers
       meet; a probe over all eleven runs saw a backlog of at most 2.
   * - 12
     - tag bit 13 of engine 3's seventh sorted lock key, inverted
     - survived
     - survived
     - Engine 3 acquires and releases with the same inverted tag, and a bank
       compares a stored tag only against its own holder's, which an engine
       never asks for again. Engine 3 holding eight stripes while requests
       on the same bank and index, with a tag that differs only in that bit,
       waited with a 30-cycle timeout: all timed out on both designs.
   * - 27
     - engine 2 left out of lock bank 7's round-robin mask
     - survived
     - survived
     - Only the order of grants changes, by a cycle or two (1 to 4 grants a
       run); the interface leaves the arbitration order free.
   * - 107
     - ``entry_addr[7] > insert_addr`` in engine 0's sorter, stuck at 1
     - set aside
     - survived
     - Entry 7 of the sorted array is valid only after the eighth insertion,
       and a request has at most eight targets, so no insertion ever reads
       this compare. Sign-off's proof did not finish within its time, so it
       counts as a survivor. No test can reach it. In the release runs s7
       and s8 sign-off set it aside instead, and the control draw read 20
       of 20.

The bench is about 5 s on the RTL (sign-off's ``rtl_simulation_s`` 4.4 s),
within the 40 s that the mutant and gate-level runs allow. The design is
not changed to remove a mutant.

Mutants after the BIST crossing mend
====================================

The TAP's new start logic moved sign-off's draw. On the locked bench alone
(runs b3 and b4, default seed) the check caught 25 of the 30 mutants drawn
over all modules, one under the bar of 26, and 19 of the 20 in control
logic. Mutants 5 and 12 are those above, and mutant 29 is mutant 27 above
under a new number (engine 2 left out of lock bank 7's round-robin mask).
Mutants 4 and 18 are new, and both undo the mend in a way that no run of
the locked bench can show, since none makes a BIST start near a reset.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - locked bench
     - with the twelfth run
   * - 4
     - ``u_tap.run_pending_q`` loses its ``trst_n`` reset
     - survived
     - caught: a start held with ``tck`` stopped survives ``trst_n`` and
       runs on macro 0
   * - 18
     - the reset flag's ``scan_mode`` input stuck at 1, so ``rst_n`` never
       clears it
     - survived
     - caught: every start made before or under ``rst_n`` runs after the
       release, and ``req_tready`` rises 611 to 624 cycles after it
       (the bench allows 256 to 400)

The bench's top is now ``marlin_cas_bist_reset_tb``, which holds the locked
bench unchanged and adds a twelfth run (``+test=bist +seed=12
+bist_start_under_reset``). That run holds the locked bench's own run back
and makes six BIST starts through the bench's TAP and reset tasks: with
``rst_n`` falling 0, 2, 8 and 16 cycles after the Update-DR, one made under
``rst_n``, and one held over ``trst_n`` with ``tck`` stopped. The locked
bench's clear check after each release judges each start, and the top adds
a 1,000-cycle watch on ``req_tready`` and a ``BIST_STATUS`` read. With it,
run d18 (``signoff run --only bench,mutants`` on commit ec9038c) caught 27
of 30 and 19 of 20; the survivors are 5, 12, 29 and 107, as before the
mend. ``make bist-crossing-mutant`` also shows mutant 4 caught by
``bist_reset_tb`` (``tests/cases/tap_pending_without_trst.patch``).

The derivative's top keeps its own bench top, which holds the locked bench
without the twelfth run. Its draw also holds mutant 4, and its count there
is 27 of 30 and 18 of 20 (run fn-e8c).
