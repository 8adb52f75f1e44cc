package marlin_ref_pkg;

  // COMPLETION STATUS
  typedef enum logic [3:0] {
    REF_COMMITTED     = 4'd0,
    REF_COMPARE_FAIL  = 4'd1,
    REF_LOCK_TIMEOUT  = 4'd2,
    REF_DUPLICATE     = 4'd3,
    REF_MALFORMED     = 4'd4,
    REF_READ_ERROR    = 4'd5,
    REF_WRITE_ERROR   = 4'd6,
    REF_RESTORE_ERROR = 4'd7
  } ref_status_e;

  localparam int REF_CONTEXTS = 64;
  localparam int REF_QUEUE_DEPTH = 34;          // 32 queue entries, the skid and output registers
  localparam int REF_INPUT_FLITS = 2;           // flits taken after the contexts run out

  // REQUEST AS TAKEN FROM THE STREAM
  typedef struct packed {
    logic [31:0]      id;
    logic [3:0]       count;
    logic             malformed;
    logic [7:0][63:0] addr;
    logic [7:0][63:0] expected;
    logic [7:0][63:0] new_value;
  } ref_request_t;

  typedef struct packed {
    ref_status_e status;
    logic [2:0]  index;
  } ref_outcome_t;

  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  index;
    logic [28:0] tag;
  } ref_lock_t;

  typedef struct packed {
    logic         open;                         // header taken, targets follow
    logic         dropping;                     // last flit had no tlast: drop up to the next tlast
    logic [2:0]   flits;                        // target flits taken
    ref_request_t request;
  } ref_parser_t;

  // STRIPES AND LOCK ENTRIES
  function automatic logic [57:0] ref_stripe(input logic [63:0] addr);
    return addr[63:6];
  endfunction

  function automatic ref_lock_t ref_fold(input logic [63:0] addr);
    logic [57:0] stripe;
    logic [39:0] folded;
    ref_lock_t   lock;
    stripe = addr[63:6];
    folded = stripe[39:0] ^ {22'b0, stripe[57:40]};
    lock.bank = folded[2:0];
    lock.index = folded[10:3];
    lock.tag = folded[39:11];
    return lock;
  endfunction

  function automatic logic [10:0] ref_entry(input logic [63:0] addr);
    ref_lock_t lock;
    lock = ref_fold(addr);
    return {lock.index, lock.bank};
  endfunction

  // MEMORY LAYOUT
  function automatic logic [63:0] ref_beat(input logic [63:0] addr);
    return {addr[63:5], 5'b0};
  endfunction

  function automatic logic [1:0] ref_lane(input logic [63:0] addr);
    return addr[4:3];
  endfunction

  // Words never written read as a mix of their own address, so that a wrong lane or beat shows.
  function automatic logic [63:0] ref_initial_value(input logic [63:0] addr);
    return {addr[31:0], ~addr[63:32]} ^ 64'h9e37_79b9_7f4a_7c15;
  endfunction

  // COMPLETION WORD
  function automatic logic [63:0] ref_completion_word(input logic [31:0] id, input logic [3:0] count,
                                                      input ref_outcome_t outcome);
    return {21'b0, outcome.index, outcome.status, count, id};
  endfunction

  // REQUEST FLITS
  function automatic int ref_target_flits(input logic [3:0] count);
    return (int'(count) + 1) / 2;
  endfunction

  function automatic logic [511:0] ref_header_flit(input logic [31:0] id, input logic [3:0] count);
    logic [511:0] flit;
    flit = '0;
    flit[31:0] = id;
    flit[35:32] = count;
    return flit;
  endfunction

  function automatic logic [511:0] ref_target_flit(input ref_request_t request, input int flit_index);
    logic [511:0] flit;
    int           even;
    even = 2 * flit_index;
    flit = '0;
    flit[63:0] = request.addr[even];
    flit[127:64] = request.expected[even];
    flit[191:128] = request.new_value[even];
    flit[255:192] = request.addr[even+1];
    flit[319:256] = request.expected[even+1];
    flit[383:320] = request.new_value[even+1];
    return flit;
  endfunction

  // STREAM PARSER
  // Returns 1 when the flit ends a request, which is then in parser.request.
  function automatic bit ref_parse_flit(inout ref_parser_t parser, input logic [511:0] data, input logic last);
    int named;
    int even;
    if (parser.dropping) begin
      if (last) begin
        parser.dropping = 1'b0;
        return 1'b1;
      end
      return 1'b0;
    end

    if (!parser.open) begin
      parser.request = '0;
      parser.request.id = data[31:0];
      parser.request.count = data[35:32];
      parser.request.malformed = (data[35:32] == 4'd0) || (data[35:32] > 4'd8);
      parser.flits = '0;
      if (last) begin
        parser.request.malformed = 1'b1;
        return 1'b1;
      end
      if (parser.request.malformed) begin
        parser.dropping = 1'b1;
        return 1'b0;
      end
      parser.open = 1'b1;
      return 1'b0;
    end

    even = 2 * int'(parser.flits);
    named = int'(parser.request.count) - even;
    parser.request.addr[even] = data[63:0];
    parser.request.expected[even] = data[127:64];
    parser.request.new_value[even] = data[191:128];
    if (data[2:0] != 3'b0)
      parser.request.malformed = 1'b1;
    if (named > 1) begin
      parser.request.addr[even+1] = data[255:192];
      parser.request.expected[even+1] = data[319:256];
      parser.request.new_value[even+1] = data[383:320];
      if (data[194:192] != 3'b0)
        parser.request.malformed = 1'b1;
    end
    parser.flits = parser.flits + 3'd1;

    if (int'(parser.flits) == ref_target_flits(parser.request.count)) begin
      parser.open = 1'b0;
      if (last)
        return 1'b1;
      parser.request.malformed = 1'b1;
      parser.dropping = 1'b1;
      return 1'b0;
    end
    if (last) begin
      parser.open = 1'b0;
      parser.request.malformed = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // DUPLICATE SCAN
  // Index of the first later target whose address equals an earlier one, or -1.
  function automatic int ref_duplicate_index(input ref_request_t request);
    for (int later = 1; later < int'(request.count); later++)
      for (int earlier = 0; earlier < later; earlier++)
        if (request.addr[later] == request.addr[earlier])
          return later;
    return -1;
  endfunction

  function automatic bit ref_same_outcome(input ref_outcome_t a, input ref_outcome_t b);
    return (a.status == b.status) && (a.index == b.index);
  endfunction

  // MEMORY AND OUTCOMES
  class marlin_ref_model;
    logic [63:0] words [logic [63:0]];           // word address to value
    bit          unknown [logic [63:0]];         // value left undefined by a failed restore
    bit          read_fault [logic [63:0]];      // beat address
    bit          write_fault [logic [63:0]];     // word address
    bit          restore_fault [logic [63:0]];   // word address

    function logic [63:0] read(input logic [63:0] addr);
      logic [63:0] word;
      word = {addr[63:3], 3'b0};
      if (words.exists(word))
        return words[word];
      return ref_initial_value(word);
    endfunction

    function void write(input logic [63:0] addr, input logic [63:0] value);
      logic [63:0] word;
      word = {addr[63:3], 3'b0};
      words[word] = value;
      if (unknown.exists(word))
        unknown.delete(word);
    endfunction

    function bit is_unknown(input logic [63:0] addr);
      return unknown.exists({addr[63:3], 3'b0});
    endfunction

    function void forget(input logic [63:0] addr);
      unknown[{addr[63:3], 3'b0}] = 1'b1;
    endfunction

    function marlin_ref_model clone();
      marlin_ref_model copy;
      copy = new();
      copy.words = words;
      copy.unknown = unknown;
      copy.read_fault = read_fault;
      copy.write_fault = write_fault;
      copy.restore_fault = restore_fault;
      return copy;
    endfunction

    // Executes one request alone, in the order of the interface's outcome rules.
    function ref_outcome_t execute(input ref_request_t request, input bit timed_out);
      ref_outcome_t outcome;
      int           duplicate;
      int           count;
      int           write_error;
      int           restore_error;
      outcome.status = REF_COMMITTED;
      outcome.index = 3'd0;
      count = int'(request.count);

      if (request.malformed) begin
        outcome.status = REF_MALFORMED;
        return outcome;
      end

      duplicate = ref_duplicate_index(request);
      if (duplicate >= 0) begin
        outcome.status = REF_DUPLICATE;
        outcome.index = 3'(duplicate);
        return outcome;
      end

      if (timed_out) begin
        outcome.status = REF_LOCK_TIMEOUT;
        return outcome;
      end

      for (int target = 0; target < count; target++)
        if (read_fault.exists(ref_beat(request.addr[target]))) begin
          outcome.status = REF_READ_ERROR;
          outcome.index = 3'(target);
          return outcome;
        end

      for (int target = 0; target < count; target++)
        if (is_unknown(request.addr[target]) || read(request.addr[target]) != request.expected[target]) begin
          outcome.status = REF_COMPARE_FAIL;
          outcome.index = 3'(target);
          return outcome;
        end

      write_error = -1;
      for (int target = count - 1; target >= 0; target--)
        if (write_fault.exists({request.addr[target][63:3], 3'b0}))
          write_error = target;
      if (write_error < 0) begin
        for (int target = 0; target < count; target++)
          write(request.addr[target], request.new_value[target]);
        return outcome;
      end

      // every issued write is restored, so only failed restores change memory
      restore_error = -1;
      for (int target = count - 1; target >= 0; target--)
        if (restore_fault.exists({request.addr[target][63:3], 3'b0})) begin
          restore_error = target;
          forget(request.addr[target]);
        end
      if (restore_error < 0) begin
        outcome.status = REF_WRITE_ERROR;
        outcome.index = 3'(write_error);
      end else begin
        outcome.status = REF_RESTORE_ERROR;
        outcome.index = 3'(restore_error);
      end
      return outcome;
    endfunction

    // SERIAL ORDERS
    // Finds a serial order of the requests that gives the outcomes seen and the memory seen on the
    // given words. A request seen with LOCK_TIMEOUT takes part as a timed-out request. On a match
    // the model takes that order's memory and 1 is returned.
    function bit serial_match(input ref_request_t requests[$], input ref_outcome_t seen[$],
                              input logic [63:0] seen_addr[$], input logic [63:0] seen_value[$]);
      int              total;
      int              order [4];
      int              used;
      int              code;
      int              combinations;
      bit              good;
      marlin_ref_model trial;
      ref_outcome_t    outcome;
      total = requests.size();
      if (total > 4 || total != seen.size())
        return 1'b0;
      combinations = 1;
      for (int step = 0; step < total; step++)
        combinations = combinations * total;

      for (int number = 0; number < combinations; number++) begin
        code = number;
        used = 0;
        good = 1'b1;
        for (int step = 0; step < total; step++) begin
          order[step] = code % total;
          code = code / total;
          if (used[order[step]])
            good = 1'b0;
          used[order[step]] = 1'b1;
        end
        if (!good)
          continue;

        trial = clone();
        for (int step = 0; step < total; step++) begin
          outcome = trial.execute(requests[order[step]], seen[order[step]].status == REF_LOCK_TIMEOUT);
          if (!ref_same_outcome(outcome, seen[order[step]]))
            good = 1'b0;
        end
        for (int word = 0; word < seen_addr.size(); word++)
          if (!trial.is_unknown(seen_addr[word]) && trial.read(seen_addr[word]) != seen_value[word])
            good = 1'b0;
        if (good) begin
          words = trial.words;
          unknown = trial.unknown;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

endpackage
