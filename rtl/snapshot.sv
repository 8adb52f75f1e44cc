// Store of the old values read by the engines, for restores after a write error.
module snapshot
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // READ BEATS FROM THE MEMORY PORT
  input  logic                              wr_valid,
  input  logic [EID_W-1:0]                  wr_engine,
  input  logic [TGT_W-1:0]                  wr_target,
  input  logic [WORD_W-1:0]                 wr_data,

  // RESTORE READS
  input  logic [NUM_ENGINES-1:0]            rd_valid,
  output logic [NUM_ENGINES-1:0]            rd_ready,
  input  logic [NUM_ENGINES-1:0][TGT_W-1:0] rd_target,
  output logic [NUM_ENGINES-1:0]            rd_data_valid,
  output logic [WORD_W-1:0]                 rd_data,

  // BIST
  input  bist_cmd_t                         bist_cmd,
  output logic                              bist_fail
);

  localparam int ADDR_BITS = EID_W + TGT_W;

  // READ ARBITER
  logic [NUM_ENGINES-1:0] priority_mask;
  logic [NUM_ENGINES-1:0] masked;
  logic [NUM_ENGINES-1:0] grant;
  logic [EID_W-1:0]       grant_engine;
  logic [TGT_W-1:0]       grant_target;

  assign masked = rd_valid & priority_mask;
  assign grant = (masked != '0) ? (masked & -masked) : (rd_valid & -rd_valid);
  assign rd_ready = grant;

  always_comb begin
    grant_engine = '0;
    grant_target = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_engine |= grant[e] ? EID_W'(e) : '0;
      grant_target |= grant[e] ? rd_target[e] : '0;
    end
  end

  // READ PIPELINE
  logic                   read_valid;
  logic [ADDR_BITS-1:0]   read_addr;
  logic [NUM_ENGINES-1:0] read_engine;
  logic [NUM_ENGINES-1:0] return_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      read_valid <= 1'b0;
      read_engine <= '0;
      return_engine <= '0;
      rd_data_valid <= '0;
    end else begin
      if (grant != '0) begin
        priority_mask <= ~((grant << 1) - NUM_ENGINES'(1));
      end
      read_valid <= grant != '0;
      read_engine <= grant;
      return_engine <= read_engine;
      rd_data_valid <= return_engine;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= {grant_engine, grant_target};
  end

  // MACRO
  logic [WORD_W-1:0] macro_rdata;

  sram_2p #(
    .DEPTH    (128),
    .WIDTH    (WORD_W),
    .MACRO_ID (15)
  ) u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .we        (wr_valid),
    .waddr     ({wr_engine, wr_target}),
    .wdata     (wr_data),
    .re        (read_valid),
    .raddr     (read_addr),
    .rdata     (macro_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
