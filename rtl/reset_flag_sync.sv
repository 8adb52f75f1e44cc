// Reset synchronizer that gives another clock's logic a flag, cleared at once by the reset.
module reset_flag_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic ready
);

  logic meta_q;
  logic sync_q;

  // The flag falls with the reset even while clk is stopped, and rises at
  // the second rising edge of clk after the release.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign ready = sync_q;

endmodule
