module marlin_cas_e8_tb;

  marlin_cas_tb bench ();

  // MEMORY READY
  // +mem_ready_percent=N holds the memory's ready probability at N through
  // every phase of a test. The tests set their own figure, so it is written
  // again on each falling edge.
  int mem_ready_percent = -1;

  initial void'($value$plusargs("mem_ready_percent=%d", mem_ready_percent));

  always @(negedge bench.clk) begin
    if (mem_ready_percent >= 0) begin
      bench.u_mem.ready_percent = mem_ready_percent;
    end
  end

  // Reads only the ports that the bench drives and sees, so it holds for any structure behind them.
  engine_timing_check u_timing (
    .clk         (bench.clk),
    .rst_n       (bench.rst_n),
    .req_tvalid  (bench.req_tvalid),
    .req_tready  (bench.req_tready),
    .req_tdata   (bench.req_tdata),
    .req_tlast   (bench.req_tlast),
    .rsp_tvalid  (bench.rsp_tvalid),
    .rsp_tready  (bench.rsp_tready),
    .mem_arvalid (bench.mem_arvalid),
    .mem_arready (bench.mem_arready),
    .mem_arid    (bench.mem_arid),
    .mem_rvalid  (bench.mem_rvalid),
    .mem_rready  (bench.mem_rready),
    .mem_rid     (bench.mem_rid),
    .mem_awvalid (bench.mem_awvalid),
    .mem_awid    (bench.mem_awid),
    .mem_wvalid  (bench.mem_wvalid)
  );

endmodule
