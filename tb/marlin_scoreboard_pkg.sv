package marlin_scoreboard_pkg;
  import marlin_ref_pkg::*;

  localparam int IDS = 16;
  localparam int MAX_ERRORS = 12;

  typedef struct packed {
    ref_request_t request;
    int           group;                        // contention group, -1 when alone
    bit           allow_timeout;
  } plan_t;

  typedef struct packed {
    ref_request_t request;                      // as parsed from the stream
    int           group;
    bit           allow_timeout;
    int           engine;
    int           reads_issued;
    int           reads_done;
    int           writes_issued;
    int           writes_done;
    int           restores_issued;
    int           restores_done;
    bit           read_error;
    bit           mismatch;
    bit           write_error;
  } txn_t;

  typedef struct packed {
    logic [3:0]  engine;
    logic [31:0] id;
    bit          attributed;
    bit          restore;
    logic [63:0] addr;
  } access_t;

  typedef enum int {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_AWAIT_RESTORE,
    PHASE_RESTORE
  } phase_e;

  class marlin_scoreboard;
    marlin_ref_model model;
    int              errors;
    int              engines;
    bit              core_live;                 // rst_n has acted and outputs are judged
    ref_parser_t     parser;

    // REQUESTS
    plan_t           plans [logic [31:0]];
    txn_t            txns [logic [31:0]];
    bit              finished [logic [31:0]];
    int              stripe_users [logic [57:0]];    // requests planned on a stripe
    logic [31:0]     stripe_ids [logic [57:0]];      // XOR of their IDs, so the ID of a single user
    int              entry_users [logic [10:0]];
    logic [63:0]     first_old [logic [63:0]];   // value before a request's own write, for its restore

    // COMPLETIONS
    int              counts [8];
    int              completions;
    int              max_outstanding;
    bit              over_capacity;                 // reported once a run
    logic [31:0]     held_ids [$];                  // requests without completion, in the order of their headers
    int              held_flits [$];
    realtime         held_done [$];                 // time of the completion, -1 while none
    int              max_beyond;                    // most flits of requests beyond the block's capacity
    ref_request_t    group_requests [$];
    ref_outcome_t    group_outcomes [$];
    int              group_numbers [$];
    bit              group_allow [$];
    logic [63:0]     reset_addr [$];             // targets of requests cut by rst_n
    logic [63:0]     reset_new [$];

    // ENGINE ACTIVITY AT THE MEMORY PORT
    access_t         read_fifo [$];              // every engine in one queue, in order within an engine
    access_t         write_fifo [$];
    int              reads_out [IDS];
    int              writes_out [IDS];
    phase_e          phase [IDS];
    bit              phase_error [IDS];
    int              stripe_writer [logic [57:0]];   // engine with an open write phase on the stripe
    longint          last_read [logic [61:0]];   // {stripe, engine}
    longint          last_access [logic [61:0]];
    int              engine_seen;                // engines that issued a read, one bit each
    longint          step;                       // orders accesses within a time step

    function new();
      model = new();
      errors = 0;
      engines = 0;
      core_live = 1'b0;
      clear_core();
    endfunction

    function void fail(input string message);
      errors++;
      $display("ERROR %0t ns: %s", $realtime, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    // RESERVATION
    function void reserve(input ref_request_t request, input int sign);
      logic [57:0] stripes [$];
      logic [10:0] entries [$];
      bit          seen;
      if (request.count == 4'd0 || request.count > 4'd8)
        return;
      for (int target = 0; target < int'(request.count); target++) begin
        seen = 1'b0;
        foreach (stripes[other])
          if (stripes[other] == ref_stripe(request.addr[target]))
            seen = 1'b1;
        if (!seen)
          stripes.push_back(ref_stripe(request.addr[target]));
        seen = 1'b0;
        foreach (entries[other])
          if (entries[other] == ref_entry(request.addr[target]))
            seen = 1'b1;
        if (!seen)
          entries.push_back(ref_entry(request.addr[target]));
      end
      foreach (stripes[index]) begin
        if (!stripe_users.exists(stripes[index])) begin
          stripe_users[stripes[index]] = 0;
          stripe_ids[stripes[index]] = '0;
        end
        stripe_users[stripes[index]] += sign;
        stripe_ids[stripes[index]] ^= request.id;
        if (stripe_users[stripes[index]] <= 0) begin
          stripe_users.delete(stripes[index]);
          stripe_ids.delete(stripes[index]);
        end
      end
      foreach (entries[index]) begin
        if (!entry_users.exists(entries[index]))
          entry_users[entries[index]] = 0;
        entry_users[entries[index]] += sign;
        if (entry_users[entries[index]] == 0)
          entry_users.delete(entries[index]);
      end
    endfunction

    function bit stripe_free(input logic [57:0] stripe);
      return !stripe_users.exists(stripe);
    endfunction

    function bit entry_free(input logic [10:0] entry);
      return !entry_users.exists(entry);
    endfunction

    // Called before the request's flits are queued at the driver.
    function void plan(input ref_request_t request, input int group, input bit allow_timeout);
      plan_t entry;
      if (plans.exists(request.id) || txns.exists(request.id) || finished.exists(request.id))
        fail($sformatf("bench reuses transaction ID %h", request.id));
      entry.request = request;
      entry.group = group;
      entry.allow_timeout = allow_timeout;
      plans[request.id] = entry;
      if (!request.malformed)
        reserve(request, 1);
    endfunction

    function int outstanding();
      return txns.size() + ((parser.open || parser.dropping) ? 1 : 0);
    endfunction

    function int planned();
      return plans.size();
    endfunction

    // CAPACITY
    // The oldest 98 requests without completion fill the contexts and the completion queue, so the
    // flits of all newer ones must fit in the input register. A completion taken in this time step
    // has not yet freed anything.
    function void check_capacity();
      int beyond;
      int index;
      index = 0;
      while (index < held_ids.size()) begin
        if (held_done[index] >= 0.0 && held_done[index] < $realtime) begin
          held_ids.delete(index);
          held_flits.delete(index);
          held_done.delete(index);
        end else begin
          index++;
        end
      end
      beyond = 0;
      for (int later = REF_CONTEXTS + REF_QUEUE_DEPTH; later < held_ids.size(); later++)
        beyond += held_flits[later];
      if (beyond > max_beyond)
        max_beyond = beyond;
      if (beyond > REF_INPUT_FLITS && !over_capacity) begin
        over_capacity = 1'b1;
        fail($sformatf("%0d flits taken beyond %0d requests without completion", beyond,
                       REF_CONTEXTS + REF_QUEUE_DEPTH));
      end
    endfunction

    function void held_complete(input logic [31:0] id);
      foreach (held_ids[index])
        if (held_ids[index] == id && held_done[index] < 0.0)
          held_done[index] = $realtime;
    endfunction

    // STREAM
    function void on_flit(input logic [511:0] data, input logic last);
      txn_t txn;
      bit   header;
      header = !parser.open && !parser.dropping;
      if (header) begin
        held_ids.push_back(data[31:0]);
        held_flits.push_back(1);
        held_done.push_back(-1.0);
      end else if (held_flits.size() > 0) begin
        held_flits[held_flits.size() - 1]++;
      end
      check_capacity();
      if (!ref_parse_flit(parser, data, last)) begin
        if (outstanding() > max_outstanding)
          max_outstanding = outstanding();
        return;
      end

      txn = '0;
      txn.request = parser.request;
      txn.group = -1;
      txn.engine = -1;
      if (!plans.exists(parser.request.id)) begin
        fail($sformatf("request %h taken from the stream was never sent", parser.request.id));
        return;
      end
      txn.group = plans[parser.request.id].group;
      txn.allow_timeout = plans[parser.request.id].allow_timeout;
      if (plans[parser.request.id].request.malformed != parser.request.malformed)
        fail($sformatf("bench encoding of request %h: malformed %0d, intended %0d", parser.request.id,
                       parser.request.malformed, plans[parser.request.id].request.malformed));
      txns[parser.request.id] = txn;
      if (outstanding() > max_outstanding)
        max_outstanding = outstanding();
    endfunction

    // COMPLETIONS
    function void release_request(input logic [31:0] id);
      if (plans.exists(id)) begin
        if (!plans[id].request.malformed)
          reserve(plans[id].request, -1);
        plans.delete(id);
      end
    endfunction

    function void check_accesses(input txn_t txn, input ref_status_e status);
      string name;
      int    count;
      name = $sformatf("request %h (%s)", txn.request.id, status.name());
      count = int'(txn.request.count);
      if (txn.reads_done != txn.reads_issued)
        fail($sformatf("%s completed with %0d of %0d reads answered", name, txn.reads_done, txn.reads_issued));
      if (txn.writes_done != txn.writes_issued || txn.restores_done != txn.restores_issued)
        fail($sformatf("%s completed before all its write responses", name));
      case (status)
        REF_MALFORMED, REF_DUPLICATE, REF_LOCK_TIMEOUT:
          if (txn.reads_issued != 0 || txn.writes_issued != 0)
            fail($sformatf("%s accessed memory: %0d reads, %0d writes", name, txn.reads_issued, txn.writes_issued));
        REF_READ_ERROR:
          if (txn.writes_issued != 0 || txn.reads_issued > count)
            fail($sformatf("%s made %0d reads and %0d writes", name, txn.reads_issued, txn.writes_issued));
        REF_COMPARE_FAIL:
          if (txn.writes_issued != 0 || txn.reads_issued != count)
            fail($sformatf("%s made %0d reads and %0d writes", name, txn.reads_issued, txn.writes_issued));
        REF_COMMITTED:
          if (txn.reads_issued != count || txn.writes_issued != count || txn.restores_issued != 0)
            fail($sformatf("%s made %0d reads, %0d writes and %0d restores", name, txn.reads_issued,
                           txn.writes_issued, txn.restores_issued));
        default:
          if (txn.reads_issued != count || txn.writes_issued != count || txn.restores_issued != count)
            fail($sformatf("%s made %0d reads, %0d writes and %0d restores", name, txn.reads_issued,
                           txn.writes_issued, txn.restores_issued));
      endcase
    endfunction

    function void on_completion(input logic [63:0] word);
      logic [31:0]  id;
      txn_t         txn;
      ref_outcome_t seen;
      ref_outcome_t expected;
      id = word[31:0];
      seen.status = ref_status_e'(word[39:36]);
      seen.index = word[42:40];
      completions++;
      held_complete(id);
      if (!txns.exists(id)) begin
        if (finished.exists(id))
          fail($sformatf("second completion for request %h: %h", id, word));
        else
          fail($sformatf("completion for no request in flight: %h", word));
        return;
      end
      txn = txns[id];
      txns.delete(id);
      finished[id] = 1'b1;
      if (word[39:36] > 4'd7)
        fail($sformatf("completion %h has unused status %0d", word, word[39:36]));
      if (word[63:43] != '0 || word[35:32] != txn.request.count)
        fail($sformatf("completion %h: count or zero bits wrong, count sent %0d", word, txn.request.count));
      counts[word[38:36]]++;

      if (txn.group >= 0) begin
        group_requests.push_back(txn.request);
        group_outcomes.push_back(seen);
        group_numbers.push_back(txn.group);
        group_allow.push_back(txn.allow_timeout);
        release_request(id);
        return;
      end

      expected = model.execute(txn.request, txn.allow_timeout && seen.status == REF_LOCK_TIMEOUT);
      if (!ref_same_outcome(expected, seen))
        fail($sformatf("request %h: completion %s index %0d, model %s index %0d", id, seen.status.name(),
                       seen.index, expected.status.name(), expected.index));
      check_accesses(txn, seen.status);
      release_request(id);
    endfunction

    // Checks the completions of a contention group against every serial order. The outcomes are
    // returned in the order of ids.
    function bit check_group(input int group, input logic [31:0] ids [$], input logic [63:0] addr [$],
                             input logic [63:0] value [$], output ref_outcome_t outcomes [$]);
      ref_request_t requests [$];
      ref_outcome_t seen [$];
      bit           allow [$];
      int           index;
      outcomes.delete();
      index = 0;
      while (index < group_numbers.size()) begin
        if (group_numbers[index] == group) begin
          requests.push_back(group_requests[index]);
          seen.push_back(group_outcomes[index]);
          allow.push_back(group_allow[index]);
          group_requests.delete(index);
          group_outcomes.delete(index);
          group_numbers.delete(index);
          group_allow.delete(index);
        end else begin
          index++;
        end
      end
      if (requests.size() != ids.size()) begin
        fail($sformatf("group %0d: %0d completions for %0d requests", group, requests.size(), ids.size()));
        return 1'b0;
      end
      foreach (ids[order])
        foreach (requests[member])
          if (requests[member].id == ids[order])
            outcomes.push_back(seen[member]);
      foreach (seen[member])
        if (seen[member].status == REF_LOCK_TIMEOUT && !allow[member])
          fail($sformatf("request %h timed out where no timeout is allowed", requests[member].id));
      if (!model.serial_match(requests, seen, addr, value)) begin
        foreach (requests[member])
          $display("  group %0d request %h: %s index %0d", group, requests[member].id,
                   seen[member].status.name(), seen[member].index);
        fail($sformatf("group %0d: no serial order gives these outcomes and memory", group));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // MEMORY ACCESSES
    function bit attribute(input logic [63:0] addr, output logic [31:0] id);
      logic [57:0] stripe;
      stripe = ref_stripe(addr);
      id = '0;
      if (!stripe_users.exists(stripe)) begin
        fail($sformatf("access to %h, a stripe of no request in flight", addr));
        return 1'b0;
      end
      if (stripe_users[stripe] != 1)
        return 1'b0;
      id = stripe_ids[stripe];
      if (!txns.exists(id)) begin
        fail($sformatf("access to %h of request %h, which is not in the block", addr, id));
        return 1'b0;
      end
      return txns[id].group < 0;
    endfunction

    function void touch(input int engine, input logic [57:0] stripe, input bit is_read);
      step++;
      last_access[{stripe, 4'(engine)}] = step;
      if (is_read)
        last_read[{stripe, 4'(engine)}] = step;
    endfunction

    function void check_stripe_free(input int engine, input logic [57:0] stripe, input logic [63:0] addr);
      if (stripe_writer.exists(stripe) && stripe_writer[stripe] != engine)
        fail($sformatf("engine %0d accesses %h while engine %0d is writing that stripe", engine, addr,
                       stripe_writer[stripe]));
    endfunction

    function void close_phase(input int engine);
      logic [57:0] stripes [$];
      foreach (stripe_writer[stripe])
        if (stripe_writer[stripe] == engine)
          stripes.push_back(stripe);
      foreach (stripes[index])
        stripe_writer.delete(stripes[index]);
      phase[engine] = PHASE_IDLE;
    endfunction

    // Takes the oldest access of an engine from a queue of all engines.
    function bit take_access(inout access_t fifo [$], input int engine, output access_t access);
      foreach (fifo[index])
        if (fifo[index].engine == 4'(engine)) begin
          access = fifo[index];
          fifo.delete(index);
          return 1'b1;
        end
      access = '0;
      return 1'b0;
    endfunction

    function void on_read_addr(input int engine, input logic [63:0] addr);
      access_t     access;
      logic [57:0] stripe;
      logic [31:0] id;
      bit          hit;
      if (engine >= engines)
        fail($sformatf("read ID %0d with %0d engines", engine, engines));
      if (addr[4:0] != 5'b0)
        fail($sformatf("read address %h not aligned to a beat", addr));
      if (writes_out[engine] != 0)
        fail($sformatf("engine %0d reads %h with %0d writes unanswered", engine, addr, writes_out[engine]));
      if (phase[engine] == PHASE_AWAIT_RESTORE)
        fail($sformatf("engine %0d reads %h after a write error without restoring", engine, addr));
      engine_seen |= (1 << engine);
      stripe = ref_stripe(addr);
      check_stripe_free(engine, stripe, addr);
      touch(engine, stripe, 1'b1);
      reads_out[engine]++;

      access = '0;
      access.engine = 4'(engine);
      access.addr = addr;
      if (attribute(addr, id)) begin
        access.attributed = 1'b1;
        access.id = id;
        hit = 1'b0;
        for (int target = 0; target < int'(txns[id].request.count); target++)
          if (ref_beat(txns[id].request.addr[target]) == addr)
            hit = 1'b1;
        if (!hit)
          fail($sformatf("read of %h is in a stripe of request %h but no target", addr, id));
        if (txns[id].engine >= 0 && txns[id].engine != engine)
          fail($sformatf("request %h accessed by engines %0d and %0d", id, txns[id].engine, engine));
        txns[id].engine = engine;
        if (txns[id].writes_issued != 0)
          fail($sformatf("request %h reads after its writes", id));
        txns[id].reads_issued++;
        if (txns[id].reads_issued > int'(txns[id].request.count))
          fail($sformatf("request %h: more reads than targets", id));
      end
      read_fifo.push_back(access);
    endfunction

    function void on_read_data(input int engine, input logic [255:0] data, input logic [1:0] resp);
      access_t     access;
      logic [31:0] id;
      if (!take_access(read_fifo, engine, access)) begin
        fail($sformatf("read response for engine %0d with none outstanding", engine));
        return;
      end
      reads_out[engine]--;
      if (!access.attributed || !txns.exists(access.id))
        return;
      id = access.id;
      txns[id].reads_done++;
      if (resp != 2'b00)
        txns[id].read_error = 1'b1;
      for (int target = 0; target < int'(txns[id].request.count); target++)
        if (ref_beat(txns[id].request.addr[target]) == access.addr
            && data[64*ref_lane(txns[id].request.addr[target]) +: 64] != txns[id].request.expected[target])
          txns[id].mismatch = 1'b1;
    endfunction

    function void on_write(input int engine, input logic [63:0] addr, input logic [63:0] value,
                           input logic [63:0] old, input bit restore);
      access_t     access;
      logic [57:0] stripe;
      logic [31:0] id;
      int          target;
      string       name;
      if (engine >= engines)
        fail($sformatf("write ID %0d with %0d engines", engine, engines));
      if (reads_out[engine] != 0)
        fail($sformatf("engine %0d writes %h with %0d reads unanswered", engine, addr, reads_out[engine]));
      stripe = ref_stripe(addr);
      check_stripe_free(engine, stripe, addr);
      for (int other = 0; other < IDS; other++)
        if (other != engine && last_access.exists({stripe, 4'(other)})
            && (!last_read.exists({stripe, 4'(engine)})
                || last_access[{stripe, 4'(other)}] > last_read[{stripe, 4'(engine)}]))
          fail($sformatf("engine %0d writes %h after engine %0d accessed that stripe since its read", engine,
                         addr, other));
      touch(engine, stripe, 1'b0);
      if (phase[engine] == PHASE_IDLE) begin
        phase[engine] = PHASE_WRITE;
        phase_error[engine] = 1'b0;
      end else if (phase[engine] == PHASE_AWAIT_RESTORE) begin
        phase[engine] = PHASE_RESTORE;
      end
      if (!stripe_writer.exists(stripe))
        stripe_writer[stripe] = engine;
      writes_out[engine]++;

      access = '0;
      access.engine = 4'(engine);
      access.addr = addr;
      access.restore = restore;
      if (attribute(addr, id)) begin
        access.attributed = 1'b1;
        access.id = id;
        name = $sformatf("request %h write of %h", id, addr);
        target = -1;
        for (int index = 0; index < int'(txns[id].request.count); index++)
          if (txns[id].request.addr[index] == addr)
            target = index;
        if (target < 0) begin
          fail($sformatf("%s: no target at that address", name));
        end else if (!restore) begin
          if (txns[id].reads_done != int'(txns[id].request.count) || txns[id].reads_issued != txns[id].reads_done)
            fail($sformatf("%s before all its reads returned", name));
          if (txns[id].read_error || txns[id].mismatch)
            fail($sformatf("%s after a read error or a mismatch", name));
          if (value != txns[id].request.new_value[target])
            fail($sformatf("%s: value %h, new value %h", name, value, txns[id].request.new_value[target]));
          first_old[addr] = old;
          txns[id].writes_issued++;
        end else begin
          if (txns[id].writes_done != int'(txns[id].request.count) || !txns[id].write_error)
            fail($sformatf("%s: restore before all write responses or with no write error", name));
          if (!first_old.exists(addr) || value != first_old[addr])
            fail($sformatf("%s: restore value %h is not the old value", name, value));
          txns[id].restores_issued++;
        end
        if (txns[id].engine >= 0 && txns[id].engine != engine)
          fail($sformatf("request %h accessed by engines %0d and %0d", id, txns[id].engine, engine));
      end
      write_fifo.push_back(access);
    endfunction

    function void on_write_resp(input int engine, input logic [1:0] resp);
      access_t access;
      if (!take_access(write_fifo, engine, access)) begin
        fail($sformatf("write response for engine %0d with none outstanding", engine));
        return;
      end
      writes_out[engine]--;
      if (phase[engine] == PHASE_WRITE && resp != 2'b00)
        phase_error[engine] = 1'b1;
      if (writes_out[engine] == 0) begin
        if (phase[engine] == PHASE_WRITE && phase_error[engine]) begin
          phase[engine] = PHASE_AWAIT_RESTORE;
        end else if (phase[engine] != PHASE_AWAIT_RESTORE) begin
          close_phase(engine);
        end
      end
      if (!access.attributed || !txns.exists(access.id))
        return;
      if (access.restore) begin
        txns[access.id].restores_done++;
      end else begin
        txns[access.id].writes_done++;
        if (resp != 2'b00)
          txns[access.id].write_error = 1'b1;
      end
    endfunction

    // RESETS
    function void clear_counts();
      foreach (counts[status])
        counts[status] = 0;
    endfunction

    function void clear_core();
      parser = '0;
      txns.delete();
      plans.delete();
      stripe_users.delete();
      stripe_ids.delete();
      entry_users.delete();
      first_old.delete();
      group_requests.delete();
      group_outcomes.delete();
      group_numbers.delete();
      group_allow.delete();
      stripe_writer.delete();
      last_read.delete();
      last_access.delete();
      read_fifo.delete();
      write_fifo.delete();
      for (int engine = 0; engine < IDS; engine++) begin
        reads_out[engine] = 0;
        writes_out[engine] = 0;
        phase[engine] = PHASE_IDLE;
        phase_error[engine] = 1'b0;
      end
      clear_counts();
      max_outstanding = 0;
      held_ids.delete();
      held_flits.delete();
      held_done.delete();
      engine_seen = 0;
    endfunction

    // rst_n cuts every request in flight: each of its targets holds its old or its new value.
    function void on_core_reset();
      foreach (txns[id])
        if (!txns[id].request.malformed && ref_duplicate_index(txns[id].request) < 0)
          for (int target = 0; target < int'(txns[id].request.count); target++) begin
            reset_addr.push_back(txns[id].request.addr[target]);
            reset_new.push_back(txns[id].request.new_value[target]);
          end
      clear_core();
    endfunction

    function void reconcile(input logic [63:0] addr, input logic [63:0] new_value, input logic [63:0] actual);
      if (actual != new_value && actual != model.read(addr) && !model.is_unknown(addr))
        fail($sformatf("after rst_n %h holds %h, neither old %h nor new %h", addr, actual, model.read(addr),
                       new_value));
      model.write(addr, actual);
    endfunction
  endclass

  marlin_scoreboard scoreboard = new();

endpackage
