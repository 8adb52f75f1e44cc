module marlin_cas_bist_reset_tb;

  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam int MACRO = 16;                       // the shortest run, 597 cycles with req_tready low
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 1000;
  localparam int OFFSETS [4] = '{0, 2, 8, 16};     // clk cycles from the Update-DR's falling tck edge

  // A run of the bench, or, with +bist_start_under_reset, BIST starts made just before and during rst_n,
  // and one held over trst_n, through the bench's own TAP and reset tasks. The bench's run is then held
  // back, and its clear check after each release judges whether a start survived.
  marlin_cas_tb bench ();

  task automatic quiet_after_clear(input string what);
    logic [15:0] status;
    int          errors;
    errors = marlin_scoreboard_pkg::scoreboard.errors;
    for (int cycle = 0; cycle < QUIET_CYCLES; cycle++) begin
      @(posedge bench.clk);
      if (!bench.req_tready) begin
        marlin_scoreboard_pkg::scoreboard.fail($sformatf("%s: req_tready fell %0d cycles after the clear, so BIST ran", what, cycle));
        break;
      end
    end
    bench.u_tap.instruction(IR_BIST_STATUS);
    bench.bist_status(status);
    if (status !== 16'h0)
      marlin_scoreboard_pkg::scoreboard.fail($sformatf("%s: BIST_STATUS %h after the abandoned start", what, status));
    if (marlin_scoreboard_pkg::scoreboard.errors == errors)
      $display("NOTE %s: start abandoned", what);
  endtask

  // The start's Update-DR is left at the sixth rising tck edge of the one-bit scan, so rst_n falls the
  // given number of clk cycles after the falling edge before it.
  task automatic start_before_reset(input int offset);
    logic [31:0] captured;
    string       what;
    what = $sformatf("start %0d cycles before rst_n", offset);
    bench.bist_select(MACRO);
    fork
      bench.u_tap.data(32'h1, 1, captured);
      begin
        repeat (6) @(negedge bench.tck);
        repeat (offset) @(posedge bench.clk);
        #(bench.period_ns / 4.0);
        bench.assert_core_reset();
      end
    join
    bench.release_core_reset(RESET_CYCLES);
    quiet_after_clear(what);
  endtask

  task automatic start_under_reset();
    logic [31:0] captured;
    bench.start_core_reset();
    bench.bist_select(MACRO);
    bench.u_tap.data(32'h1, 1, captured);
    bench.clocks(20);
    bench.release_core_reset(RESET_CYCLES);
    quiet_after_clear("start under rst_n");
  endtask

  // The start is held in the TAP with tck stopped when trst_n comes, which must cancel it.
  task automatic start_held_over_trst();
    logic [31:0] captured;
    bench.bist_select(MACRO);
    bench.u_tap.data(32'h1, 1, captured);
    force bench.tck = 1'b0;
    bench.tap_reset(2);
    release bench.tck;
    bench.tap_reset_by_tms();
    quiet_after_clear("start held over trst_n");
  endtask

  initial begin
    if ($test$plusargs("bist_start_under_reset")) begin
      force bench.start_run = 1'b0;
      wait (bench.engines != 0);
      repeat (100) @(posedge bench.pclk);
      foreach (OFFSETS[index])
        start_before_reset(OFFSETS[index]);
      start_under_reset();
      start_held_over_trst();
      bench.run_finished = 1'b1;
    end
  end

endmodule
