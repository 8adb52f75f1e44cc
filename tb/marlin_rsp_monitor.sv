module marlin_rsp_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rsp_tvalid,
  output logic        rsp_tready,
  input  logic [63:0] rsp_tdata
);
  import marlin_scoreboard_pkg::*;

  int          ready_percent = 100;
  bit          hold_low = 1'b0;
  longint      received = 0;
  longint      times [$];                       // core cycle of each completion, when recording
  bit          record = 1'b0;
  longint      cycle = 0;
  logic        waiting = 1'b0;                  // a beat was offered and not taken
  logic [63:0] offered;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_tready <= 1'b0;
      waiting <= 1'b0;
    end else begin
      cycle++;
      if (scoreboard.core_live) begin
        if (waiting && (!rsp_tvalid || rsp_tdata != offered))
          scoreboard.fail($sformatf("rsp_tvalid or rsp_tdata changed before the handshake (%h to %h)", offered,
                                    rsp_tdata));
        if (rsp_tvalid && $isunknown(rsp_tdata))
          scoreboard.fail("rsp_tdata unknown while rsp_tvalid");
        if (rsp_tvalid && rsp_tready) begin
          scoreboard.on_completion(rsp_tdata);
          received++;
          if (record)
            times.push_back(cycle);
        end
        waiting <= rsp_tvalid && !rsp_tready;
        offered <= rsp_tdata;
      end
      rsp_tready <= !hold_low && ($urandom_range(99) < ready_percent);
    end
  end

endmodule
