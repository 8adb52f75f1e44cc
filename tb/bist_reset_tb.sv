`timescale 1ns/1ps
module bist_reset_tb;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_BIST_SEL = 4'h2;
  localparam logic [3:0] IR_BIST_RUN = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;

  // LIMITS
  localparam int LOCK_CLEAR_CYCLES = 261;             // rst_n release to req_tready, edges that sample it low
  localparam int RUN_EXTRA_CYCLES = 277;              // req_tready low for 10 x depth + this on a start
  localparam int RESET_CYCLES = 8;                    // minimum rst_n length
  localparam int LONG_RESET_CYCLES = 250;
  localparam int QUIET_CYCLES = 1000;
  localparam int READY_LIMIT = 4000;
  localparam int STATUS_POLLS = 20;
  localparam int LAST_OFFSET = 40;
  localparam real CLK_NS = 0.909;
  localparam real CLK_HIGH_NS = 0.454;
  localparam real TCK_NS = 20.0;
  localparam real PCLK_NS = 5.0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic tck_enable = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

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
  realtime clk_rise_time = 0.0;
  bit      watch = 1'b0;
  int      watch_low = 0;
  int      trials = 0;
  int      failures = 0;
  int      runs_after_abandon = 0;
  int      limit_us = 3000;
  real     phases [4] = '{0.100, 0.330, 0.560, 0.790};    // tck start after a rising clk edge, ns
  real     release_offsets [4] = '{1.0, 6.5, 12.0, 17.5};  // rst_n release after a rising tck edge, ns
  int      window_edges [6] = '{1, 2, 3, 4, 5, 8};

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
  // The high and low phases are whole picoseconds, so the period is exactly 909 ps.
  initial begin
    forever begin
      #(CLK_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  initial begin
    #1.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // tck runs in whole cycles while tck_enable is set, and starts with a
  // rising edge at the instant that it is set.
  always begin
    wait (tck_enable);
    tck = 1'b1;
    #(TCK_NS / 2.0);
    tck = 1'b0;
    #(TCK_NS / 2.0);
  end

  // READY WATCH
  always @(negedge clk) begin
    if (watch && req_tready !== 1'b1)
      watch_low++;
  end

  // TIME LIMIT
  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("check failed: bench still running after %0d us of simulated time", limit_us);
    $display("BENCH FAIL");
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

  // From Run-Test/Idle through Capture and Shift to Update. The caller then
  // leaves Update with tap_move(0).
  task automatic tap_scan(input bit instruction, input logic [31:0] data_in, input int bits,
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
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 32'(code), 4, captured);
    tap_move(1'b0);
    if (captured[3:0] !== 4'b0001) begin
      $display("check failed: instruction register captured %b, not 0001", captured[3:0]);
      failures++;
    end
  endtask

  task automatic tap_data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    tap_scan(1'b0, data_in, bits, data_out);
    tap_move(1'b0);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_data(32'h0, 16, captured);
    status = captured[15:0];
  endtask

  // MACROS
  function automatic int macro_depth(input int macro);
    case (macro)
      14:      return 64;
      15:      return 128;
      16:      return 32;
      default: return 256;
    endcase
  endfunction

  // READY COUNT
  // Called at a falling clk edge. Counts the rising edges that sample
  // req_tready low, up to the first that samples it high.
  task automatic count_ready_low(output int low);
    low = 0;
    while (req_tready !== 1'b1 && low < READY_LIMIT) begin
      low++;
      @(negedge clk);
    end
  endtask

  // RESETS
  // All domains are reset, and tck starts phase_ns after a rising clk edge.
  task automatic fresh_reset(input real phase_ns);
    int low;
    tck_enable = 1'b0;
    watch = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    #(1.5 * TCK_NS);

    @(posedge clk);
    #(phase_ns);
    tck_enable = 1'b1;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    presetn = 1'b1;

    @(negedge clk);
    rst_n = 1'b1;
    count_ready_low(low);
    if (low != LOCK_CLEAR_CYCLES) begin
      $display("check failed: req_tready sampled low %0d times after the trial's own reset, not %0d",
               low, LOCK_CLEAR_CYCLES);
      failures++;
    end
    tap_move(1'b0);
  endtask

  // Asserted at once, released at the first falling clk edge once it has
  // been low for the given number of cycles.
  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    #(real'(cycles) * CLK_NS);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // START UP TO UPDATE-DR
  task automatic start_to_update(input int macro);
    logic [31:0] captured;
    tap_instruction(IR_BIST_SEL);
    tap_data(32'(macro), 5, captured);
    tap_instruction(IR_BIST_RUN);
    tap_scan(1'b0, 32'h1, 1, captured);
  endtask

  // ABANDONED START CHECK
  // Called at the falling clk edge of the rst_n release.
  task automatic check_abandoned(input string label);
    int          low;
    logic [15:0] status;
    bit          good;
    string       verdict;

    count_ready_low(low);
    watch_low = 0;
    watch = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    read_status(status);
    watch = 1'b0;

    good = low == LOCK_CLEAR_CYCLES && watch_low == 0 && status === 16'h0000;
    verdict = "pass";
    trials++;
    if (status[2:0] !== 3'b000 || watch_low != 0) begin
      runs_after_abandon++;
      verdict = "FAIL (BIST ran after the abandoned start)";
    end else if (!good) begin
      verdict = "FAIL";
    end
    if (!good)
      failures++;
    $display("%s  ready after %4d (%0d)  low after rise %4d  status 0x%4h  %s", label, low, LOCK_CLEAR_CYCLES,
             watch_low, status, verdict);
  endtask

  // CASE A: RST_N AT EACH CYCLE AFTER UPDATE-DR
  task automatic case_update(input int macro, input real phase_ns, input int offset);
    real   fall_phase;
    string label;

    fresh_reset(phase_ns);
    start_to_update(macro);
    fork
      tap_move(1'b0);
    join_none
    @(negedge tck);
    fall_phase = $realtime - clk_rise_time;
    #(real'(offset) * CLK_NS);
    pulse_rst_n(RESET_CYCLES);
    label = $sformatf("a  macro %2d  tck fall %.3f ns after clk  rst_n at %2d cycles", macro, fall_phase, offset);
    check_abandoned(label);
  endtask

  // CASE B: WHOLE START UNDER A LONG RST_N
  // With all_under_reset set, BIST_SEL and the instruction are also loaded
  // under reset, which then lasts as long as the TAP needs.
  task automatic case_long_reset(input int macro, input real phase_ns, input bit all_under_reset);
    logic [31:0] captured;
    realtime     asserted;
    int          cycles;
    string       label;

    fresh_reset(phase_ns);
    if (!all_under_reset) begin
      tap_instruction(IR_BIST_SEL);
      tap_data(32'(macro), 5, captured);
      tap_instruction(IR_BIST_RUN);
    end

    @(negedge clk);
    rst_n = 1'b0;
    asserted = $realtime;
    #(50.0 * CLK_NS);
    if (all_under_reset) begin
      tap_instruction(IR_BIST_SEL);
      tap_data(32'(macro), 5, captured);
      tap_instruction(IR_BIST_RUN);
    end
    tap_data(32'h1, 1, captured);
    #(50.0 * CLK_NS);
    if ($realtime < asserted + real'(LONG_RESET_CYCLES) * CLK_NS)
      #(asserted + real'(LONG_RESET_CYCLES) * CLK_NS - $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    cycles = int'(($realtime - asserted) / CLK_NS);
    if (all_under_reset)
      label = $sformatf("b  macro %2d  tck start %.3f ns  whole start under a %4d-cycle rst_n", macro, phase_ns, cycles);
    else
      label = $sformatf("b  macro %2d  tck start %.3f ns  BIST_RUN under a %4d-cycle rst_n", macro, phase_ns, cycles);
    check_abandoned(label);
  endtask

  // CASE C: START HELD WHILE TCK IS STOPPED
  // tck stops after the falling edge in Update-DR (stop_edges 0), or after
  // one or two more rising edges, and restarts restart_cycles after the
  // release.
  task automatic case_stopped_tck(input int macro, input real phase_ns, input int stop_edges,
                                  input int restart_cycles);
    string label;
    string stop;

    fresh_reset(phase_ns);
    start_to_update(macro);
    fork
      tap_move(1'b0);
    join_none
    @(negedge tck);
    repeat (stop_edges) @(posedge tck);
    tck_enable = 1'b0;
    #(1.5 * TCK_NS);
    pulse_rst_n(RESET_CYCLES);
    fork
      begin
        #(real'(restart_cycles) * CLK_NS);
        tck_enable = 1'b1;
      end
    join_none
    if (stop_edges == 0)
      stop = "the Update-DR fall";
    else if (stop_edges == 1)
      stop = "1 more rising edge";
    else
      stop = $sformatf("%0d more rising edges", stop_edges);
    label = $sformatf("c  macro %2d  tck start %.3f ns  stopped after %s, restarted %0d cycles after the release", macro,
                      phase_ns, stop, restart_cycles);
    check_abandoned(label);
  endtask

  // CASE D: START ONCE REQ_TREADY HAS RISEN
  task automatic case_after_ready(input int macro, input real phase_ns);
    logic [31:0] captured;
    logic [15:0] status;
    int          low;
    int          run_low;
    int          wait_cycles;
    int          polls;
    int          expected;
    bit          good;

    fresh_reset(phase_ns);
    tap_instruction(IR_BIST_SEL);
    tap_data(32'(macro), 5, captured);
    tap_instruction(IR_BIST_RUN);

    @(negedge clk);
    pulse_rst_n(RESET_CYCLES);
    count_ready_low(low);
    tap_data(32'h1, 1, captured);

    wait_cycles = 0;
    while (req_tready === 1'b1 && wait_cycles < READY_LIMIT) begin
      @(negedge clk);
      wait_cycles++;
    end
    count_ready_low(run_low);

    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(32'h0, 16, captured);
      status = captured[15:0];
      polls++;
    end while (status[2] !== 1'b1 && polls < STATUS_POLLS);

    expected = 10 * macro_depth(macro) + RUN_EXTRA_CYCLES;
    good = low == LOCK_CLEAR_CYCLES && run_low == expected && status === 16'h0004;
    trials++;
    if (!good)
      failures++;
    $display("d  macro %2d  tck start %.3f ns  start after ready %4d (%0d)  run low %4d (%0d)  status 0x%4h  %s",
             macro, phase_ns, low, LOCK_CLEAR_CYCLES, run_low, expected, status, good ? "pass" : "FAIL");
  endtask

  // CASE E: TRST_N AGAINST A START IN THE TAP
  // With more_edges 0, tck stops at the rising edge that leaves Update-DR,
  // so the start is still held in the TAP and trst_n must cancel it. With
  // more_edges 1 or more, tck runs on and the start has left the TAP, so
  // the run must go ahead. trst_n lasts two tck periods with tap_tms high,
  // and tck_under_reset restarts a stopped tck while trst_n is low.
  task automatic case_trst(input int macro, input real phase_ns, input int more_edges, input bit tck_under_reset);
    logic [31:0] captured;
    logic [15:0] status;
    realtime     asserted;
    int          polls;
    int          expected;
    bit          good;
    string       label;
    string       verdict;

    fresh_reset(phase_ns);
    start_to_update(macro);
    fork
      tap_move(1'b0);
    join_none
    @(negedge tck);
    watch_low = 0;
    watch = 1'b1;
    repeat (1 + more_edges) @(posedge tck);
    if (more_edges == 0) begin
      tck_enable = 1'b0;
      #(1.5 * TCK_NS);
    end else begin
      @(negedge tck);
    end

    tap_tms = 1'b1;
    trst_n = 1'b0;
    asserted = $realtime;
    if (tck_under_reset && !tck_enable) begin
      #(0.5 * TCK_NS);
      tck_enable = 1'b1;
    end
    #(asserted + 1.75 * TCK_NS - $realtime);
    if (tck_enable)
      @(negedge tck);
    else
      #(0.25 * TCK_NS);
    trst_n = 1'b1;
    if (!tck_enable) begin
      #(0.5 * TCK_NS);
      tck_enable = 1'b1;
    end

    // The TAP is in Test-Logic-Reset
    tap_move(1'b1);
    tap_move(1'b0);
    repeat (QUIET_CYCLES) @(negedge clk);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(32'h0, 16, captured);
      status = captured[15:0];
      polls++;
    end while (more_edges > 0 && status[2] !== 1'b1 && polls < STATUS_POLLS);
    watch = 1'b0;

    expected = more_edges == 0 ? 0 : 10 * macro_depth(macro) + RUN_EXTRA_CYCLES;
    trials++;
    if (more_edges == 0) begin
      good = watch_low == 0 && status === 16'h0000 && req_tready === 1'b1;
      label = $sformatf("e  macro %2d  tck start %.3f ns  tck stopped at rising edge 1 after Update-DR, %s under trst_n",
                        macro, phase_ns, tck_under_reset ? "running" : "stopped");
      if (good)
        verdict = "pass";
      else if (watch_low != 0 || status[2:0] !== 3'b000)
        verdict = "FAIL (BIST ran after trst_n)";
      else
        verdict = "FAIL";
    end else begin
      good = watch_low == expected && status === 16'h0004 && req_tready === 1'b1;
      label = $sformatf("e  macro %2d  tck start %.3f ns  trst_n %.0f ns after rising edge %0d after Update-DR, tck running",
                        macro, phase_ns, TCK_NS / 2.0, more_edges + 1);
      verdict = good ? "pass" : "FAIL";
    end
    if (!good)
      failures++;
    $display("%s  run low %4d (%0d)  status 0x%4h  %s", label, watch_low, expected, status, verdict);
  endtask

  // CASE F: BIST_RUN AROUND THE RELEASE
  // The scan waits in Pause-DR while rst_n is pulsed, and leaves Update-DR
  // at rising tck edge exit_edge after the release. The release comes
  // release_ns after the last rising edge of tck before it. A start taken
  // while the lock banks clear can run at once, so req_tready then stays
  // low from the release to the end of the run instead of rising at 261.
  task automatic case_window(input int macro, input real phase_ns, input int exit_edge, input real release_ns);
    logic [31:0] captured;
    logic [15:0] status;
    logic        tdo;
    realtime     base;
    realtime     released;
    realtime     left;
    int          low;
    int          counted;
    int          wait_cycles;
    int          run_low;
    int          polls;
    int          expected;
    int          earliest;
    bit          fell;
    bit          ran;
    bit          ignored_good;
    bit          taken_good;
    bit          good;
    string       label;
    string       verdict;

    fresh_reset(phase_ns);
    tap_instruction(IR_BIST_SEL);
    tap_data(32'(macro), 5, captured);
    tap_instruction(IR_BIST_RUN);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, tdo);
    tap_move(1'b0);
    base = $realtime;

    // Pulse and exit
    // Rising edge 0, the last before the release, comes two tck periods after base.
    fork
      begin
        #(base + 2.0 * TCK_NS + release_ns - real'(RESET_CYCLES) * CLK_NS - $realtime);
        pulse_rst_n(RESET_CYCLES);
        released = $realtime;
        count_ready_low(low);
      end
      begin
        repeat (exit_edge - 1) tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        left = $realtime + TCK_NS;
      end
    join
    counted = int'($floor((left - TCK_NS - released) / TCK_NS)) + 1;
    if (counted != exit_edge) begin
      $display("check failed: Update-DR was left at edge %0d after the release, not %0d", counted, exit_edge);
      failures++;
    end

    // Run or quiet
    wait_cycles = 0;
    while (req_tready === 1'b1 && wait_cycles < QUIET_CYCLES) begin
      @(negedge clk);
      wait_cycles++;
    end
    fell = req_tready !== 1'b1;
    run_low = 0;
    if (fell)
      count_ready_low(run_low);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(32'h0, 16, captured);
      status = captured[15:0];
      polls++;
    end while (status[2] !== 1'b1 && polls < STATUS_POLLS);

    // The start leaves the TAP one tck period after the Update-DR exit, and
    // the run cannot end before the full start-to-ready count from there.
    expected = 10 * macro_depth(macro) + RUN_EXTRA_CYCLES;
    earliest = expected + int'($floor((left - released) / CLK_NS));
    ran = low != LOCK_CLEAR_CYCLES || fell || status[2:0] !== 3'b000;
    ignored_good = low == LOCK_CLEAR_CYCLES && !fell && status === 16'h0000;
    taken_good = status === 16'h0004
                 && ((low == LOCK_CLEAR_CYCLES && run_low == expected)
                     || (low >= earliest && low <= expected + LOCK_CLEAR_CYCLES && !fell));

    trials++;
    if (exit_edge <= 2) begin
      good = ignored_good;
      if (good)
        verdict = "pass, ignored";
      else if (ran) begin
        runs_after_abandon++;
        verdict = "FAIL (BIST ran after the abandoned start)";
      end else
        verdict = "FAIL";
    end else if (exit_edge >= 4) begin
      good = taken_good;
      verdict = good ? "pass, taken" : "FAIL (start not taken)";
    end else begin
      good = ignored_good || taken_good;
      verdict = ignored_good ? "pass, ignored" : taken_good ? "pass, taken" : "FAIL";
    end
    if (!good)
      failures++;
    label = $sformatf("f  macro %2d  tck start %.3f ns  release %4.1f ns after a tck rise  Update-DR left at edge %0d",
                      macro, phase_ns, release_ns, exit_edge);
    $display("%s  ready after %4d (%0d, or %0d to %0d with the run)  run low %4d (%0d)  status 0x%4h  %s", label, low,
             LOCK_CLEAR_CYCLES, earliest, expected + LOCK_CLEAR_CYCLES, run_low, expected, status, verdict);
  endtask

  // SEQUENCE
  // The resets first fall before the first clock edge, so that their
  // assertion is an event for the asynchronous reset stages.
  initial begin
    #0.1;
    foreach (phases[index])
      for (int offset = 0; offset <= LAST_OFFSET; offset++)
        case_update(16, phases[index], offset);
    foreach (phases[index])
      for (int offset = 0; offset <= LAST_OFFSET; offset += 4)
        case_update(5, phases[index], offset);

    foreach (phases[index]) begin
      case_long_reset(16, phases[index], 1'b0);
      case_long_reset(3, phases[index], 1'b0);
    end
    case_long_reset(16, phases[0], 1'b1);
    case_long_reset(11, phases[2], 1'b1);

    for (int stop_edges = 0; stop_edges <= 2; stop_edges++) begin
      case_stopped_tck(16, phases[stop_edges], stop_edges, 20);
      case_stopped_tck(16, phases[stop_edges + 1], stop_edges, 400);
      case_stopped_tck(9, phases[stop_edges], stop_edges, 20);
    end

    case_after_ready(16, phases[0]);
    case_after_ready(14, phases[1]);
    case_after_ready(15, phases[2]);
    case_after_ready(0, phases[3]);
    case_after_ready(16, phases[3]);

    foreach (phases[index])
      case_trst(16, phases[index], 0, index % 2);
    case_trst(16, phases[1], 1, 1'b0);
    case_trst(16, phases[2], 3, 1'b0);

    foreach (phases[index])
      foreach (window_edges[edge_index])
        case_window(16, phases[index], window_edges[edge_index], release_offsets[index]);
    case_window(3, phases[1], 4, release_offsets[3]);

    $display("%0d trials, %0d failed, %0d with a BIST run after an abandoned start", trials, failures,
             runs_after_abandon);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
