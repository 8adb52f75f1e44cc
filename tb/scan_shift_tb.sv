module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;
  localparam realtime QUARTER_PERIOD = 2.5ns;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  logic [31:0] pattern [MAX_CYCLES];
  string       pattern_file;
  int          cycles;
  int          snapshots;

  marlin_cas dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(1'b0),
    .tap_tdo(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_tvalid(1'b0),
    .req_tready(),
    .req_tdata('0),
    .req_tlast(1'b0),
    .rsp_tvalid(),
    .rsp_tready(1'b0),
    .rsp_tdata(),
    .mem_awvalid(),
    .mem_awready(1'b0),
    .mem_awid(),
    .mem_awaddr(),
    .mem_wvalid(),
    .mem_wready(1'b0),
    .mem_wdata(),
    .mem_wstrb(),
    .mem_bvalid(1'b0),
    .mem_bready(),
    .mem_bid('0),
    .mem_bresp('0),
    .mem_arvalid(),
    .mem_arready(1'b0),
    .mem_arid(),
    .mem_araddr(),
    .mem_rvalid(1'b0),
    .mem_rready(),
    .mem_rid('0),
    .mem_rdata('0),
    .mem_rresp('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  `include "scan_shift_states.svh"

  // clk and pclk share one tester waveform
  task automatic shift_edge();
    #(QUARTER_PERIOD);
    clk = 1'b1;
    pclk = 1'b1;
    #(2 * QUARTER_PERIOD);
    clk = 1'b0;
    pclk = 1'b0;
    #(QUARTER_PERIOD);
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("snapshots=%d", snapshots)) begin
      $fatal(1, "needs +pattern, +cycles and +snapshots");
    end
    if (cycles > MAX_CYCLES || snapshots > cycles) begin
      $fatal(1, "%0d cycles and %0d snapshots do not fit", cycles, snapshots);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // RESETS IN TEST MODE
    // The synchronizers pass the resets straight through in scan mode. The
    // TAP stays in Test-Logic-Reset with tck stopped and tap_tms high.
    repeat (8) shift_edge();
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (2) shift_edge();

    // SHIFT
    // scan_out is strobed before each rising edge and the states are read
    // with the clocks low, after the lockup latches have opened.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(QUARTER_PERIOD / 2);
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      #(QUARTER_PERIOD / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(2 * QUARTER_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;
      #(QUARTER_PERIOD / 2);
      if (cycle >= cycles - snapshots) begin
        print_states(cycle);
      end
      #(QUARTER_PERIOD / 2);
    end

    $display("SHIFT END");
    $finish;
  end

endmodule
