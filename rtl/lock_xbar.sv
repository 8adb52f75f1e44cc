// Crossbar of lock requests from the engines to the banks and of the responses back to their owners.
module lock_xbar
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // ENGINES
  input  logic [NUM_ENGINES-1:0]              eng_req_valid,
  output logic [NUM_ENGINES-1:0]              eng_req_ready,
  input  lock_req_t [NUM_ENGINES-1:0]         eng_req,
  output logic [NUM_ENGINES-1:0]              eng_rsp_valid,
  output lock_rsp_t [NUM_ENGINES-1:0]         eng_rsp,

  // BANKS
  output logic [NUM_BANKS-1:0]                bank_req_valid,
  input  logic [NUM_BANKS-1:0]                bank_req_ready,
  output lock_req_t [NUM_BANKS-1:0]           bank_req,
  output logic [NUM_BANKS-1:0][EID_W-1:0]     bank_req_owner,
  input  logic [NUM_BANKS-1:0]                bank_rsp_valid,
  input  lock_rsp_t [NUM_BANKS-1:0]           bank_rsp,
  input  logic [NUM_BANKS-1:0][EID_W-1:0]     bank_rsp_owner
);

  localparam int BACKLOG_W = $clog2(MAX_TARGETS + 1);

  // REQUEST ARBITERS
  // The winner goes straight into the bank's input register, so each
  // arbiter sits between the engine's request register and the bank.
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] contender;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] masked;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] grant;
  logic [NUM_BANKS-1:0][NUM_ENGINES-1:0] priority_mask;
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] lower;          // engines numbered below each engine

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      lower[e] = NUM_ENGINES'((1 << e) - 1);
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arbiter
    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        contender[b][e] = eng_req_valid[e] && eng_req[e].bank == BANK_W'(b);
      end
    end

    assign masked[b] = contender[b] & priority_mask[b];

    // Lowest requester, written as independent reductions for depth
    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        grant[b][e] = (masked[b] != '0)
                      ? masked[b][e] && (masked[b] & lower[e]) == '0
                      : contender[b][e] && (contender[b] & lower[e]) == '0;
      end
    end

    assign bank_req_valid[b] = contender[b] != '0;

    always_comb begin
      bank_req[b] = '0;
      bank_req_owner[b] = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        bank_req[b] |= grant[b][e] ? eng_req[e] : '0;
        bank_req_owner[b] |= grant[b][e] ? EID_W'(e) : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask[b] <= '0;
      end else if (bank_req_valid[b] && bank_req_ready[b]) begin
        priority_mask[b] <= ~((grant[b] << 1) - NUM_ENGINES'(1));
      end
    end
  end

  always_comb begin
    eng_req_ready = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      eng_req_ready |= grant[b] & {NUM_ENGINES{bank_req_ready[b]}};
    end
  end

  // RESPONSE REGISTERS
  // Release acknowledgements from several banks can reach one engine in the
  // same cycle. One is passed on, and the others are counted and passed on
  // in the following cycles. Only releases can meet, because an engine has
  // at most one acquire outstanding and never together with a release.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_response
    logic [NUM_BANKS-1:0] arrival;
    logic [NUM_BANKS-1:0] passed;
    logic [NUM_BANKS-1:0] deferred;
    logic [BACKLOG_W-1:0] matched_backlog;
    logic [BACKLOG_W-1:0] unmatched_backlog;
    logic [BACKLOG_W-1:0] matched_added;
    logic [BACKLOG_W-1:0] unmatched_added;
    logic                 from_backlog;
    lock_rsp_t            arrival_rsp;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        arrival[b] = bank_rsp_valid[b] && bank_rsp_owner[b] == EID_W'(e);
      end
    end

    assign from_backlog = matched_backlog != '0 || unmatched_backlog != '0;
    assign passed = from_backlog ? '0 : (arrival & -arrival);
    assign deferred = arrival & ~passed;

    always_comb begin
      arrival_rsp = '0;
      matched_added = '0;
      unmatched_added = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        arrival_rsp |= passed[b] ? bank_rsp[b] : '0;
        matched_added += BACKLOG_W'(deferred[b] && bank_rsp[b].granted);
        unmatched_added += BACKLOG_W'(deferred[b] && !bank_rsp[b].granted);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eng_rsp_valid[e] <= 1'b0;
        matched_backlog <= '0;
        unmatched_backlog <= '0;
      end else begin
        eng_rsp_valid[e] <= from_backlog || arrival != '0;
        matched_backlog <= matched_backlog + matched_added - BACKLOG_W'(matched_backlog != '0);
        unmatched_backlog <= unmatched_backlog + unmatched_added
                             - BACKLOG_W'(matched_backlog == '0 && unmatched_backlog != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (from_backlog) begin
        eng_rsp[e].op <= LOCK_RELEASE;
        eng_rsp[e].granted <= matched_backlog != '0;
      end else begin
        eng_rsp[e] <= arrival_rsp;
      end
    end
  end

endmodule
