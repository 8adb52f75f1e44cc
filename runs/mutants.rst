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
