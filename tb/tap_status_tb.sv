`timescale 1ns/1ps
module tap_status_tb;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_BIST_SEL = 4'h2;
  localparam logic [3:0] IR_BIST_RUN = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;

  // CLOCKS
  localparam real CLK_NS = 0.909;
  localparam real CLK_HIGH_NS = 0.454;
  localparam real TCK_NS = 20.0;

  // CROSSING DELAYS
  // Every core to TAP bit and the request have their own delay within the
  // 909 ps bound of the constraints. Done is not the earliest bit, so skew
  // can reach a reader on both edges.
  localparam real DONE_DELAY_NS = 0.100;
  localparam real FAIL_DELAY_NS = 0.300;
  localparam real ADDRESS_DELAY_NS [8] = '{0.000, 0.800, 0.200, 0.600, 0.450, 0.350, 0.650, 0.050};
  localparam real WAITING_DELAY_NS = 0.250;
  localparam real RUNNING_DELAY_NS = 0.400;
  localparam real ACK_DELAY_NS = 0.150;
  localparam real REQUEST_DELAY_NS = 0.300;

  // SWEEP
  // The core instant steps from 13 ps after the reference tck edge, so that
  // no bit lands exactly on a tck edge. Capture-DR is five tck cycles on.
  localparam int SWEEP_STEPS = 2000;
  localparam real SWEEP_STEP_NS = 0.050;
  localparam real SWEEP_START_NS = 0.013;
  localparam int MACROS = marlin_pkg::NUM_MACROS;
  localparam int SELECT_W = marlin_pkg::MACRO_W;

  // RUN RESULTS
  localparam logic       FIRST_FAIL = 1'b1;
  localparam logic [7:0] FIRST_ADDRESS = 8'd19;
  localparam logic       SECOND_FAIL = 1'b1;
  localparam logic [7:0] SECOND_ADDRESS = 8'hA6;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  // TAP PORTS
  logic                tap_tms = 1'b1;
  logic                tap_tdi = 1'b0;
  logic                tap_tdo;
  logic                start_request;
  logic [SELECT_W-1:0] start_select;
  logic                start_ack;
  logic                status_waiting;
  logic                status_running;
  logic                status_done;
  logic                status_fail;
  logic [7:0]          status_address;

  // CORE MODEL STATE
  logic                core_reset_meta;
  logic                core_reset_sync;
  logic                core_rst_n;
  logic                request_core;
  logic [SELECT_W-1:0] select_core;
  logic                request_meta;
  logic                request_sync;
  logic                armed;
  logic                ack;
  logic                start;
  logic                accept;
  logic                core_busy = 1'b0;
  logic                core_waiting = 1'b0;
  logic                core_running = 1'b0;
  logic                core_done = 1'b0;
  logic                core_fail = 1'b0;
  logic [7:0]          core_address = '0;

  // BENCH STATE
  int polls = 0;
  int done_polls = 0;
  int incoherent = 0;
  int stale = 0;
  int failures = 0;
  int limit_us = 20000;

  tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
`ifndef TAP_WITHOUT_RST_N
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
`endif
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .start_request  (start_request),
    .start_select   (start_select),
    .start_ack      (start_ack),
    .status_waiting (status_waiting),
    .status_running (status_running),
    .status_done    (status_done),
    .status_fail    (status_fail),
    .status_address (status_address)
  );

  // CROSSINGS
  assign #(DONE_DELAY_NS) status_done = core_done;
  assign #(FAIL_DELAY_NS) status_fail = core_fail;
  assign #(WAITING_DELAY_NS) status_waiting = core_waiting;
  assign #(RUNNING_DELAY_NS) status_running = core_running;
  assign #(ACK_DELAY_NS) start_ack = ack;
  assign #(REQUEST_DELAY_NS) request_core = start_request;
  assign #(REQUEST_DELAY_NS) select_core = start_select;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_address
    assign #(ADDRESS_DELAY_NS[bit_index]) status_address[bit_index] = core_address[bit_index];
  end

  // CLOCK GENERATION
  initial begin
    #0.271;
    forever begin
      #(CLK_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  // CORE RESET
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_meta <= 1'b0;
      core_reset_sync <= 1'b0;
    end else begin
      core_reset_meta <= 1'b1;
      core_reset_sync <= core_reset_meta;
    end
  end

  always @(posedge clk)
    core_rst_n <= core_reset_sync;

  // CORE START HANDSHAKE
  // The request synchronizer resets to 1, and a start is taken once per
  // rise of the request, as in the sequencer.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      request_meta <= 1'b1;
      request_sync <= 1'b1;
      armed <= 1'b0;
      ack <= 1'b1;
    end else begin
      request_meta <= request_core;
      request_sync <= request_meta;
      armed <= !request_sync || (armed && !start);
      ack <= request_sync;
    end
  end

  assign start = armed && request_sync;
  assign accept = start && !core_busy;

  // CORE STATUS
  // A start on a macro number from 17 on keeps done and clears fail and the
  // address in the same cycle. The end of a run is placed by the bench.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_busy = 1'b0;
      core_waiting = 1'b0;
      core_running = 1'b0;
      core_done = 1'b0;
      core_fail = 1'b0;
      core_address = '0;
    end else if (accept) begin
      core_busy = int'(select_core) < MACROS;
      core_waiting = int'(select_core) < MACROS;
      core_done = int'(select_core) >= MACROS;
      core_fail = 1'b0;
      core_address = '0;
    end
  end

  task automatic core_result(input logic done, input logic fail, input logic [7:0] address);
    core_busy = 1'b0;
    core_waiting = 1'b0;
    core_running = 1'b0;
    core_done = done;
    core_fail = fail;
    core_address = address;
  endtask

  // TIME LIMIT
  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("check failed: bench still running after %0d us of simulated time", limit_us);
    $display("BENCH FAIL");
    $fatal(1);
  end

  // TAP ACCESS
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
  // Capture-DR is the third rising tck edge of the call.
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

  task automatic poll(output logic [15:0] status);
    logic [31:0] captured;
    tap_shift(1'b0, 32'h0, 16, captured);
    status = captured[15:0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tap_move(1'b0);
  endtask

  // POLL CHECK
  // A word that shows done must carry the fields of one of the given runs.
  function automatic logic [15:0] result_word(input logic fail, input logic [7:0] address);
    return {4'b0, address, fail, 1'b1, 2'b00};
  endfunction

  task automatic check_poll(input string sweep, input int step, input logic [15:0] status,
                            input logic [15:0] allowed_a, input logic [15:0] allowed_b);
    polls++;
    if (status[2] !== 1'b1)
      return;
    done_polls++;
    if (status !== allowed_a && status !== allowed_b) begin
      incoherent++;
      if (incoherent <= 20)
        $display("incoherent poll: %s step %4d reads 0x%4h (done %b fail %b address %0d), expected 0x%4h or 0x%4h",
                 sweep, step, status, status[2], status[3], status[11:4], allowed_a, allowed_b);
    end
  endtask

  // A poll made once the last change has settled must show its run alone.
  task automatic check_settled(input string sweep, input int step, input logic [15:0] status,
                               input logic [15:0] expected);
    if (status !== expected) begin
      stale++;
      if (stale <= 20)
        $display("stale poll: %s step %4d reads 0x%4h after settling, expected 0x%4h", sweep, step, status,
                 expected);
    end
  endtask

  // RESULT SWEEP
  // The run ends at the core between 5 and 0 tck cycles before Capture-DR.
  task automatic sweep_result();
    logic [15:0] status;
    logic [15:0] expected;
    int          shown = 0;
    int          first_incoherent = incoherent;

    expected = result_word(FIRST_FAIL, FIRST_ADDRESS);
    tap_instruction(IR_BIST_STATUS);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      core_result(1'b0, 1'b0, '0);
      idle(6);
      fork
        begin
          #(SWEEP_START_NS + real'(step) * SWEEP_STEP_NS);
          core_result(1'b1, FIRST_FAIL, FIRST_ADDRESS);
        end
      join_none
      idle(2);
      poll(status);
      check_poll("result", step, status, expected, expected);
      if (status[2] === 1'b1)
        shown++;
    end
    $display("result sweep: %0d polls, %0d show done, %0d incoherent", SWEEP_STEPS, shown,
             incoherent - first_incoherent);
    if (shown == 0 || shown == SWEEP_STEPS) begin
      $display("check failed: the sweep does not straddle the capture of done");
      failures++;
    end
  endtask

  // RESET SWEEP
  // rst_n is pulsed for 8 core cycles while the result of a run is shown,
  // from 4 tck cycles before Capture-DR to 1 after it.
  task automatic sweep_reset();
    logic [15:0] status;
    logic [15:0] expected;
    int          shown = 0;
    int          first_incoherent = incoherent;

    expected = result_word(FIRST_FAIL, FIRST_ADDRESS);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      core_result(1'b1, FIRST_FAIL, FIRST_ADDRESS);
      idle(6);
      fork
        begin
          #(SWEEP_START_NS + real'(step) * SWEEP_STEP_NS);
          rst_n = 1'b0;
          #(8.0 * CLK_NS);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join_none
      idle(1);
      poll(status);
      check_poll("reset", step, status, expected, expected);
      if (status[2] === 1'b1)
        shown++;
      idle(4);
      poll(status);
      check_poll("reset", step, status, expected, expected);
      check_settled("reset", step, status, 16'h0000);
    end
    $display("reset sweep: %0d pulses, %0d polls show the run before it, %0d incoherent", SWEEP_STEPS, shown,
             incoherent - first_incoherent);
    if (shown == 0 || shown == SWEEP_STEPS) begin
      $display("check failed: the sweep does not straddle the capture of the reset");
      failures++;
    end
  endtask

  // START SWEEP
  // A start on the macro follows a run that found a fault. On a macro from
  // 17 on the core answers at once; on the others the new run ends at a
  // swept instant between 5 and 0 tck cycles before a Capture-DR.
  task automatic sweep_start(input int macro, input int trials);
    logic [31:0] captured;
    logic [15:0] status;
    logic [15:0] first;
    logic [15:0] second;
    int          first_incoherent = incoherent;
    real         step_ns;

    first = result_word(FIRST_FAIL, FIRST_ADDRESS);
    second = macro < MACROS ? result_word(SECOND_FAIL, SECOND_ADDRESS) : result_word(1'b0, 8'd0);
    step_ns = 5.0 * TCK_NS / real'(trials);
    tap_instruction(IR_BIST_SEL);
    tap_shift(1'b0, 32'(macro), 5, captured);

    for (int step = 0; step < trials; step++) begin
      core_result(1'b0, 1'b0, '0);
      idle(4);
      core_result(1'b1, FIRST_FAIL, FIRST_ADDRESS);
      tap_instruction(IR_BIST_STATUS);
      poll(status);
      check_settled("start", step, status, first);

      tap_instruction(IR_BIST_RUN);
      tap_shift(1'b0, 32'h1, 1, captured);
      tap_instruction(IR_BIST_STATUS);
      poll(status);
      check_poll("start", step, status, first, second);
      if (macro < MACROS) begin
        if (core_busy !== 1'b1) begin
          $display("check failed: start %0d on macro %0d was not taken by the core", step, macro);
          failures++;
        end
        fork
          begin
            #(SWEEP_START_NS + real'(step) * step_ns);
            core_result(1'b1, SECOND_FAIL, SECOND_ADDRESS);
          end
        join_none
        idle(2);
        poll(status);
        check_poll("start", step, status, first, second);
      end
      idle(4);
      poll(status);
      check_poll("start", step, status, first, second);
      check_settled("start", step, status, second);
    end
    $display("start sweep on macro %0d: %0d starts, %0d incoherent", macro, trials, incoherent - first_incoherent);
  endtask

  // SEQUENCE
  // The resets first fall before the first clock edge, so that their
  // assertion is an event for the asynchronous reset stages.
  initial begin
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_move(1'b0);

    sweep_result();
    sweep_reset();
    sweep_start(16, SWEEP_STEPS);
    sweep_start(25, SWEEP_STEPS / 5);

    $display("%0d polls, %0d show done, %0d incoherent, %0d stale", polls, done_polls, incoherent, stale);
    if (incoherent == 0 && stale == 0 && failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
