// Single-port SRAM wrapper with its BIST multiplexer and comparator.
module sram_1p #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int MACRO_ID = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  input  marlin_pkg::bist_cmd_t    bist_cmd,
  output logic                     bist_fail
);

  localparam int ADDR_W = $clog2(DEPTH);

  marlin_pkg::bist_cmd_t cmd_q;
  logic                  bist_access;
  logic                  compare_q;
  logic                  expected_q;
  logic                  macro_ce;
  logic                  macro_we;
  logic [ADDR_W-1:0]     macro_addr;
  logic [WIDTH-1:0]      macro_wdata;
  logic [WIDTH-1:0]      macro_rdata;

  // BIST COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= bist_cmd;
    end
  end

  assign bist_access = cmd_q.active && cmd_q.select == marlin_pkg::MACRO_W'(MACRO_ID) && cmd_q.enable;

  // BIST MULTIPLEXER
  assign macro_ce = cmd_q.active ? bist_access : ce;
  assign macro_we = cmd_q.active ? cmd_q.write : we;
  assign macro_addr = cmd_q.active ? cmd_q.addr[ADDR_W-1:0] : addr;
  assign macro_wdata = cmd_q.active ? {WIDTH{cmd_q.data}} : wdata;

  // MACRO
  generate
    if (WIDTH == 34) begin : g_256x34
      fakeram7_256x34 u_macro (
        .clk    (clk),
        .ce_in  (macro_ce),
        .we_in  (macro_we),
        .addr_in(macro_addr),
        .wd_in  (macro_wdata),
        .rd_out (macro_rdata)
      );
    end else if (WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (macro_ce),
        .we_in  (macro_we),
        .addr_in(macro_addr),
        .wd_in  (macro_wdata),
        .rd_out (macro_rdata)
      );
    end
  endgenerate

  assign rdata = macro_rdata;

  // COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expected_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_q <= bist_access && !cmd_q.write;
      expected_q <= cmd_q.data;
      bist_fail <= compare_q && macro_rdata != {WIDTH{expected_q}};
    end
  end

endmodule
