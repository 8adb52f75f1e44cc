// Compare-and-swap engine that sorts, locks, reads, compares, writes and releases the targets of one request.
module engine
  import marlin_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE_ID = 0                    // the crossbar and the memory port number the engines
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst_n,

  // DISPATCH
  input  logic              start_valid,
  input  logic [CTX_W-1:0]  start_ctx,
  input  header_t           start_header,
  output logic              idle,

  // CONTEXT READ
  output logic              ctx_rd_valid,
  input  logic              ctx_rd_ready,
  output logic [CTX_W+1:0]  ctx_rd_entry,
  input  logic              ctx_rd_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  target_t           ctx_rd_even,         // address bits 2:0 are zero
  input  target_t           ctx_rd_odd,
  /* verilator lint_on UNUSEDSIGNAL */

  // LOCKS
  output logic              lock_req_valid,
  input  logic              lock_req_ready,
  output lock_req_t         lock_req,
  input  logic              lock_rsp_valid,
  input  lock_rsp_t         lock_rsp,

  // MEMORY READ
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [TGT_W-1:0]  ar_target,
  input  logic              r_valid,
  input  logic [TGT_W-1:0]  r_target,
  input  logic [WORD_W-1:0] r_data,
  input  logic              r_error,

  // MEMORY WRITE
  output logic              w_valid,
  input  logic              w_ready,
  output logic [ADDR_W-1:0] w_addr,
  output logic [WORD_W-1:0] w_data,
  output logic [TGT_W-1:0]  w_target,
  input  logic              b_valid,
  input  logic [TGT_W-1:0]  b_target,
  input  logic              b_error,

  // SNAPSHOT READ FOR RESTORE
  output logic              snap_rd_valid,
  input  logic              snap_rd_ready,
  output logic [TGT_W-1:0]  snap_rd_target,
  input  logic              snap_rd_data_valid,
  input  logic [WORD_W-1:0] snap_rd_data,

  // COMPLETION
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output cpl_t              cpl,
  output logic [CTX_W-1:0]  cpl_ctx,

  // CONFIGURATION AND EVENTS
  input  logic [15:0]       lock_timeout,
  output logic              lock_retry
);

  localparam int WORD_ADDR_W = ADDR_W - 3;       // address of a 64-bit word
  localparam int COUNT_MAX_W = TGT_W + 1;        // 0 to 8

  typedef logic [MAX_TARGETS-1:0] mask_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_LOCK,
    PHASE_READ,
    PHASE_WRITE,
    PHASE_RESTORE,
    PHASE_RELEASE,
    PHASE_DONE
  } phase_e;

  function automatic logic [TGT_W-1:0] lowest_index(input mask_t mask);
    logic [TGT_W-1:0] index;
    index = '0;
    for (int i = MAX_TARGETS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = TGT_W'(i);
      end
    end
    return index;
  endfunction

  function automatic mask_t lowest_bit(input mask_t mask);
    return mask & (~mask + mask_t'(1));
  endfunction

  phase_e phase;

  // REQUEST
  logic [CTX_W-1:0]       ctx_q;
  header_t                header_q;
  logic [TGT_W-1:0]       last_index;            // count - 1
  logic [1:0]             last_pair;

  // TARGETS BY REQUEST INDEX
  logic [MAX_TARGETS-1:0][WORD_ADDR_W-1:0] target_addr;
  logic [MAX_TARGETS-1:0][WORD_W-1:0]      target_expected;
  logic [MAX_TARGETS-1:0][WORD_W-1:0]      target_value;   // new value, then the snapshot in a restore

  // FETCH AND INSERT
  logic [1:0]             fetch_pair;
  logic [2:0]             returned_pairs;
  logic [COUNT_MAX_W-1:0] arrived;               // targets stored
  logic [COUNT_MAX_W-1:0] stage_next;            // next target to stage
  logic [COUNT_MAX_W-1:0] inserted;
  logic                   stage_valid;
  logic [WORD_ADDR_W-1:0] stage_addr;
  logic [TGT_W-1:0]       stage_index;
  logic                   duplicate_q;
  logic [TGT_W-1:0]       duplicate_index;

  // SORTED ARRAY
  logic                                    inserting;
  mask_t                                   sorted_valid;
  logic [MAX_TARGETS-1:0][WORD_ADDR_W-1:0] sorted_addr;
  logic                                    sorted_duplicate;

  // LOCKS
  lock_req_t [MAX_TARGETS-1:0] key;
  logic                   key_acquire;           // the next lock request is an acquire
  logic [TGT_W-1:0]       key_index;
  lock_req_t              next_key;
  mask_t                  skip;                  // bank and index already taken by a lower entry
  mask_t                  acquire_left;          // entries still to request after the current one
  logic [TGT_W-1:0]       acquire_current;
  mask_t                  held;
  mask_t                  release_left;
  logic [COUNT_MAX_W-1:0] release_pending;       // loaded and not yet acknowledged
  logic [15:0]            timer;
  logic                   timed_out;

  // MEMORY
  logic                   beat_valid;            // read beat registered at the engine
  logic [TGT_W-1:0]       beat_target;
  logic [WORD_W-1:0]      beat_data;
  logic                   beat_error;
  logic [COUNT_MAX_W-1:0] issue_next;
  logic [TGT_W-1:0]       answered;
  logic [COUNT_MAX_W-1:0] write_limit;           // targets whose write data is ready
  logic [COUNT_MAX_W-1:0] snap_next;
  logic [TGT_W-1:0]       access_index;
  logic                   access_load;
  logic [WORD_ADDR_W-1:0] access_word;           // reads and writes never overlap
  logic [TGT_W-1:0]       access_target;
  mask_t                  read_failed;
  mask_t                  compare_failed;
  mask_t                  write_failed;
  mask_t                  restore_failed;

  // COMPLETION
  logic                   lock_expired;
  status_e                cpl_status;
  logic [TGT_W-1:0]       cpl_index;

  // EVENTS
  logic                   start;
  logic                   fetch_take;
  logic                   fetch_done;
  logic                   stage_stored;
  logic                   stage_load;
  logic                   fetch_to_lock;
  logic                   fetch_to_done;
  logic                   acquire_answer;
  logic                   lock_to_read;
  logic                   lock_next;
  logic                   lock_again;
  logic                   lock_to_release;
  mask_t                  held_next;
  logic                   read_take;
  logic                   read_answer;
  logic                   read_last;
  logic                   read_mismatch;
  logic                   read_bad;
  logic                   read_to_write;
  logic                   read_to_release;
  logic                   write_answer;
  logic                   write_last;
  logic                   write_bad;
  logic                   write_to_restore;
  logic                   write_to_release;
  logic                   write_load;
  logic                   restore_to_release;
  logic                   snap_take;
  logic                   snap_return;
  logic                   release_enter;
  mask_t                  release_pick;
  logic                   release_waiting;
  logic                   release_load;
  logic                   release_answer;
  logic [COUNT_MAX_W-1:0] release_pending_hold;
  logic [COUNT_MAX_W-1:0] release_pending_step;
  logic                   lock_req_early_load;
  logic                   release_to_done;
  logic                   complete;

  // SORTER
  assign inserting = stage_valid && !duplicate_q;

  engine_sorter #(
    .WIDTH (WORD_ADDR_W)
  ) u_sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .insert_valid (inserting),
    .insert_addr  (stage_addr),
    .entry_valid  (sorted_valid),
    .entry_addr   (sorted_addr),
    .duplicate    (sorted_duplicate)
  );

  // LOCK KEYS
  always_comb begin
    for (int j = 0; j < MAX_TARGETS; j++) begin
      key[j] = stripe_fold({sorted_addr[j], 3'b000}, LOCK_ACQUIRE);
    end
  end

  always_comb begin
    skip = '0;
    for (int j = 1; j < MAX_TARGETS; j++) begin
      for (int i = 0; i < j; i++) begin
        if (sorted_valid[i] && key[i].bank == key[j].bank && key[i].index == key[j].index) begin
          skip[j] = 1'b1;
        end
      end
    end
  end

  // EVENT LOGIC
  assign start = phase == PHASE_IDLE && start_valid;

  // Fetch and insertion
  assign fetch_take = ctx_rd_valid && ctx_rd_ready;
  assign fetch_done = returned_pairs > {1'b0, last_pair};
  assign stage_stored = stage_next < arrived;
  assign stage_load = phase == PHASE_FETCH && !duplicate_q && stage_next <= COUNT_MAX_W'(last_index)
                      && (stage_stored || ctx_rd_data_valid);
  assign fetch_to_lock = phase == PHASE_FETCH && !duplicate_q && inserted > COUNT_MAX_W'(last_index);
  assign fetch_to_done = phase == PHASE_FETCH && duplicate_q && fetch_done;

  // Acquire
  // The timeout acts only on an answer, so a grant that arrives after it
  // expired is still seen and released.
  assign acquire_answer = phase == PHASE_LOCK && lock_rsp_valid && lock_rsp.op == LOCK_ACQUIRE;
  assign held_next = held | (lock_rsp.granted ? mask_t'(1) << acquire_current : '0);
  assign lock_to_release = acquire_answer && timed_out;
  assign lock_to_read = acquire_answer && !timed_out && lock_rsp.granted && acquire_left == '0;
  assign lock_next = acquire_answer && !timed_out && lock_rsp.granted && acquire_left != '0;
  assign lock_again = acquire_answer && !timed_out && !lock_rsp.granted;

  // Read and compare
  assign read_take = ar_valid && ar_ready;
  assign read_answer = phase == PHASE_READ && beat_valid;
  assign read_last = read_answer && answered == last_index;
  assign read_mismatch = beat_data != target_expected[beat_target];
  assign read_bad = read_failed != '0 || compare_failed != '0 || beat_error || read_mismatch;
  assign read_to_write = read_last && !read_bad;
  assign read_to_release = read_last && read_bad;

  // Write and restore
  assign write_answer = (phase == PHASE_WRITE || phase == PHASE_RESTORE) && b_valid;
  assign write_last = write_answer && answered == last_index;
  assign write_bad = write_failed != '0 || b_error;
  assign write_to_restore = phase == PHASE_WRITE && write_last && write_bad;
  assign write_to_release = phase == PHASE_WRITE && write_last && !write_bad;
  assign restore_to_release = phase == PHASE_RESTORE && write_last;
  assign write_load = (phase == PHASE_WRITE || phase == PHASE_RESTORE) && (!w_valid || w_ready)
                      && issue_next < write_limit;
  assign snap_take = snap_rd_valid && snap_rd_ready;
  assign snap_return = phase == PHASE_RESTORE && snap_rd_data_valid;

  // Release
  assign release_enter = lock_to_release || read_to_release || write_to_release || restore_to_release;
  assign release_pick = phase == PHASE_RELEASE ? release_left
                      : phase == PHASE_LOCK ? held_next
                      : held;
  assign release_waiting = phase == PHASE_RELEASE && release_left != '0;
  assign release_load = release_waiting && (!lock_req_valid || lock_req_ready);
  assign release_answer = phase == PHASE_RELEASE && lock_rsp_valid && lock_rsp.op == LOCK_RELEASE;
  assign release_pending_hold = release_pending - COUNT_MAX_W'(release_answer);
  assign release_pending_step = release_pending_hold + COUNT_MAX_W'(1);

  // With nothing left to load, only the acknowledgements count, which keeps
  // the crossbar's late ready off the completion path.
  assign release_to_done = phase == PHASE_RELEASE && release_left == '0
                           && release_pending == COUNT_MAX_W'(release_answer);

  assign complete = fetch_to_done || release_to_done;

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      idle <= 1'b1;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_valid) begin
            phase <= PHASE_FETCH;
            idle <= 1'b0;
          end
        end
        PHASE_FETCH: begin
          if (fetch_to_lock) begin
            phase <= PHASE_LOCK;
          end else if (fetch_to_done) begin
            phase <= PHASE_DONE;
          end
        end
        PHASE_LOCK: begin
          if (lock_to_read) begin
            phase <= PHASE_READ;
          end else if (lock_to_release) begin
            phase <= PHASE_RELEASE;
          end
        end
        PHASE_READ: begin
          if (read_to_write) begin
            phase <= PHASE_WRITE;
          end else if (read_to_release) begin
            phase <= PHASE_RELEASE;
          end
        end
        PHASE_WRITE: begin
          if (write_to_restore) begin
            phase <= PHASE_RESTORE;
          end else if (write_to_release) begin
            phase <= PHASE_RELEASE;
          end
        end
        PHASE_RESTORE: begin
          if (restore_to_release) begin
            phase <= PHASE_RELEASE;
          end
        end
        PHASE_RELEASE: begin
          if (release_to_done) begin
            phase <= PHASE_DONE;
          end
        end
        PHASE_DONE: begin
          if (cpl_ready) begin
            phase <= PHASE_IDLE;
            idle <= 1'b1;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      ctx_q <= start_ctx;
      header_q <= start_header;
      last_index <= TGT_W'(start_header.count - COUNT_W'(1));
      last_pair <= 2'((start_header.count - COUNT_W'(1)) >> 1);
    end
  end

  // CONTEXT READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_rd_valid <= 1'b0;
    end else if (start) begin
      ctx_rd_valid <= 1'b1;
    end else if (fetch_take && fetch_pair == last_pair) begin
      ctx_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_pair <= '0;
    end else if (fetch_take) begin
      fetch_pair <= fetch_pair + 2'd1;
    end
  end

  assign ctx_rd_entry = {ctx_q, fetch_pair};

  // TARGET STORE
  always_ff @(posedge clk) begin
    if (start) begin
      returned_pairs <= '0;
    end else if (ctx_rd_data_valid) begin
      returned_pairs <= returned_pairs + 3'd1;
    end
  end

  assign arrived = {returned_pairs, 1'b0};

  always_ff @(posedge clk) begin
    if (ctx_rd_data_valid) begin
      target_addr[{returned_pairs[1:0], 1'b0}] <= ctx_rd_even.addr[ADDR_W-1:3];
      target_addr[{returned_pairs[1:0], 1'b1}] <= ctx_rd_odd.addr[ADDR_W-1:3];
      target_expected[{returned_pairs[1:0], 1'b0}] <= ctx_rd_even.expected;
      target_expected[{returned_pairs[1:0], 1'b1}] <= ctx_rd_odd.expected;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_rd_data_valid) begin
      target_value[{returned_pairs[1:0], 1'b0}] <= ctx_rd_even.new_value;
      target_value[{returned_pairs[1:0], 1'b1}] <= ctx_rd_odd.new_value;
    end else if (snap_return) begin
      target_value[write_limit[TGT_W-1:0]] <= snap_rd_data;
    end
  end

  // INSERTION STAGE
  // An even target is staged straight from the returning pair; any other
  // target comes from the store a cycle after its pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_addr <= stage_stored ? target_addr[stage_next[TGT_W-1:0]] : ctx_rd_even.addr[ADDR_W-1:3];
      stage_index <= stage_next[TGT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage_next <= '0;
    end else if (stage_load) begin
      stage_next <= stage_next + COUNT_MAX_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      inserted <= '0;
    end else if (inserting) begin
      inserted <= inserted + COUNT_MAX_W'(1);
    end
  end

  // DUPLICATE
  // Insertion follows request order, so the first equal address found is
  // the index that the status table asks for.
  always_ff @(posedge clk) begin
    if (start) begin
      duplicate_q <= 1'b0;
    end else if (inserting && sorted_duplicate) begin
      duplicate_q <= 1'b1;
      duplicate_index <= stage_index;
    end
  end

  // ACQUIRE SEQUENCE
  always_ff @(posedge clk) begin
    if (fetch_to_lock) begin
      acquire_left <= sorted_valid & ~skip & ~mask_t'(1);
      acquire_current <= '0;
    end else if (lock_next) begin
      acquire_left <= acquire_left & ~lowest_bit(acquire_left);
      acquire_current <= lowest_index(acquire_left);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= '0;
    end else if (acquire_answer) begin
      held <= held_next;
    end
  end

  // TIMEOUT
  // The zero flag is registered beside the counter, to keep the counter's
  // compare off the lock request path.
  always_ff @(posedge clk) begin
    if (fetch_to_lock) begin
      timer <= lock_timeout;
      timed_out <= lock_timeout == '0;
    end else if (phase == PHASE_LOCK && !timed_out) begin
      timer <= timer - 16'd1;
      timed_out <= timer == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lock_expired <= 1'b0;
    end else if (lock_to_release) begin
      lock_expired <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_retry <= 1'b0;
    end else begin
      lock_retry <= acquire_answer && !lock_rsp.granted;
    end
  end

  // RELEASE SEQUENCE
  always_ff @(posedge clk) begin
    if (release_load) begin
      release_left <= release_left & ~lowest_bit(release_left);
    end else if (acquire_answer || read_last || write_last) begin
      release_left <= release_pick & ~lowest_bit(release_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_pending <= release_pending_step;
    end else if (phase == PHASE_RELEASE) begin
      release_pending <= release_pending_hold;
    end else begin
      release_pending <= COUNT_MAX_W'(release_pick != '0);
    end
  end

  // LOCK REQUEST REGISTER
  // The release key is loaded on every possible entry to the release
  // phase, so only the valid bit waits for the late compare result. The
  // crossbar's ready arrives late too, so it only chooses between holding
  // and loading values that are ready from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_req_valid <= 1'b0;
    end else if (fetch_to_lock || lock_next || lock_again || release_load) begin
      lock_req_valid <= 1'b1;
    end else if (release_enter) begin
      lock_req_valid <= release_pick != '0;
    end else if (lock_req_ready) begin
      lock_req_valid <= 1'b0;
    end
  end

  assign key_acquire = phase == PHASE_FETCH || (phase == PHASE_LOCK && !timed_out);
  assign key_index = phase == PHASE_FETCH ? '0
                   : key_acquire ? lowest_index(acquire_left)
                   : lowest_index(release_pick);

  always_comb begin
    next_key = key[key_index];
    next_key.op = key_acquire ? LOCK_ACQUIRE : LOCK_RELEASE;
  end

  assign lock_req_early_load = fetch_to_lock || lock_next || lock_to_release || read_last || write_last;

  always_ff @(posedge clk) begin
    if (lock_req_early_load || release_load) begin
      lock_req <= next_key;
    end
  end

  // READ ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (lock_to_read) begin
      ar_valid <= 1'b1;
    end else if (read_take) begin
      ar_valid <= issue_next <= COUNT_MAX_W'(last_index);
    end
  end

  // ADDRESS AND TARGET OF THE NEXT ACCESS
  assign access_index = (lock_to_read || read_last) ? '0 : issue_next[TGT_W-1:0];
  assign access_load = lock_to_read || read_take || read_last || write_load;

  always_ff @(posedge clk) begin
    if (access_load) begin
      access_word <= target_addr[access_index];
      access_target <= access_index;
    end
  end

  assign ar_addr = {access_word, 3'b000};
  assign ar_target = access_target;
  assign w_addr = {access_word, 3'b000};
  assign w_target = access_target;

  always_ff @(posedge clk) begin
    if (lock_to_read || read_last) begin
      issue_next <= COUNT_MAX_W'(1);
    end else if (write_to_restore) begin
      issue_next <= '0;
    end else if (read_take || write_load) begin
      issue_next <= issue_next + COUNT_MAX_W'(1);
    end
  end

  // ANSWERS
  always_ff @(posedge clk) begin
    if (lock_to_read || read_last || write_last) begin
      answered <= '0;
    end else if (read_answer || write_answer) begin
      answered <= answered + TGT_W'(1);
    end
  end

  // The read data crosses the core from the memory port, so it is
  // registered here before the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      beat_target <= r_target;
      beat_data <= r_data;
      beat_error <= r_error;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_failed <= '0;
      compare_failed <= '0;
    end else if (read_answer) begin
      read_failed[beat_target] <= read_failed[beat_target] || beat_error;
      compare_failed[beat_target] <= compare_failed[beat_target] || (!beat_error && read_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_failed <= '0;
      restore_failed <= '0;
    end else if (write_answer && phase == PHASE_WRITE) begin
      write_failed[b_target] <= write_failed[b_target] || b_error;
    end else if (write_answer) begin
      restore_failed[b_target] <= restore_failed[b_target] || b_error;
    end
  end

  // WRITE ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (read_last) begin
      w_valid <= !read_bad;
    end else if (write_load) begin
      w_valid <= 1'b1;
    end else if (w_ready) begin
      w_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last || write_load) begin
      w_data <= target_value[access_index];
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      write_limit <= COUNT_MAX_W'(last_index) + COUNT_MAX_W'(1);
    end else if (write_to_restore) begin
      write_limit <= '0;
    end else if (snap_return) begin
      write_limit <= write_limit + COUNT_MAX_W'(1);
    end
  end

  // SNAPSHOT READS
  // Every target was written, so every target is restored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_rd_valid <= 1'b0;
    end else if (write_to_restore) begin
      snap_rd_valid <= 1'b1;
    end else if (snap_take) begin
      snap_rd_valid <= snap_next <= COUNT_MAX_W'(last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (write_to_restore) begin
      snap_rd_target <= '0;
      snap_next <= COUNT_MAX_W'(1);
    end else if (snap_take) begin
      snap_rd_target <= snap_next[TGT_W-1:0];
      snap_next <= snap_next + COUNT_MAX_W'(1);
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (complete) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      if (duplicate_q) begin
        cpl_status <= ST_DUPLICATE;
        cpl_index <= duplicate_index;
      end else if (lock_expired) begin
        cpl_status <= ST_LOCK_TIMEOUT;
        cpl_index <= '0;
      end else if (read_failed != '0) begin
        cpl_status <= ST_READ_ERROR;
        cpl_index <= lowest_index(read_failed);
      end else if (compare_failed != '0) begin
        cpl_status <= ST_COMPARE_FAIL;
        cpl_index <= lowest_index(compare_failed);
      end else if (restore_failed != '0) begin
        cpl_status <= ST_RESTORE_ERROR;
        cpl_index <= lowest_index(restore_failed);
      end else if (write_failed != '0) begin
        cpl_status <= ST_WRITE_ERROR;
        cpl_index <= lowest_index(write_failed);
      end else begin
        cpl_status <= ST_COMMITTED;
        cpl_index <= '0;
      end
    end
  end

  assign cpl.spare = '0;
  assign cpl.index = cpl_index;
  assign cpl.status = cpl_status;
  assign cpl.count = header_q.count;
  assign cpl.txn_id = header_q.txn_id;
  assign cpl_ctx = ctx_q;

  // ASSERTIONS
  // Each property is written as a boolean of past values and not with an
  // implication, because Yosys's SystemVerilog reader takes only that form.

  // An acquire that the crossbar takes in the first cycle of its request
  // lost no arbitration and found room in its bank. At most two earlier
  // requests are still in the bank, and each write-back among them stalls
  // its read by one cycle, so it is answered by cycle 7 at the latest.
  acquire_latency: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(lock_req_valid && lock_req.op == LOCK_ACQUIRE && lock_req_ready, 7)
    || $past(lock_req_valid && !lock_req_ready, 8)
    || acquire_answer || $past(acquire_answer, 1) || $past(acquire_answer, 2) || $past(acquire_answer, 3)
    || $past(acquire_answer, 4) || $past(acquire_answer, 5) || $past(acquire_answer, 6)
  ) else $error("acquire taken at once and not answered within 7 cycles");

  acquire_taken_at_once: cover property (
    @(posedge clk) disable iff (!rst_n)
    lock_req_valid && lock_req.op == LOCK_ACQUIRE && lock_req_ready && !$past(lock_req_valid && !lock_req_ready)
  );

  // While a target that has arrived from the context store is not yet in
  // the sorted array, the array takes one address in the next cycle. Only
  // the context reads can leave a gap between insertions.
  insertion_rate: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(phase == PHASE_FETCH && !duplicate_q && inserted <= COUNT_MAX_W'(last_index) && inserted < arrived)
    || sorted_valid == {$past(sorted_valid[MAX_TARGETS-2:0]), 1'b1}
  ) else $error("sorted array took no address while one was waiting");

  insertion_waiting: cover property (
    @(posedge clk) disable iff (!rst_n)
    phase == PHASE_FETCH && !duplicate_q && inserted <= COUNT_MAX_W'(last_index) && inserted < arrived
  );

endmodule
