// Reset synchronizer: asynchronous assertion, release and assertion timed by the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;
  logic timed_q;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The synchronous resets are driven from this ordinary flop, so that both
  // edges of the reset reach them one full clock period after a clock edge.
  always_ff @(posedge clk) begin
    timed_q <= sync_q;
  end

  // SCAN BYPASS
  // Built from kit cells so that synthesis keeps a plain AND-OR select, which
  // the case analysis on scan_mode cuts in the functional modes.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (timed_q),
    .Y  (rst_n_out)
  );

endmodule
