module marlin_cas_e8_tb;

  marlin_cas_tb bench ();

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
