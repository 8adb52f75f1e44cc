Lock protocol models
====================

The stripe locks are the part of marlin-cas where requests meet, so we
model-checked the lock protocol in Murphi before the engine and lock bank RTL
was written. There are two models, both at the smallest size at which requests
collide:

- ``lock_messages.m`` covers the messages between two engines, one lock bank
  and memory.
- ``lock_pipeline.m`` covers one lock bank's pipeline cycle by cycle, with its
  SRAM, the clear after reset and a round-robin arbiter for two requesters.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16``, runs it on 4 threads and then runs the fault variants
described below. It runs outside CI and takes about 2 minutes.

Message model
-------------

Two engines each run one transaction of two targets. The targets are taken
from four stripes that fold onto the two entries of one bank. Every state that
expects no message treats an arriving one as an error.

- Engine: acquires in ascending stripe order with one acquire outstanding,
  skips a target whose entry it already holds, retries a denied acquire, then
  reads both targets, compares, writes the new values and releases. A write
  error restores every issued write from the snapshot before the release.
  Releases may be issued back to back, and the completion is queued when every
  release has been acknowledged.
- Lock timeout: a nondeterministic event, allowed in any state of the acquire
  phase after the first lock request. With an acquire outstanding it only
  marks the engine, which waits for the response and then releases.
- Bank: entries of {tag, owner, valid}, with the acquire and release rules of
  the interface specification. It takes the head of either engine's request
  channel in any order.
- Channels: each engine has an ordered two-slot lock request channel (its
  request register and the bank's input register), an ordered two-slot
  response channel, and ordered two-slot memory request and response
  channels. Responses of one engine return in order, as with one AXI ID.
- Memory: four 1-bit words, all 0 at the start. Every read may return SLVERR,
  and every write may return SLVERR with or without having written.
- Values: each target's expected and new value are chosen from {0, 1} at the
  start, 256 combinations for the two engines.

One start state is chosen for each of three aliasing configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - engine 0
     - engine 1
     - what it covers
   * - self-aliasing
     - stripes 0, 1, both on entry X with different tags
     - stripes 1 (X), 2 (Y)
     - review finding R1, and a shared stripe
   * - crosswise
     - stripes 0 (X), 2 (Y)
     - stripes 1 (Y), 3 (X)
     - review finding R3
   * - shared
     - stripes 0 (X), 1 (Y)
     - stripes 0 (X), 1 (Y)
     - plain contention and data order

The timeout racing a grant (review finding R2) occurs in every configuration.

The checks are:

- an acquire is never denied against the requester's own lock (R1);
- each entry that an engine believes it holds is valid at the bank with that
  engine as owner, so no two engines hold one entry;
- every memory read and write is performed while its engine holds the
  stripe's entry;
- an engine queues its completion only with no entry owned at the bank, no
  lock message in flight and no memory access outstanding;
- a release always matches its entry;
- with both transactions complete, every entry is invalid;
- with both complete, memory and the two outcomes equal one of the two serial
  orders, in which a transaction that timed out, failed a read or restored its
  writes has no effect, and a compare result must agree with the order;
- a crosswise wait (each engine holding one entry and needing the other) ends
  with at least one ``LOCK_TIMEOUT``;
- every transaction completes: from every state, a state with both engines
  done can be reached (a rumur liveness property), and a state with no enabled
  rule is a deadlock. Done engines stop.

Three cover properties must be hit: a self-aliasing request commits, a
crosswise wait ends with one transaction committing, and a timeout expires
with a grant in flight.

Left out of the message model:

- restore write errors (``RESTORE_ERROR``), after which memory is undefined;
- duplicate and malformed requests, which take no lock;
- more than two targets, more than one bank, and a second transaction on an
  engine;
- the length of the timeout, which is replaced by the nondeterministic event;
- the crossbar's arbitration and timing, which the pipeline model covers;
- back-pressure from the completion queue and memory beyond two slots;
- ``rst_n`` and BIST in mid-transaction.

Pipeline model
--------------

One rule is one core clock cycle. The bank has the pipeline of the plan:

#. input register behind the crossbar, loaded by the round-robin arbiter;
#. single-port SRAM read;
#. tag, owner and valid check, with the write-back;
#. registered response.

The only stall is the one the plan states. When the request in cycle 3 writes
its entry, the request in cycle 2 does not read in that cycle. It waits one
cycle, and the input register holds with it. There is no bypass.

The arbiter does not see the stall. The bank declines a new request only
while its input, read and check stages are all full, so its ready comes from
registers alone. A stall needs a request in the read stage and a write in the
check stage, so a stall that finds the input register full always finds the
bank declining. With the input register empty, the request taken in the
stall cycle waits there behind the stalled read.

After power-up the SRAM holds any contents, and the bank clears its entries
(2 in the model, 256 in the design) one per cycle through the single port
before it reports ready. A mid-traffic reset leaves the SRAM as traffic left
it and resets every register, so it reaches the same states as power-up.

In every cycle each of two requesters offers any request (acquire or release,
either entry, either of two tags) or none. An offer that is not accepted need
not be repeated, which includes engines that hold their request until it is
taken.

The checks are:

- the SRAM port does one thing per cycle: a clear write, a write-back or a
  read;
- no request is accepted before the clear has finished;
- the entry array equals a reference that applies the requests atomically in
  the order they leave the check stage, and every response equals the one
  that a second reference computes in arbitration order;
- the number of requests in flight equals the number of occupied stages, so
  no request is lost or repeated;
- a request waits at most once in cycle 2 and once in the input register, so
  the response leaves at most 5 cycles after the request enters the input
  register;
- with both requesters offering, the arbiter picks the one that did not win
  last.

Four covers must be hit: a stall behind a write, a request held in the input
register by that stall, a request accepted into the empty input register in
the stall cycle, and the input, read and check stages all full.

Left out of the pipeline model:

- the full sizes (2 entries, 1-bit tags and 2 owners in place of 256, 29 bits
  and 4 bits);
- the crossbar's request registers and the response path to the engine
  (cycles 0 and 5);
- the BIST multiplexer at the SRAM;
- a liveness property. rumur took more than four minutes to prove it at this
  size, so we replaced it with the bounded waits above.

Results
-------

Both models pass. The runs below used 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - run time
   * - messages
     - 262 bits
     - 2,941,564
     - 7,342,059
     - 31 s
   * - pipeline
     - 117 bits
     - 260,692
     - 21,116,052
     - 19 s

Of the message model's run, about 25 s is the liveness proof. The whole of
``make model``, with generation, compiling and the twelve fault runs, took
1 minute 53 seconds.

The pipeline model with the arbiter waiting on the stall, as first written,
reached 793,172 states. The ready rule below declines more often, so fewer
states are reachable.

Decisions
---------

We had to settle these points, which the plan leaves open:

- A timeout that expires while the last acquire is in flight still ends in
  ``LOCK_TIMEOUT``, even if that acquire is granted. The grant is released with
  the rest.
- The timeout only applies in the acquire phase. Once all locks are held it
  stops.
- An engine keeps, for each entry it holds, the tag of the acquire that was
  granted. It releases the entry once, with that tag. With self-aliasing
  stripes this is the tag of the lowest stripe on the entry.
- The skip compares bank and index only, never the tag.
- Releases of one transaction may be in flight together. An unmatched release
  acknowledge, or any lock response that the engine is not waiting for, is a
  design error and should be an assertion in the RTL.
- The bank's grant to an owner that already holds the entry with the same tag
  is never reached, since engines skip held entries. The RTL keeps it as the
  interface specifies.
- The stall is taken only when the request in cycle 3 really writes: a granted
  acquire of an invalid entry or a matched release. The write enable comes
  from the check of the SRAM read data in the same cycle, and it holds the
  cycle-2 request and the input register.
- The bank's ready does not depend on the stall. With the arbiter accepting
  only when the input register could move, the path ran from the macro's
  read data (218 ps) through the check, the stall and the ready into the
  crossbar's arbiter, and it was too long to close at 909 ps. The bank now
  declines a request only while the input, read and check stages are all
  full. A rule taken from registers cannot tell whether the check will write,
  so one that accepts in that state can lose a request (fault 3). Any
  stricter rule declines requests that the input register could take.
- A request accepted in a stall cycle is loaded into the input register,
  which takes priority over the hold, and the read stage keeps its request.
  Nothing is overwritten, since a full input register in a stall cycle means
  the bank is declining.
- The cost is a bubble. Requests arriving back to back are taken three in
  every four cycles when none writes, and one every two cycles when each one
  writes, as before. An uncontended acquire never meets a full bank, so its
  latency is unchanged.
- No bypass is needed. A read never shares a cycle with a write, so it always
  returns the last write.
- The bank's ready is a register set in the cycle after the last clear write,
  and the arbiter accepts nothing until it is set.

Counterexamples
---------------

The protocol as specified gave no counterexample. To see each check fail, the
``FAULT`` constant of a model selects one broken rule, and ``make model``
requires every fault run to end with its expected error. Each trace below is
reduced to the steps that matter, since on 4 threads the verifier can report
a different trace from run to run. Each becomes a directed bench case.

.. list-table:: Message model
   :header-rows: 1

   * - fault
     - error found
     - trace
     - bench case
   * - 1, no skip of a held entry
     - acquire denied against the engine's own lock
     - self-aliasing: engine 0 acquires stripe 0 on X, granted, then requests
       stripe 1 on X
     - one request with two stripes on one bank and index with different
       tags commits, with no lock retry counted
   * - 2, timeout ignores the acquire in flight
     - completion with a lock message in flight
     - engine 0 sends an acquire, times out and completes before the bank
       answers
     - an engine waits on a held stripe, the holder releases a few cycles
       before the waiter's timeout, the waiter ends in ``LOCK_TIMEOUT``, and
       a later request on the stripe commits
   * - 3, release with the tag of the last stripe on the entry
     - release did not match the entry
     - self-aliasing: engine 0 is granted X for stripe 0, times out, and
       releases X with stripe 1's tag
     - a request with self-aliasing stripes ends in ``LOCK_TIMEOUT`` (its
       other entry held by another request), and a later request on the same
       stripes commits
   * - 4, completion before the release acknowledges
     - completion while the engine owns an entry
     - engine 0 is granted X, times out, sends the release and completes at
       once
     - a request on the same stripes sent in the cycle after a completion
       arrives, with ``LOCK_TIMEOUT`` set to 16, commits
   * - 5, restore only the writes that returned OKAY
     - memory is not a serial order of the transactions
     - self-aliasing: engine 0 reads both targets, matches, writes, and one
       write returns SLVERR after it was written; that target is not restored
     - a write returns SLVERR after the memory model has written it, and the
       target reads back its old value after ``WRITE_ERROR``
   * - 6, no lock timeout
     - liveness: every transaction completes, violated
     - crosswise: engine 0 holds X, engine 1 holds Y, and both retry forever
     - two crosswise requests end with at least one ``LOCK_TIMEOUT``, and a
       third request on the same stripes then commits

.. list-table:: Pipeline model
   :header-rows: 1

   * - fault
     - error found
     - trace
     - bench case
   * - 1, no stall
     - read and write in one cycle
     - after the clear, requester 1 acquires entry 1 and next cycle entry 0;
       the second reads while the first writes
     - two acquires reach one bank in consecutive cycles, first on different
       entries, then on one entry, where the second is denied
   * - 2, ready one cycle early
     - request accepted before the clear finished
     - requester 1 offers an acquire in the second cycle of the clear
     - a request in the first cycle after ``req_tready`` rises, after
       ``rst_n`` and after BIST, commits
   * - 3, accept with the input, read and check stages full
     - no request lost
     - after the clear, requester 1 sends four requests in consecutive
       cycles, the first a granted acquire. The fourth is taken while the
       first writes and the second stalls, and overwrites the third
     - four requests are offered to one bank in consecutive cycles, the first
       a granted acquire. The fourth is taken one cycle late, and each gets
       its response
   * - 4, fixed priority
     - arbiter is not round-robin
     - both requesters offer in one cycle after requester 0 won the last
     - two engines contend for one bank for many cycles, and their grants
       alternate
   * - 5, release without the tag check
     - entry array differs from the reference
     - requester 1 acquires entry 1 with tag 1, then releases entry 1 with
       tag 0, which clears it
     - a release that matches the owner but not the tag leaves the entry
       held (a bank-level case, since an engine never sends it)
   * - 6, input register loaded only when the read stage moves
     - no request lost
     - requester 1 sends a granted acquire and a second request in
       consecutive cycles, then a third two cycles later, while the first
       writes and the second stalls. The third is accepted and dropped
     - a granted acquire, a second request to the same bank in the next
       cycle and a third two cycles later each get their response
