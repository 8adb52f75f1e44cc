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
  assign rst_n_out = scan_mode ? rst_n_in : timed_q;

endmodule
