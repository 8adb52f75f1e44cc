// Hands the oldest ready context to the lowest idle and enabled engine.
module dispatcher
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // READY QUEUE
  input  logic                   ready_valid,
  output logic                   ready_take,
  input  logic [CTX_W-1:0]       ready_ctx,
  input  logic                   ready_malformed,

  // HEADER READ
  output logic                   hdr_rd_valid,
  output logic [CTX_W-1:0]       hdr_rd_ctx,
  input  header_t                hdr_rd_header,

  // ENGINES
  input  logic [NUM_ENGINES-1:0] engine_idle,
  input  logic [NUM_ENGINES-1:0] engine_en,
  output logic [NUM_ENGINES-1:0] start_valid,
  output logic [CTX_W-1:0]       start_ctx,
  output header_t                start_header,

  // MALFORMED COMPLETION
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output cpl_t                   cpl,
  output logic [CTX_W-1:0]       cpl_ctx
);

  logic [NUM_ENGINES-1:0] available;
  logic [NUM_ENGINES-1:0] chosen;
  logic [NUM_ENGINES-1:0] engine_q;
  logic [NUM_ENGINES-1:0] pending;
  logic                   malformed_q;
  logic                   header_wait;
  logic                   busy;
  logic [CTX_W-1:0]       ctx_q;

  // An engine stays pending from its choice until its idle output falls
  assign available = engine_idle & engine_en & ~pending;
  assign chosen = available & -available;
  assign busy = hdr_rd_valid || header_wait || cpl_valid;
  assign ready_take = ready_valid && !busy && (ready_malformed || available != '0);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_rd_valid <= 1'b0;
      header_wait <= 1'b0;
      start_valid <= '0;
      cpl_valid <= 1'b0;
      pending <= '0;
    end else begin
      hdr_rd_valid <= ready_take;
      header_wait <= hdr_rd_valid;
      start_valid <= (header_wait && !malformed_q) ? engine_q : '0;
      if (header_wait && malformed_q) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      pending <= (pending & engine_idle) | ((ready_take && !ready_malformed) ? chosen : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_take) begin
      ctx_q <= ready_ctx;
      malformed_q <= ready_malformed;
      engine_q <= chosen;
    end
  end

  assign hdr_rd_ctx = ctx_q;
  assign start_ctx = ctx_q;
  assign start_header = hdr_rd_header;

  // The header register holds still while the completion waits
  assign cpl.spare = '0;
  assign cpl.index = '0;
  assign cpl.status = ST_MALFORMED;
  assign cpl.count = hdr_rd_header.count;
  assign cpl.txn_id = hdr_rd_header.txn_id;
  assign cpl_ctx = ctx_q;

endmodule
