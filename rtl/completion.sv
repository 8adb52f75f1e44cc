// Completion queue in front of the response stream.
module completion
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // REQUESTERS: the engines, then the dispatcher at index NUM_ENGINES
  input  logic [NUM_ENGINES:0]               cpl_valid,
  output logic [NUM_ENGINES:0]               cpl_ready,
  input  cpl_t [NUM_ENGINES:0]               cpl,
  input  logic [NUM_ENGINES:0][CTX_W-1:0]    cpl_ctx,

  // CONTEXT RETURN AND EVENTS
  output logic                               free_valid,
  output logic [CTX_W-1:0]                   free_ctx,
  output logic                               event_valid,
  output status_e                            event_status,
  output logic                               completion_empty,

  // RESPONSE STREAM
  output logic                               rsp_tvalid,
  input  logic                               rsp_tready,
  output logic [63:0]                        rsp_tdata,

  // BIST
  input  bist_cmd_t                          bist_cmd,
  output logic                               bist_fail
);

  localparam int SOURCES = NUM_ENGINES + 1;
  localparam int DEPTH = 32;
  localparam int PTR_W = 5;

  // ARBITER
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] grant;
  logic [PTR_W:0]     reserved;                 // granted and not yet read
  logic               room;
  cpl_t               grant_cpl;
  logic [CTX_W-1:0]   grant_ctx;

  assign room = reserved != (PTR_W + 1)'(DEPTH);
  assign masked = cpl_valid & priority_mask;
  assign grant = !room ? '0
               : (masked != '0) ? (masked & -masked) : (cpl_valid & -cpl_valid);
  assign cpl_ready = grant;

  always_comb begin
    grant_cpl = '0;
    grant_ctx = '0;
    for (int s = 0; s < SOURCES; s++) begin
      grant_cpl |= grant[s] ? cpl[s] : '0;
      grant_ctx |= grant[s] ? cpl_ctx[s] : '0;
    end
  end

  // QUEUE WRITE
  logic             write_valid;
  cpl_t             write_data;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   stored;                     // written and not yet read
  logic             read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      write_valid <= 1'b0;
      free_valid <= 1'b0;
      event_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      reserved <= '0;
      stored <= '0;
    end else begin
      if (grant != '0) begin
        priority_mask <= ~((grant << 1) - SOURCES'(1));
      end
      write_valid <= grant != '0;
      free_valid <= grant != '0;
      event_valid <= grant != '0;
      if (write_valid) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (read_issue) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      reserved <= reserved + (PTR_W + 1)'(grant != '0) - (PTR_W + 1)'(read_issue);
      stored <= stored + (PTR_W + 1)'(write_valid) - (PTR_W + 1)'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    write_data <= grant_cpl;
    write_data.spare <= '0;
    free_ctx <= grant_ctx;
    event_status <= grant_cpl.status;
  end

  // MACRO
  cpl_t macro_rdata;

  sram_2p #(
    .DEPTH    (DEPTH),
    .WIDTH    (CPL_W),
    .MACRO_ID (16)
  ) u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .we        (write_valid),
    .waddr     (write_ptr),
    .wdata     (write_data),
    .re        (read_issue),
    .raddr     (read_ptr),
    .rdata     (macro_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // READ PIPELINE
  logic read_wait;
  logic capture_valid;
  cpl_t capture;
  logic skid_valid;
  cpl_t skid;
  cpl_t out;
  logic out_free;

  // Reads are issued only while the output and skid registers have room for
  // them, so the skid never holds an entry when the output register frees
  assign read_issue = stored != '0
                    && 3'(rsp_tvalid) + 3'(skid_valid) + 3'(read_wait) + 3'(capture_valid) < 3'd2;

  always_ff @(posedge clk) begin
    capture <= macro_rdata;
  end

  assign out_free = !rsp_tvalid || rsp_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      capture_valid <= 1'b0;
      rsp_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      read_wait <= read_issue;
      capture_valid <= read_wait;
      if (out_free) begin
        rsp_tvalid <= skid_valid || capture_valid;
        skid_valid <= 1'b0;
      end else if (capture_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out <= skid_valid ? skid : capture;
    end
    if (!skid_valid) begin
      skid <= capture;
    end
  end

  assign rsp_tdata = 64'(out);

  assign completion_empty = reserved == '0 && !read_wait && !capture_valid
                         && !rsp_tvalid && !skid_valid;

endmodule
