// Transaction context and header macros with the engines' read port.
module ctx_store
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // INGRESS WRITES
  input  logic                                    wr_valid,
  input  logic [CTX_W+1:0]                        wr_entry,
  input  target_t                                 wr_even,
  input  target_t                                 wr_odd,
  input  logic                                    hdr_wr_valid,
  input  logic [CTX_W-1:0]                        hdr_wr_ctx,
  input  header_t                                 hdr_wr_header,

  // ENGINE READS
  input  logic [NUM_ENGINES-1:0]                  rd_valid,
  output logic [NUM_ENGINES-1:0]                  rd_ready,
  input  logic [NUM_ENGINES-1:0][CTX_W+1:0]       rd_entry,
  output logic [NUM_ENGINES-1:0]                  rd_data_valid,
  output target_t                                 rd_even,
  output target_t                                 rd_odd,

  // HEADER READ
  input  logic                                    hdr_rd_valid,
  input  logic [CTX_W-1:0]                        hdr_rd_ctx,
  output header_t                                 hdr_rd_header,

  // BIST
  input  bist_cmd_t                               bist_cmd,
  output logic [6:0]                              bist_fail
);

  localparam int ENTRY_W = CTX_W + 2;
  localparam int HEADER_W = TXN_ID_W + COUNT_W;

  // READ ARBITER
  logic [NUM_ENGINES-1:0] priority_mask;
  logic [NUM_ENGINES-1:0] masked;
  logic [NUM_ENGINES-1:0] grant;
  logic                   advance;
  logic [ENTRY_W-1:0]     grant_entry;

  logic                   read_valid;
  logic [ENTRY_W-1:0]     read_entry;
  logic [NUM_ENGINES-1:0] read_engine;
  logic                   read_issue;

  // Ingress writes take the macros, so a waiting read holds its slot
  assign read_issue = read_valid && !wr_valid;
  assign advance = !read_valid || !wr_valid;

  assign masked = rd_valid & priority_mask;
  assign grant = advance ? ((masked != '0) ? (masked & -masked) : (rd_valid & -rd_valid)) : '0;
  assign rd_ready = grant;

  always_comb begin
    grant_entry = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_entry |= grant[e] ? rd_entry[e] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      read_valid <= 1'b0;
    end else begin
      if (grant != '0) begin
        priority_mask <= ~((grant << 1) - NUM_ENGINES'(1));
      end
      if (advance) begin
        read_valid <= grant != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_entry <= grant_entry;
      read_engine <= grant;
    end
  end

  // DATA RETURN
  logic [NUM_ENGINES-1:0] issued_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_engine <= '0;
      rd_data_valid <= '0;
    end else begin
      issued_engine <= read_issue ? read_engine : '0;
      rd_data_valid <= issued_engine;
    end
  end

  // CONTEXT MACROS
  logic               macro_ce;
  logic [ENTRY_W-1:0] macro_addr;
  logic [5:0][WORD_W-1:0] macro_wdata;
  logic [5:0][WORD_W-1:0] macro_rdata;

  assign macro_ce = wr_valid || read_valid;
  assign macro_addr = wr_valid ? wr_entry : read_entry;
  assign macro_wdata = {wr_odd.new_value, wr_even.new_value,
                        wr_odd.expected, wr_even.expected,
                        wr_odd.addr, wr_even.addr};

  // Macro m is number 8 + m: address, expected, new, each even then odd
  for (genvar m = 0; m < 6; m++) begin : g_context
    sram_1p #(
      .DEPTH    (256),
      .WIDTH    (WORD_W),
      .MACRO_ID (8 + m)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (macro_ce),
      .we        (wr_valid),
      .addr      (macro_addr),
      .wdata     (macro_wdata[m]),
      .rdata     (macro_rdata[m]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[m])
    );
  end

  always_ff @(posedge clk) begin
    rd_even <= {macro_rdata[4], macro_rdata[2], macro_rdata[0]};
    rd_odd <= {macro_rdata[5], macro_rdata[3], macro_rdata[1]};
  end

  // HEADER MACRO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] header_rdata;                 // header in the low bits
  /* verilator lint_on UNUSEDSIGNAL */

  sram_2p #(
    .DEPTH    (64),
    .WIDTH    (WORD_W),
    .MACRO_ID (14)
  ) u_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .we        (hdr_wr_valid),
    .waddr     (hdr_wr_ctx),
    .wdata     (WORD_W'(hdr_wr_header)),
    .re        (hdr_rd_valid),
    .raddr     (hdr_rd_ctx),
    .rdata     (header_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[6])
  );

  always_ff @(posedge clk) begin
    hdr_rd_header <= header_rdata[HEADER_W-1:0];
  end

endmodule
