// Request stream parser with the context free list and the ready queue.
module ingress
  import marlin_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  // REQUEST STREAM
  input  logic               req_tvalid,
  output logic               req_tready,
  input  logic [383:0]       req_tdata,         // bits 511:384 are reserved
  input  logic               req_tlast,

  // CONTROL
  input  logic               banks_ready,
  input  logic               bist_hold,
  output logic               ingress_idle,
  output logic               contexts_free,

  // CONTEXT AND HEADER WRITES
  output logic               ctx_wr_valid,
  output logic [CTX_W+1:0]   ctx_wr_entry,
  output target_t            ctx_wr_even,
  output target_t            ctx_wr_odd,
  output logic               hdr_wr_valid,
  output logic [CTX_W-1:0]   hdr_wr_ctx,
  output header_t            hdr_wr_header,

  // READY QUEUE
  output logic               ready_valid,
  input  logic               ready_take,
  output logic [CTX_W-1:0]   ready_ctx,
  output logic               ready_malformed,

  // CONTEXT RETURN
  input  logic               free_valid,
  input  logic [CTX_W-1:0]   free_ctx
);

  localparam int FLIT_W = 384;
  localparam int QUEUE_W = CTX_W + 1;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    TARGETS,
    DROP
  } parse_state_e;

  // SKID REGISTER
  logic [1:0]             entry_valid;
  logic [1:0]             entry_clk;
  logic                   write_select;
  logic                   read_select;
  logic                   tready_q;
  logic                   port_open;
  logic                   accept;
  logic                   take;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   port_open_next;

  assign req_tready = tready_q;
  assign accept = req_tvalid & tready_q;

  // The entries load straight from the port on gated clocks
  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .enable  (accept && write_select == 1'(i)),
      .test_en (test_en),
      .gclk    (entry_clk[i])
    );

    logic [FLIT_W-1:0] data;
    logic              last;

    always_ff @(posedge entry_clk[i]) begin
      data <= req_tdata;
      last <= req_tlast;
    end
  end

  assign skid_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign skid_count_next = skid_count + 2'(accept) - 2'(take);
  assign port_open_next = accept ? !req_tlast : port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      tready_q <= 1'b0;
      port_open <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[write_select] <= 1'b1;
        write_select <= !write_select;
      end
      if (take) begin
        entry_valid[read_select] <= 1'b0;
        read_select <= !read_select;
      end
      port_open <= port_open_next;

      // Under a BIST hold the port closes after the flit with tlast
      tready_q <= banks_ready && skid_count_next < 2'd2 && !(bist_hold && !port_open_next);
    end
  end

  assign ingress_idle = !port_open && entry_valid == 2'b00;

  // HEAD FLIT DECODE
  logic               head_valid;
  logic [FLIT_W-1:0]  head_data;
  logic               head_last;
  logic [COUNT_W-1:0] head_count;
  logic               count_bad;
  logic               odd_present;
  logic               misaligned;
  logic               pair_is_last;

  parse_state_e       state;
  logic [CTX_W-1:0]   ctx_q;
  logic [COUNT_W-1:0] count_q;
  logic [1:0]         pair_q;
  logic [1:0]         last_pair_q;
  logic               malformed_q;

  assign head_valid = entry_valid[read_select];
  assign head_data = read_select ? g_entry[1].data : g_entry[0].data;
  assign head_last = read_select ? g_entry[1].last : g_entry[0].last;
  assign head_count = head_data[TXN_ID_W+:COUNT_W];
  assign count_bad = head_count == '0 || head_count > COUNT_W'(MAX_TARGETS);
  assign odd_present = {1'b0, pair_q, 1'b1} < count_q;
  assign misaligned = (|head_data[2:0]) || (odd_present && (|head_data[194:192]));
  assign pair_is_last = pair_q == last_pair_q;

  // FREE LIST AND READY QUEUE STORAGE
  logic [NUM_CTX-1:0][CTX_W-1:0] free_list;
  logic [CTX_W-1:0]              free_read_ptr;
  logic [CTX_W-1:0]              free_write_ptr;
  logic [QUEUE_W-1:0]            free_count;
  logic [CTX_W-1:0]              free_head;

  logic [NUM_CTX-1:0][CTX_W:0]   ready_queue;           // {malformed, context}
  logic [CTX_W-1:0]              ready_read_ptr;
  logic [CTX_W-1:0]              ready_write_ptr;
  logic [QUEUE_W-1:0]            ready_count;
  logic                          ready_push;
  logic [CTX_W:0]                ready_entry;

  assign free_head = free_list[free_read_ptr];

  // PARSER
  logic in_header;
  logic finish_malformed;
  logic request_done;
  logic to_drop;

  assign in_header = state == EXPECT_HEADER;

  assign take = head_valid && !(in_header && free_count == '0);

  always_comb begin
    finish_malformed = 1'b0;
    request_done = 1'b0;
    to_drop = 1'b0;
    unique case (state)
      EXPECT_HEADER: begin
        finish_malformed = head_last;
        to_drop = !head_last && count_bad;
      end
      TARGETS: begin
        request_done = head_last && pair_is_last && !malformed_q && !misaligned;
        finish_malformed = head_last && !request_done;
        to_drop = !head_last && pair_is_last;
      end
      default: begin
        finish_malformed = head_last;
      end
    endcase
  end

  // Malformed requests queue too, and the dispatcher completes them from the header store
  assign ready_push = take && (request_done || finish_malformed);
  assign ready_entry = {finish_malformed, in_header ? free_head : ctx_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      malformed_q <= 1'b0;
      pair_q <= '0;
      ctx_wr_valid <= 1'b0;
      hdr_wr_valid <= 1'b0;
    end else begin
      ctx_wr_valid <= take && state == TARGETS;
      hdr_wr_valid <= take && in_header;

      if (take) begin
        if (finish_malformed || request_done) begin
          state <= EXPECT_HEADER;
        end else if (to_drop) begin
          state <= DROP;
        end else if (in_header) begin
          state <= TARGETS;
        end

        if (in_header) begin
          pair_q <= '0;
          malformed_q <= 1'b0;
        end else begin
          pair_q <= pair_q + 2'd1;
          malformed_q <= malformed_q || misaligned;
        end
      end
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (take && in_header) begin
      ctx_q <= free_head;
      count_q <= head_count;
      last_pair_q <= 2'((head_count - COUNT_W'(1)) >> 1);
    end
  end

  // STORE WRITE DATA
  always_ff @(posedge clk) begin
    ctx_wr_entry <= {ctx_q, pair_q};
    ctx_wr_even <= head_data[191:0];
    ctx_wr_odd <= head_data[383:192];
    hdr_wr_ctx <= free_head;
    hdr_wr_header <= head_data[TXN_ID_W+COUNT_W-1:0];
  end

  // FREE LIST
  logic free_pop;

  assign free_pop = take && in_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_CTX; i++) begin
        free_list[i] <= CTX_W'(i);
      end
      free_read_ptr <= '0;
      free_write_ptr <= '0;
      free_count <= QUEUE_W'(NUM_CTX);
    end else begin
      if (free_valid) begin
        free_list[free_write_ptr] <= free_ctx;
        free_write_ptr <= free_write_ptr + 1'b1;
      end
      if (free_pop) begin
        free_read_ptr <= free_read_ptr + 1'b1;
      end
      free_count <= free_count + QUEUE_W'(free_valid) - QUEUE_W'(free_pop);
    end
  end

  assign contexts_free = free_count == QUEUE_W'(NUM_CTX);

  // READY QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_read_ptr <= '0;
      ready_write_ptr <= '0;
      ready_count <= '0;
    end else begin
      if (ready_push) begin
        ready_write_ptr <= ready_write_ptr + 1'b1;
      end
      if (ready_take) begin
        ready_read_ptr <= ready_read_ptr + 1'b1;
      end
      ready_count <= ready_count + QUEUE_W'(ready_push) - QUEUE_W'(ready_take);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_queue[ready_write_ptr] <= ready_entry;
    end
  end

  assign ready_valid = ready_count != '0;
  assign {ready_malformed, ready_ctx} = ready_queue[ready_read_ptr];

endmodule
