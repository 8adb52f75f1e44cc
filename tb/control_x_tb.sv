module control_x_tb;

  // CLOCKS
  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 5ns;
  localparam realtime TCK_PERIOD = 20ns;

  // MINIMUM RESET LENGTHS
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int TRST_CYCLES = 2;

  // LIMITS
  localparam int READY_LIMIT = 1000;            // clk cycles, the lock banks clear in about 260
  localparam int COMPLETION_LIMIT = 500;        // clk cycles
  localparam int APB_LIMIT = 16;                // pclk cycles
  localparam int TAIL_CYCLES = 20;              // clk cycles
  localparam realtime RUN_LIMIT = 5us;

  // REGISTERS AND CODES
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_LOCK_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_UNMAPPED = 12'h0fc;
  localparam logic [31:0] VERSION = 32'h4341_0100;
  localparam logic [31:0] LOCK_TIMEOUT = 32'h0000_0200;
  localparam logic [31:0] IDCODE = 32'h0ca5_0001;
  localparam logic [31:0] TRANSACTION_ID = 32'h0000_0c5a;
  localparam logic [63:0] TARGET_ADDRESS = 64'h0000_0000_0000_1040;
  localparam logic [63:0] NEW_VALUE = 64'h0123_4567_89ab_cdef;
  localparam logic [3:0] COMMITTED = 4'd0;

  // CONTROL OUTPUTS
  typedef enum int {
    REQ_TREADY,
    RSP_TVALID,
    MEM_AWVALID,
    MEM_WVALID,
    MEM_ARVALID,
    MEM_BREADY,
    MEM_RREADY,
    APB_PREADY,
    APB_PSLVERR,
    TAP_TDO,
    SCAN_OUT,
    NUM_OUTPUTS
  } output_e;

  localparam string OUTPUT_NAME [NUM_OUTPUTS] = '{
    "req_tready", "rsp_tvalid", "mem_awvalid", "mem_wvalid", "mem_arvalid", "mem_bready",
    "mem_rready", "apb_pready", "apb_pslverr", "tap_tdo", "scan_out"
  };

  localparam string OUTPUT_CLOCK [NUM_OUTPUTS] = '{
    "clk", "clk", "clk", "clk", "clk", "clk", "clk", "pclk", "pclk", "tck", "clk"
  };

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         req_tvalid = 1'b0;
  logic         req_tready;
  logic [511:0] req_tdata = '0;
  logic         req_tlast = 1'b0;
  logic         rsp_tvalid;
  logic         rsp_tready = 1'b1;
  logic [63:0]  rsp_tdata;
  logic         mem_awvalid;
  logic [3:0]   mem_awid;
  logic [63:0]  mem_awaddr;
  logic         mem_wvalid;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_bvalid = 1'b0;
  logic         mem_bready;
  logic [3:0]   mem_bid = '0;
  logic         mem_arvalid;
  logic [3:0]   mem_arid;
  logic [63:0]  mem_araddr;
  logic         mem_rvalid = 1'b0;
  logic         mem_rready;
  logic [3:0]   mem_rid = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic [31:0]  scan_out;

  marlin_cas dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .req_tdata(req_tdata),
    .req_tlast(req_tlast),
    .rsp_tvalid(rsp_tvalid),
    .rsp_tready(rsp_tready),
    .rsp_tdata(rsp_tdata),
    .mem_awvalid(mem_awvalid),
    .mem_awready(1'b1),
    .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr),
    .mem_wvalid(mem_wvalid),
    .mem_wready(1'b1),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_bvalid(mem_bvalid),
    .mem_bready(mem_bready),
    .mem_bid(mem_bid),
    .mem_bresp(2'b00),
    .mem_arvalid(mem_arvalid),
    .mem_arready(1'b1),
    .mem_arid(mem_arid),
    .mem_araddr(mem_araddr),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rid(mem_rid),
    .mem_rdata('0),
    .mem_rresp(2'b00),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCK GENERATION
  always #(CLK_PERIOD / 2) clk = ~clk;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  always #(TCK_PERIOD / 2) tck = ~tck;

  // RESETS
  // The resets fall 100 ps after time 0, before any clock edge, so that
  // their assertion is an event for the asynchronous reset stages.
  initial begin
    #100ps;
    fork
      begin
        rst_n = 1'b0;
        #(RST_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        #(PRESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
      begin
        trst_n = 1'b0;
        #(TRST_CYCLES * TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
  end

  // CHECK COUNTS
  int edges [NUM_OUTPUTS];
  int unknown [NUM_OUTPUTS];
  int not_zero [NUM_OUTPUTS];

  function automatic void check_output(output_e index, logic [31:0] value, bit zero_due);
    edges[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("first unknown %s at %0.3f ns: %b", OUTPUT_NAME[index], $realtime, value);
      end
      unknown[index]++;
    end else if (zero_due && value != '0) begin
      if (not_zero[index] == 0) begin
        $display("first nonzero %s at %0.3f ns: %h", OUTPUT_NAME[index], $realtime, value);
      end
      not_zero[index]++;
    end
  endfunction

  // The domain's outputs are 0 from reset edge 2 after assertion up to edge 3
  // after release. A check at a rising edge sees the value after the previous
  // edge, so it passes edge_count - 1.
  function automatic bit reset_value_due(logic reset_n, int edge_count);
    if (reset_n) begin
      return edge_count <= 3;
    end
    return edge_count >= 2;
  endfunction

  // CORE DOMAIN CHECKS
  int core_edges;                               // rising clk edges since rst_n changed

  function automatic void check_core(bit zero_due);
    if (rst_n || zero_due) begin
      check_output(REQ_TREADY, 32'(req_tready), zero_due);
      check_output(RSP_TVALID, 32'(rsp_tvalid), zero_due);
      check_output(MEM_AWVALID, 32'(mem_awvalid), zero_due);
      check_output(MEM_WVALID, 32'(mem_wvalid), zero_due);
      check_output(MEM_ARVALID, 32'(mem_arvalid), zero_due);
      check_output(MEM_BREADY, 32'(mem_bready), zero_due);
      check_output(MEM_RREADY, 32'(mem_rready), zero_due);
    end

    // scan_out is gated by scan_mode alone, so it is 0 in reset too
    check_output(SCAN_OUT, scan_out, 1'b1);
  endfunction

  always @(rst_n) begin
    core_edges = 0;
  end

  always @(posedge clk) begin
    core_edges++;
    check_core(reset_value_due(rst_n, core_edges - 1));
  end

  always @(negedge clk) begin
    check_core(reset_value_due(rst_n, core_edges));
  end

  // APB DOMAIN CHECKS
  int apb_edges;                                // rising pclk edges since presetn changed

  function automatic void check_apb(bit zero_due);
    if (presetn || zero_due) begin
      check_output(APB_PREADY, 32'(apb_pready), zero_due);
    end
    if (presetn && apb_psel) begin
      check_output(APB_PSLVERR, 32'(apb_pslverr), 1'b0);
    end
  endfunction

  always @(presetn) begin
    apb_edges = 0;
  end

  always @(posedge pclk) begin
    apb_edges++;
    check_apb(reset_value_due(presetn, apb_edges - 1));
  end

  always @(negedge pclk) begin
    check_apb(reset_value_due(presetn, apb_edges));
  end

  // TAP CHECKS
  // The interface gives tap_tdo no value under trst_n, so it is checked
  // from the release on.
  always @(tck) begin
    if (trst_n) begin
      check_output(TAP_TDO, 32'(tap_tdo), 1'b0);
    end
  end

  // MEMORY
  // Every read returns 0 and every response is OKAY, one cycle after its
  // request at the earliest. The ready inputs are held high.
  logic [3:0] read_ids [$];
  logic [3:0] write_ids [$];
  int         write_beats;

  always @(posedge clk) begin
    if (mem_arvalid === 1'b1) begin
      read_ids.push_back(mem_arid);
    end
    if (mem_awvalid === 1'b1) begin
      write_ids.push_back(mem_awid);
    end
    if (mem_wvalid === 1'b1) begin
      write_beats++;
    end

    if (mem_rready === 1'b1) begin
      mem_rvalid <= 1'b0;
    end
    if ((!mem_rvalid || mem_rready === 1'b1) && read_ids.size() > 0) begin
      mem_rvalid <= 1'b1;
      mem_rid <= read_ids.pop_front();
    end

    if (mem_bready === 1'b1) begin
      mem_bvalid <= 1'b0;
    end
    if ((!mem_bvalid || mem_bready === 1'b1) && write_ids.size() > 0 && write_beats > 0) begin
      mem_bvalid <= 1'b1;
      mem_bid <= write_ids.pop_front();
      write_beats--;
    end
  end

  // REQUEST
  // One request of one target whose expected value is the 0 that memory
  // returns, so it reads, writes and completes with COMMITTED.
  bit request_done;
  string request_result = "not run";

  task automatic send_flit(logic [511:0] data, logic last, int limit, output bit accepted);
    int cycles = 0;
    req_tdata <= data;
    req_tlast <= last;
    req_tvalid <= 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (req_tready !== 1'b1 && cycles < limit);
    req_tvalid <= 1'b0;
    accepted = req_tready === 1'b1;
  endtask

  task automatic run_request();
    logic [511:0] header = '0;
    logic [511:0] target = '0;
    bit accepted;
    int cycles = 0;
    logic [63:0] completion;

    header[31:0] = TRANSACTION_ID;
    header[35:32] = 4'd1;
    target[63:0] = TARGET_ADDRESS;
    target[127:64] = 64'd0;
    target[191:128] = NEW_VALUE;

    wait (rst_n === 1'b1);
    @(posedge clk);

    send_flit(header, 1'b0, READY_LIMIT, accepted);
    if (!accepted) begin
      request_result = $sformatf("header not accepted within %0d cycles", READY_LIMIT);
      return;
    end
    send_flit(target, 1'b1, READY_LIMIT, accepted);
    if (!accepted) begin
      request_result = "target flit not accepted";
      return;
    end

    do begin
      @(posedge clk);
      cycles++;
    end while (rsp_tvalid !== 1'b1 && cycles < COMPLETION_LIMIT);
    if (rsp_tvalid !== 1'b1) begin
      request_result = $sformatf("no completion within %0d cycles", COMPLETION_LIMIT);
      return;
    end

    completion = rsp_tdata;
    if (completion[31:0] !== TRANSACTION_ID || completion[39:36] !== COMMITTED) begin
      request_result = $sformatf("completion %h", completion);
      return;
    end
    request_result = $sformatf("completed after %0d cycles", cycles);
    request_done = 1'b1;
  endtask

  // APB
  // A write and a read back of LOCK_TIMEOUT, a read of VERSION and a read of
  // an unmapped address. The first transfer starts at the release, so it is
  // held with wait states until apb_pready rises.
  bit apb_done;
  string apb_result = "not run";

  task automatic apb_transfer(
    logic write,
    logic [11:0] address,
    logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic error,
    output bit completed
  );
    int cycles = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;

    @(posedge pclk);
    apb_penable <= 1'b1;

    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_LIMIT);
    completed = apb_pready === 1'b1;
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic error;
    bit completed;

    wait (presetn === 1'b1);

    apb_transfer(1'b1, REG_LOCK_TIMEOUT, LOCK_TIMEOUT, data, error, completed);
    if (!completed || error !== 1'b0) begin
      apb_result = "write of LOCK_TIMEOUT failed";
      return;
    end

    apb_transfer(1'b0, REG_LOCK_TIMEOUT, '0, data, error, completed);
    if (!completed || error !== 1'b0 || data !== LOCK_TIMEOUT) begin
      apb_result = $sformatf("LOCK_TIMEOUT read %h", data);
      return;
    end

    apb_transfer(1'b0, REG_VERSION, '0, data, error, completed);
    if (!completed || error !== 1'b0 || data !== VERSION) begin
      apb_result = $sformatf("VERSION read %h", data);
      return;
    end

    apb_transfer(1'b0, REG_UNMAPPED, '0, data, error, completed);
    if (!completed || error !== 1'b1) begin
      apb_result = "unmapped read without apb_pslverr";
      return;
    end
    apb_result = "4 transfers";
    apb_done = 1'b1;
  endtask

  // TAP
  // A reset by five cycles of tap_tms high, an IDCODE read, and a second
  // reset by tap_tms. The inputs change on the falling edge of tck.
  bit tap_done;
  string tap_result = "not run";

  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5) begin
      tap_step(1'b1, 1'b0, tdo);
    end
  endtask

  task automatic run_tap();
    logic tdo;
    logic [31:0] idcode;

    wait (trst_n === 1'b1);
    tap_reset();

    // Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, tdo);
      idcode[bit_index] = tdo;
    end

    // Update-DR, Run-Test/Idle
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    tap_reset();
    if (idcode !== IDCODE) begin
      tap_result = $sformatf("IDCODE read %h", idcode);
      return;
    end
    tap_result = "IDCODE read";
    tap_done = 1'b1;
  endtask

  // REPORT
  function automatic void report(string ending);
    bit failed = ending != "";

    for (int index = 0; index < NUM_OUTPUTS; index++) begin
      bit output_failed = edges[index] == 0 || unknown[index] != 0 || not_zero[index] != 0;
      $display("output %s clock %s edges %0d unknown %0d nonzero %0d %s", OUTPUT_NAME[index],
               OUTPUT_CLOCK[index], edges[index], unknown[index], not_zero[index],
               output_failed ? "FAIL" : "pass");
      failed |= output_failed;
    end

    $display("sequence request  %s  %s", request_done ? "pass" : "FAIL", request_result);
    $display("sequence apb      %s  %s", apb_done ? "pass" : "FAIL", apb_result);
    $display("sequence tap      %s  %s", tap_done ? "pass" : "FAIL", tap_result);
    failed |= !request_done || !apb_done || !tap_done;

    if (ending != "") begin
      $display("run ended: %s", ending);
    end
    if (failed) begin
      $error("control outputs unknown, wrong in reset, unchecked, or a sequence failed");
      $display("CONTROL X FAIL");
    end else begin
      $display("CONTROL X PASS");
    end
    $finish;
  endfunction

  // RUN
  initial begin
    fork
      run_request();
      run_apb();
      run_tap();
    join
    repeat (TAIL_CYCLES) begin
      @(posedge clk);
    end
    report("");
  end

  initial begin
    #(RUN_LIMIT);
    report($sformatf("run limit of %0t reached", RUN_LIMIT));
  end

endmodule
