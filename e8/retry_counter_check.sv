// Unit proof of the saturating lock retry counter with eight engines.
module retry_counter_check (
  input logic        clk,
  input logic        presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        rst_n,
  input logic        func_rst_n,
  input logic        cpl_valid,
  input logic [3:0]  cpl_status,
  input logic [7:0]  lock_retry,
  input logic        core_ready,
  input logic        bist_running,
  input logic [7:0]  engine_busy
);

  import marlin_pkg::*;

  localparam int NUM_ENGINES = 8;              // as marlin_cas_e8 builds it
  localparam int RETRY_W = 4;                  // increments 0 to 8
  localparam int CNT_LOCK_RETRY = 6;
  localparam logic [31:0] TOP = 32'hffff_ffff;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  core_cfg_t   core_cfg;

  // Both clocks step together, which the counter does not depend on.
  apb_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .pclk         (clk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .func_rst_n   (func_rst_n),
    .core_cfg     (core_cfg),
    .cpl_valid    (cpl_valid),
    .cpl_status   (status_e'(cpl_status)),
    .lock_retry   (lock_retry),
    .core_ready   (core_ready),
    .bist_running (bist_running),
    .engine_busy  (engine_busy)
  );

  // OBSERVED STATE
  // The registers start free, so every step holds from every state once
  // steps shows the two-cycle history valid. The increment is read at the
  // checker's own width, so a narrower register in the RTL shows as a
  // wrong count.
  logic [31:0]        count;
  logic [RETRY_W-1:0] increment;
  logic [31:0]        count_before [2];
  logic [RETRY_W-1:0] increment_before;
  logic               cleared_before [2];
  logic [7:0]         retry_before [2];
  logic [32:0]        sum;
  logic [1:0]         steps = 2'd0;            // cycles since the start, up to 2

  assign count = u_regs.counter_q[CNT_LOCK_RETRY];
  assign increment = RETRY_W'(u_regs.retry_count_q);
  assign sum = {1'b0, count_before[0]} + 33'(increment_before);

  always_ff @(posedge clk) begin
    if (steps != 2'd2) begin
      steps <= steps + 2'd1;
    end
    count_before[0] <= count;
    count_before[1] <= count_before[0];
    increment_before <= increment;
    cleared_before[0] <= !func_rst_n;
    cleared_before[1] <= cleared_before[0];
    retry_before[0] <= lock_retry;
    retry_before[1] <= retry_before[0];
  end

  // NEXT STATE OF THE COUNTER
  always_comb begin
    if (steps != 2'd0) begin
      cleared: assert (!cleared_before[0] || count == '0);
      added: assert (cleared_before[0] || sum[32] || count == sum[31:0]);
      saturated: assert (cleared_before[0] || !sum[32] || count == TOP);
      held_at_top: assert (cleared_before[0] || count_before[0] != TOP || count == TOP);
      never_decreases: assert (cleared_before[0] || count >= count_before[0]);
      increment_counted: assert (increment == (cleared_before[0] ? RETRY_W'(0) : RETRY_W'($countones(retry_before[0]))));
    end
  end

  // CROSSINGS OF THE TOP
  // Each increment from 1 to 8 takes the counter from exactly that far
  // below the top to all ones.
  for (genvar step = 1; step <= NUM_ENGINES; step++) begin : g_crossing
    always_comb begin
      if (steps == 2'd2) begin
        crossing: cover (!cleared_before[1] && !cleared_before[0] && $countones(retry_before[1]) == step
                         && count_before[0] == 32'(33'h1_0000_0000 - 33'(step)) && count == TOP);
      end
    end
  end

  // Held at the top under the largest increment, then cleared.
  always_comb begin
    if (steps == 2'd2) begin
      held_then_cleared: cover (count_before[1] == TOP && !cleared_before[1] && increment_before == RETRY_W'(NUM_ENGINES)
                                && count_before[0] == TOP && cleared_before[0] && count == '0);
    end
  end

endmodule
