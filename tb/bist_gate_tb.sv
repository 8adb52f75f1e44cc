`timescale 1ns/1ps
module bist_gate_tb;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_SEL = 4'h2;
  localparam logic [3:0] IR_BIST_RUN = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam logic [31:0] IDCODE = 32'h0ca5_0001;

  // LIMITS
  localparam int MACROS = 17;
  localparam int READY_CYCLES = 2000;                 // rst_n release to req_tready
  localparam int STATUS_POLLS = 100;                  // BIST_STATUS reads of 21 TCK cycles each
  localparam real TCK_NS = 20.0;
  localparam real PCLK_NS = 5.0;

  // CLOCKS AND RESETS
  real  clk_ns = 0.909;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // DUT PORTS
  logic         req_tready;
  logic         rsp_tvalid;
  logic [63:0]  rsp_tdata;
  logic         mem_awvalid;
  logic [3:0]   mem_awid;
  logic [63:0]  mem_awaddr;
  logic         mem_wvalid;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_bready;
  logic         mem_arvalid;
  logic [3:0]   mem_arid;
  logic [63:0]  mem_araddr;
  logic         mem_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic [31:0]  scan_out;

  // BENCH STATE
  string  macro_name [MACROS] = '{
    "lock bank 0", "lock bank 1", "lock bank 2", "lock bank 3",
    "lock bank 4", "lock bank 5", "lock bank 6", "lock bank 7",
    "address even", "address odd", "expected even", "expected odd",
    "new even", "new odd", "header store", "snapshot store",
    "completion queue"
  };
  int     fault_macro = -1;
  int     fault_address = 0;
  int     fault_bit = 0;
  int     fault_value = 0;
  int     limit_us = 200;
  bit     port_watch = 1'b0;
  longint port_active = 0;
  int     failures = 0;

  marlin_cas dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_tvalid  (1'b0),
    .req_tready  (req_tready),
    .req_tdata   (512'b0),
    .req_tlast   (1'b0),
    .rsp_tvalid  (rsp_tvalid),
    .rsp_tready  (1'b1),
    .rsp_tdata   (rsp_tdata),
    .mem_awvalid (mem_awvalid),
    .mem_awready (1'b1),
    .mem_awid    (mem_awid),
    .mem_awaddr  (mem_awaddr),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (1'b1),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_bvalid  (1'b0),
    .mem_bready  (mem_bready),
    .mem_bid     (4'b0),
    .mem_bresp   (2'b0),
    .mem_arvalid (mem_arvalid),
    .mem_arready (1'b1),
    .mem_arid    (mem_arid),
    .mem_araddr  (mem_araddr),
    .mem_rvalid  (1'b0),
    .mem_rready  (mem_rready),
    .mem_rid     (4'b0),
    .mem_rdata   (256'b0),
    .mem_rresp   (2'b0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'b0),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATION
  // The three clocks are asynchronous, so each starts at its own fixed offset.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.909;
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #7.91;
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  // PLANTED FAULT
  // A stuck cell: the bit is set to its stuck value at every falling clk
  // edge, so a write of the other value is lost before the next read.
  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      if (fault_macro < 0 || fault_macro >= MACROS) begin
        $display("check failed: no macro %0d to plant a fault in", fault_macro);
        $fatal(1);
      end
      $display("fault: macro %0d (%s), address %0d, bit %0d stuck at %0d", fault_macro,
               macro_name[fault_macro], fault_address, fault_bit, fault_value);
    end
  end

  always @(negedge clk) begin
    case (fault_macro)
      0:  dut.\g_bank[0].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      1:  dut.\g_bank[1].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      2:  dut.\g_bank[2].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      3:  dut.\g_bank[3].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      4:  dut.\g_bank[4].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      5:  dut.\g_bank[5].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      6:  dut.\g_bank[6].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      7:  dut.\g_bank[7].u_bank.u_sram.g_256x34.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      8:  dut.\u_ctx_store.g_context[0].u_sram.g_256x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      9:  dut.\u_ctx_store.g_context[1].u_sram.g_256x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      10: dut.\u_ctx_store.g_context[2].u_sram.g_256x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      11: dut.\u_ctx_store.g_context[3].u_sram.g_256x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      12: dut.\u_ctx_store.g_context[4].u_sram.g_256x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      13: dut.\u_ctx_store.g_context[5].u_sram.g_256x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      14: dut.\u_ctx_store.u_header.g_64x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      15: dut.\u_snapshot.u_sram.g_128x64.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      16: dut.\u_completion.u_sram.g_32x46.u_macro .mem[fault_address][fault_bit] = 1'(fault_value);
      default: ;
    endcase
  end

  // MEMORY PORT WATCH
  // No request is sent, so the memory port must stay idle through every run.
  always @(posedge clk) begin
    if (port_watch && (mem_arvalid !== 1'b0 || mem_awvalid !== 1'b0 || mem_wvalid !== 1'b0))
      port_active++;
  end

  // TIME LIMIT
  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("check failed: no result after %0d us of simulated time", limit_us);
    $display("BIST FAIL");
    $fatal(1);
  end

  // TAP ACCESS
  // Inputs change on the falling edge of tck and tap_tdo is taken at the rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input logic tms);
    logic ignored;
    tap_step(tms, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Capture, Shift and Update back to Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input logic [31:0] data_in, input int bits,
                           output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      tap_step(bit_index == bits - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 32'(code), 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("check failed: instruction register captured %b, not 0001", captured[3:0]);
      failures++;
    end
  endtask

  task automatic tap_data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    tap_shift(1'b0, data_in, bits, data_out);
  endtask

  // RESET
  task automatic reset_all();
    int cycles;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tap_tms = 1'b1;
    #(4.0 * TCK_NS);
    trst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (req_tready !== 1'b1 && cycles < READY_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (req_tready !== 1'b1) begin
      $display("check failed: req_tready is %b %0d cycles after rst_n", req_tready, cycles);
      $display("BIST FAIL");
      $fatal(1);
    end
    $display("ready %0d cycles after rst_n", cycles);
    port_watch = 1'b1;
    tap_move(1'b0);
  endtask

  // BIST ON ONE MACRO
  task automatic run_macro(input int macro, input int previous);
    logic [31:0] captured;
    logic [15:0] status;
    int          polls;
    bit          good;
    realtime     started;

    tap_instruction(IR_BIST_SEL);
    tap_data(32'(macro), 5, captured);
    if (captured[4:0] !== 5'(previous)) begin
      $display("check failed: BIST_SEL captured %0d, selected %0d", captured[4:0], previous);
      failures++;
    end
    tap_instruction(IR_BIST_RUN);
    started = $realtime;
    tap_data(32'h1, 1, captured);
    tap_instruction(IR_BIST_STATUS);

    polls = 0;
    do begin
      tap_data(32'h0, 16, captured);
      status = captured[15:0];
      polls++;
    end while (!(status[2] === 1'b1 && status[1:0] === 2'b00) && polls < STATUS_POLLS);

    good = status[2] === 1'b1 && status[1:0] === 2'b00 && status[3] === 1'b0 && status[15:4] === 12'b0;
    if (!good)
      failures++;
    $display("macro %2d  done %b  fail %b  address %3d  %5.2f us  %s  (%s)", macro, status[2], status[3],
             status[11:4], ($realtime - started) / 1000.0, good ? "pass" : "FAIL", macro_name[macro]);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    reset_all();

    tap_data(32'h0, 32, data);
    if (data !== IDCODE) begin
      $display("check failed: IDCODE reads %h after trst_n", data);
      failures++;
    end

    for (int macro = 0; macro < MACROS; macro++)
      run_macro(macro, macro == 0 ? 0 : macro - 1);

    if (port_active != 0) begin
      $display("check failed: memory port active in %0d cycles", port_active);
      failures++;
    end

    if (failures == 0) begin
      $display("BIST PASS");
      $finish;
    end else begin
      $display("BIST FAIL");
      $fatal(1);
    end
  end

endmodule
