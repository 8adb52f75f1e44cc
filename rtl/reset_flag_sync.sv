// Reset synchronizer that gives another clock's logic a flag, cleared at once by the reset.
module reset_flag_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic ready
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // SCAN HOLD
  // In scan_mode the reset pin is timed against clk by the tester, and the
  // flag's logic is idle, so the clear is held off. A kit cell keeps the
  // gate that the case analysis on scan_mode cuts.
  OR2x2_ASAP7_75t_L u_scan_hold (
    .A (rst_n_in),
    .B (scan_mode),
    .Y (clear_n)
  );

  // The flag falls with the reset even while clk is stopped, and rises at
  // the second rising edge of clk after the release.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign ready = sync_q;

endmodule
