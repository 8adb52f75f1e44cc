package marlin_stimulus_pkg;
  import marlin_ref_pkg::*;
  import marlin_scoreboard_pkg::*;

  typedef enum int {
    KIND_MATCH,
    KIND_COMPARE_FAIL,
    KIND_DUPLICATE
  } kind_e;

  class marlin_stimulus;
    int          next_number;
    logic [57:0] history [$];                   // stripes used before, for reuse
    int          reuse_percent;
    int          share_percent;                 // a target in a stripe already in the request

    function new();
      next_number = 1;
      reuse_percent = 40;
      share_percent = 15;
    endfunction

    function logic [31:0] next_id();
      next_number++;
      return 32'(next_number) * 32'h9e37_79b1;
    endfunction

    function logic [63:0] random64();
      return {$urandom(), $urandom()};
    endfunction

    function logic [57:0] random_stripe();
      logic [57:0] stripe;
      stripe = 58'(random64());
      case ($urandom_range(3))
        0: stripe[57:20] = '0;
        1: stripe[57:40] = 18'($urandom());
        default: ;
      endcase
      return stripe;
    endfunction

    // A stripe that no request in flight uses and whose lock entry no other request holds.
    function logic [57:0] free_stripe(input logic [10:0] own_entries [$]);
      logic [57:0] stripe;
      bit          own;
      for (int attempt = 0; attempt < 200; attempt++) begin
        if (history.size() > 0 && $urandom_range(99) < reuse_percent)
          stripe = history[$urandom_range(history.size() - 1)];
        else
          stripe = random_stripe();
        own = 1'b0;
        foreach (own_entries[index])
          if (own_entries[index] == ref_entry({stripe, 6'b0}))
            own = 1'b1;
        if (scoreboard.stripe_free(stripe) && (own || scoreboard.entry_free(ref_entry({stripe, 6'b0}))))
          return stripe;
      end
      scoreboard.fail("bench found no free stripe");
      return random_stripe();
    endfunction

    function bit unknown_in(input logic [57:0] stripe);
      for (int word = 0; word < 8; word++)
        if (scoreboard.model.is_unknown({stripe, 3'(word), 3'b0}))
          return 1'b1;
      return 1'b0;
    endfunction

    // Target addresses for a request of count targets, all different, in stripes free of other requests.
    function void pick_addresses(input int count, inout ref_request_t request);
      logic [57:0] stripes [$];
      logic [10:0] entries [$];
      logic [63:0] addr;
      bit          taken;
      for (int target = 0; target < count; target++) begin
        do begin
          if (stripes.size() > 0 && $urandom_range(99) < share_percent) begin
            addr = {stripes[$urandom_range(stripes.size() - 1)], 3'($urandom()), 3'b0};
          end else begin
            logic [57:0] stripe;
            stripe = free_stripe(entries);
            while (unknown_in(stripe))
              stripe = free_stripe(entries);
            addr = {stripe, 3'($urandom()), 3'b0};
          end
          taken = 1'b0;
          for (int other = 0; other < target; other++)
            if (request.addr[other] == addr)
              taken = 1'b1;
        end while (taken);
        request.addr[target] = addr;
        stripes.push_back(addr[63:6]);
        entries.push_back(ref_entry(addr));
        if (history.size() < 4096)
          history.push_back(addr[63:6]);
        else
          history[$urandom_range(4095)] = addr[63:6];
      end
    endfunction

    // Expected values match the model, so the request commits unless its kind says otherwise.
    function ref_request_t make(input int count, input kind_e kind);
      ref_request_t request;
      int           first;
      int           second;
      request = '0;
      request.id = next_id();
      request.count = 4'(count);
      pick_addresses(count, request);
      for (int target = 0; target < count; target++) begin
        request.expected[target] = scoreboard.model.read(request.addr[target]);
        request.new_value[target] = random64();
      end
      if (kind == KIND_COMPARE_FAIL) begin
        first = $urandom_range(count - 1);
        request.expected[first] ^= 64'(1) << $urandom_range(63);
      end
      if (kind == KIND_DUPLICATE && count >= 2) begin
        second = $urandom_range(count - 1, 1);
        first = $urandom_range(second - 1);
        request.addr[second] = request.addr[first];
      end
      return request;
    endfunction

    // A request on given addresses, expecting the model's values.
    function ref_request_t on_addresses(input logic [63:0] addr [$]);
      ref_request_t request;
      request = '0;
      request.id = next_id();
      request.count = 4'(addr.size());
      foreach (addr[target]) begin
        request.addr[target] = addr[target];
        request.expected[target] = scoreboard.model.read(addr[target]);
        request.new_value[target] = random64();
      end
      return request;
    endfunction
  endclass

endpackage
