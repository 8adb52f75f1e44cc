module marlin_tap_driver (
  input  logic tck,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);
  import marlin_scoreboard_pkg::*;

  localparam int IR_BITS = 4;

  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

  // Where trst_n may be released
  function automatic void hold_reset();
    tap_tms = 1'b1;
  endfunction

  // One TCK cycle: inputs change on the falling edge, tdo is taken on the rising edge.
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic move(input logic tms);
    logic ignored;
    step(tms, 1'b0, ignored);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle.
  task automatic reset_by_tms();
    for (int cycle = 0; cycle < 5; cycle++)
      move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle through a shift back to Run-Test/Idle. With pause_at > 0 the shift rests in Pause
  // after that many bits and resumes through Exit2; with no bits it goes from Capture to Exit1.
  task automatic shift(input bit instruction, input logic [31:0] data_in, input int bits, input int pause_at,
                       output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(bits == 0);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      step(bit_index == bits - 1 || bit_index == pause_at - 1, data_in[bit_index], tdo);
      if ($isunknown(tdo))
        scoreboard.fail("tap_tdo unknown while shifting");
      data_out[bit_index] = tdo;
      if (bit_index == pause_at - 1 && bit_index < bits - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code, input int pause_at = 0);
    logic [31:0] captured;
    shift(1'b1, 32'(code), IR_BITS, pause_at, captured);
    if (captured[3:0] != 4'b0001)
      scoreboard.fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out,
                      input int pause_at = 0);
    shift(1'b0, data_in, bits, pause_at, data_out);
  endtask

  // Capture, then Update with nothing shifted.
  task automatic empty_scan(input bit instruction);
    logic [31:0] ignored;
    shift(instruction, '0, 0, 0, ignored);
  endtask

endmodule
