// Two-port register file wrapper with its BIST multiplexer and comparator.
module sram_2p #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64,
  parameter int MACRO_ID = 14
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata,
  input  marlin_pkg::bist_cmd_t    bist_cmd,
  output logic                     bist_fail
);

  localparam int ADDR_W = $clog2(DEPTH);

  marlin_pkg::bist_cmd_t cmd_q;
  logic                  bist_access;
  logic                  compare_q;
  logic                  expected_q;
  logic                  macro_wen;
  logic                  macro_ren;
  logic [ADDR_W-1:0]     macro_waddr;
  logic [ADDR_W-1:0]     macro_raddr;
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
  assign macro_wen = cmd_q.active ? bist_access && cmd_q.write : we;
  assign macro_ren = cmd_q.active ? bist_access && !cmd_q.write : re;
  assign macro_waddr = cmd_q.active ? cmd_q.addr[ADDR_W-1:0] : waddr;
  assign macro_raddr = cmd_q.active ? cmd_q.addr[ADDR_W-1:0] : raddr;
  assign macro_wdata = cmd_q.active ? {WIDTH{cmd_q.data}} : wdata;

  // MACRO
  generate
    if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .wclk     (clk),
        .rclk     (clk),
        .wen_in   (macro_wen),
        .ren_in   (macro_ren),
        .waddr_in (macro_waddr),
        .raddr_in (macro_raddr),
        .wmask_in ({WIDTH{1'b1}}),
        .wdata_in (macro_wdata),
        .rdata_out(macro_rdata)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .wclk     (clk),
        .rclk     (clk),
        .wen_in   (macro_wen),
        .ren_in   (macro_ren),
        .waddr_in (macro_waddr),
        .raddr_in (macro_raddr),
        .wmask_in ({WIDTH{1'b1}}),
        .wdata_in (macro_wdata),
        .rdata_out(macro_rdata)
      );
    end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .wclk     (clk),
        .rclk     (clk),
        .wen_in   (macro_wen),
        .ren_in   (macro_ren),
        .waddr_in (macro_waddr),
        .raddr_in (macro_raddr),
        .wmask_in ({WIDTH{1'b1}}),
        .wdata_in (macro_wdata),
        .rdata_out(macro_rdata)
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
