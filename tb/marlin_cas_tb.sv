module marlin_cas_tb;
  import marlin_ref_pkg::*;
  import marlin_scoreboard_pkg::*;
  import marlin_stimulus_pkg::*;

  // REGISTERS
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_ENGINE_EN = 12'h004;
  localparam logic [11:0] REG_LOCK_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_SNAPSHOT = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;
  localparam logic [31:0] VERSION = 32'h4341_0100;
  localparam logic [31:0] IDCODE = 32'h0ca5_0001;
  localparam int NUM_COUNTERS = 7;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_SEL = 4'h2;
  localparam logic [3:0] IR_BIST_RUN = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hf;

  // MINIMUM RESET LENGTHS
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int TRST_CYCLES = 2;
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 400;
  localparam real PCLK_NS = 5.0;
  localparam real TCK_NS = 20.0;

  // MEMORY BIST
  // An idle block holds req_tready low for 10 cycles a word of the macro under test and BIST_TREADY_CYCLES
  // more: the start hold, the drain of the compare pipeline, the re-initialization and the lock clear.
  localparam int NUM_MACROS = 17;
  localparam int BIST_TREADY_CYCLES = 277;

  // CLOCKS AND RESETS
  real          period_ns = 0.909;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trst_n = 1'b1;

  // DUT PORTS
  logic         req_tvalid;
  logic         req_tready;
  logic [511:0] req_tdata;
  logic         req_tlast;
  logic         rsp_tvalid;
  logic         rsp_tready;
  logic [63:0]  rsp_tdata;
  logic         mem_awvalid;
  logic         mem_awready;
  logic [3:0]   mem_awid;
  logic [63:0]  mem_awaddr;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [3:0]   mem_bid;
  logic [1:0]   mem_bresp;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [3:0]   mem_arid;
  logic [63:0]  mem_araddr;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [3:0]   mem_rid;
  logic [255:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // BENCH STATE
  marlin_scoreboard sb;
  marlin_stimulus   stim;
  string            test_name;
  int               seed;
  int               engines;
  int               all_engines;
  longint           cycle = 0;
  int               low_edges = 0;
  bit               workload_live = 1'b0;
  bit               workload_started = 1'b0;
  real              workload_start_ns = 0.0;
  int               next_group = 0;
  bit               stop_traffic = 1'b0;
  int               fault_percent = 0;                // mixed traffic with a memory error on a target
  bit               traffic_done = 1'b1;
  bit               start_run = 1'b0;
  bit               run_finished = 1'b0;
  int               clear_cycles = 0;                 // rst_n release to req_tready, last reset
  realtime          core_reset_at = 0.0;              // last assertion of rst_n
  int               bist_sel = 0;                     // BIST_SEL as the bench knows it, -1 after a TMS reset
  int               quiet_violations = 0;             // core edges around rst_n with a port still active
  int               high_edges = 0;                   // core edges since rst_n rose
  // The logic loads its reset state at the second clk edge under rst_n and leaves it at the fourth
  // edge after the release, so an edge sees every port quiet from the third edge under rst_n through
  // the fourth edge after it. Runs about resets judge exactly that window; the others start two
  // edges later and end two edges earlier.
  int               quiet_from = 5;
  int               quiet_until = 2;
  longint           tready_edges = 0;                 // core edges, counted apart from cycle for ordering
  longint           tready_fell = 0;                  // first core edge of the last low stretch of req_tready
  int               tready_low = -1;                  // length of that stretch once req_tready is high again
  logic             tready_last = 1'b0;

  // STUCK BITS OF THE MACRO MODELS
  // The bench takes the same plusargs as the models and finds the macros that they select.
  string            macro_master [NUM_MACROS] = '{
    "fakeram7_256x34", "fakeram7_256x34", "fakeram7_256x34", "fakeram7_256x34",
    "fakeram7_256x34", "fakeram7_256x34", "fakeram7_256x34", "fakeram7_256x34",
    "fakeram_256x64", "fakeram_256x64", "fakeram_256x64", "fakeram_256x64", "fakeram_256x64", "fakeram_256x64",
    "fakeregfile_64x64", "fakeregfile_128x64", "fakeregfile_32x46"
  };
  string            macro_path [NUM_MACROS] = '{
    "g_bank[0].u_bank.u_sram.g_256x34.u_macro", "g_bank[1].u_bank.u_sram.g_256x34.u_macro",
    "g_bank[2].u_bank.u_sram.g_256x34.u_macro", "g_bank[3].u_bank.u_sram.g_256x34.u_macro",
    "g_bank[4].u_bank.u_sram.g_256x34.u_macro", "g_bank[5].u_bank.u_sram.g_256x34.u_macro",
    "g_bank[6].u_bank.u_sram.g_256x34.u_macro", "g_bank[7].u_bank.u_sram.g_256x34.u_macro",
    "u_ctx_store.g_context[0].u_sram.g_256x64.u_macro", "u_ctx_store.g_context[1].u_sram.g_256x64.u_macro",
    "u_ctx_store.g_context[2].u_sram.g_256x64.u_macro", "u_ctx_store.g_context[3].u_sram.g_256x64.u_macro",
    "u_ctx_store.g_context[4].u_sram.g_256x64.u_macro", "u_ctx_store.g_context[5].u_sram.g_256x64.u_macro",
    "u_ctx_store.u_header.g_64x64.u_macro", "u_snapshot.u_sram.g_128x64.u_macro",
    "u_completion.u_sram.g_32x46.u_macro"
  };
  int               macro_depth [NUM_MACROS] = '{256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256,
                                                 64, 128, 32};
  bit               stuck [NUM_MACROS];
  int               stuck_address = 0;
  int               stuck_bit = 0;
  int               stuck_value = 0;

  marlin_cas dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_tvalid  (req_tvalid),
    .req_tready  (req_tready),
    .req_tdata   (req_tdata),
    .req_tlast   (req_tlast),
    .rsp_tvalid  (rsp_tvalid),
    .rsp_tready  (rsp_tready),
    .rsp_tdata   (rsp_tdata),
    .mem_awvalid (mem_awvalid),
    .mem_awready (mem_awready),
    .mem_awid    (mem_awid),
    .mem_awaddr  (mem_awaddr),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (mem_wready),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_bvalid  (mem_bvalid),
    .mem_bready  (mem_bready),
    .mem_bid     (mem_bid),
    .mem_bresp   (mem_bresp),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_arid    (mem_arid),
    .mem_araddr  (mem_araddr),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rid     (mem_rid),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  marlin_req_driver u_req (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_tvalid (req_tvalid),
    .req_tready (req_tready),
    .req_tdata  (req_tdata),
    .req_tlast  (req_tlast)
  );

  marlin_rsp_monitor u_rsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tdata  (rsp_tdata)
  );

  marlin_axi_memory u_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .mem_awvalid (mem_awvalid),
    .mem_awready (mem_awready),
    .mem_awid    (mem_awid),
    .mem_awaddr  (mem_awaddr),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (mem_wready),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_bvalid  (mem_bvalid),
    .mem_bready  (mem_bready),
    .mem_bid     (mem_bid),
    .mem_bresp   (mem_bresp),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_arid    (mem_arid),
    .mem_araddr  (mem_araddr),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rid     (mem_rid),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp)
  );

  marlin_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  marlin_tap_driver u_tap (
    .tck     (tck),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo)
  );

  // CLOCK GENERATION
  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(real'($urandom_range(4600, 600)) / 1000.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #(real'($urandom_range(19000, 600)) / 1000.0);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  // PORT CHECKS AROUND RESET
  function automatic void check_quiet(input string when, input int edge_number);
    if ({req_tready, rsp_tvalid, mem_awvalid, mem_wvalid, mem_arvalid, mem_bready, mem_rready} !== 7'b0) begin
      if (quiet_violations == 0)
        sb.fail($sformatf("core port offers a transfer at edge %0d %s rst_n: req_tready %b rsp_tvalid %b aw %b w %b ar %b bready %b rready %b",
                          edge_number, when, req_tready, rsp_tvalid, mem_awvalid, mem_wvalid, mem_arvalid, mem_bready,
                          mem_rready));
      quiet_violations++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 2)
        sb.core_live = 1'b1;
      if (low_edges >= quiet_from)
        check_quiet("under", low_edges);
    end else begin
      low_edges = 0;
      high_edges++;
      if (sb.core_live && high_edges <= quiet_until)
        check_quiet("after releasing", high_edges);
      if (sb.core_live) begin
        if ($isunknown({req_tready, rsp_tvalid}))
          sb.fail("stream handshake output unknown");
        if (scan_out !== 32'b0)
          sb.fail("scan_out not 0 outside scan mode");
      end
    end
  end

  // STEADY STATE OF THE WORKLOAD
  // All engines are taken as busy from the first cycle in which every engine has issued a read since
  // the workload began and at least twice as many requests as engines are in the block without a completion.
  always @(posedge clk) begin
    if (workload_live && !workload_started && sb.engine_seen == all_engines
        && sb.outstanding() >= 2 * engines) begin
      workload_started = 1'b1;
      workload_start_ns = $realtime;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
    end
  end

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(real'(limit_us) * 1000.0);
    $display("ERROR watchdog: run %s still going at %0t ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // LOW STRETCHES OF REQ_TREADY
  always @(posedge clk) begin
    tready_edges++;
    if (req_tready === 1'b0 && tready_last === 1'b1)
      tready_fell = tready_edges;
    if (req_tready === 1'b1 && tready_last === 1'b0)
      tready_low = int'(tready_edges - tready_fell);
    tready_last = req_tready;
  end

  // ============================================================================================
  // HELPERS
  // ============================================================================================

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drained();
    return sb.txns.size() == 0 && sb.planned() == 0 && u_req.pending() == 0 && !req_tvalid
           && u_mem.busy() == 0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drained())
      sb.fail($sformatf("%s: block not drained after %0d cycles (%0d requests in flight, %0d planned, %0d flits queued)",
                        what, limit, sb.txns.size(), sb.planned(), u_req.pending()));
    clocks(2);
  endtask

  task automatic send(input ref_request_t request, input int group, input bit allow_timeout);
    sb.plan(request, group, allow_timeout);
    u_req.send(request, 0, 0, 0);
  endtask

  task automatic send_formed(input ref_request_t request, input int form, input int early_flit, input int extra);
    request.malformed = 1'b1;
    sb.plan(request, -1, 1'b0);
    u_req.send(request, form, early_flit, extra);
  endtask

  task automatic send_many(input int total, input int min_count, input int max_count, input int fail_percent);
    for (int number = 0; number < total; number++) begin
      while (u_req.pending() > 24)
        @(posedge clk);
      if ($urandom_range(99) < fail_percent)
        send(stim.make($urandom_range(max_count, min_count), KIND_COMPARE_FAIL), -1, 1'b0);
      else
        send(stim.make($urandom_range(max_count, min_count), KIND_MATCH), -1, 1'b0);
    end
  endtask

  // Mixed traffic of every kind, malformed forms included.
  task automatic send_mixed(input int total);
    ref_request_t request;
    int           pick;
    for (int number = 0; number < total && !stop_traffic; number++) begin
      while (u_req.pending() > 24)
        @(posedge clk);
      if (stop_traffic)
        break;
      pick = $urandom_range(99);
      if (pick < fault_percent) begin
        request = stim.make($urandom_range(8, 1), KIND_MATCH);
        pick = $urandom_range(int'(request.count) - 1);
        case ($urandom_range(2))
          0: fault_read(request.addr[pick]);
          1: fault_write(request.addr[pick], 1'b0);
          default: begin
            fault_write(request.addr[pick], 1'b0);
            fault_write(request.addr[$urandom_range(int'(request.count) - 1)], 1'b1);
          end
        endcase
        send(request, -1, 1'b0);
      end else if (pick < 65) begin
        send(stim.make($urandom_range(8, 1), KIND_MATCH), -1, 1'b0);
      end else if (pick < 80) begin
        send(stim.make($urandom_range(8, 1), KIND_COMPARE_FAIL), -1, 1'b0);
      end else if (pick < 88) begin
        send(stim.make($urandom_range(8, 2), KIND_DUPLICATE), -1, 1'b0);
      end else begin
        request = stim.make($urandom_range(8, 2), KIND_MATCH);
        case ($urandom_range(4))
          0: send_formed(request, 1, $urandom_range(ref_target_flits(request.count) - 1), 0);
          1: send_formed(request, 2, 0, $urandom_range(3, 1));
          2: begin
            request.count = ($urandom_range(1) == 0) ? 4'd0 : 4'($urandom_range(15, 9));
            send_formed(request, 0, 0, 0);
          end
          default: begin
            pick = $urandom_range(int'(request.count) - 1);
            request.addr[pick] ^= 64'($urandom_range(7, 1));
            send_formed(request, 0, 0, 0);
          end
        endcase
      end
    end
  endtask

  // Mixed traffic in the background until stop_traffic.
  task automatic start_traffic(input int total);
    stop_traffic = 1'b0;
    traffic_done = 1'b0;
    fork
      begin
        send_mixed(total);
        traffic_done = 1'b1;
      end
    join_none
  endtask

  task automatic stop_background();
    stop_traffic = 1'b1;
    while (!traffic_done)
      @(posedge clk);
    stop_traffic = 1'b0;
  endtask

  // APB
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    u_apb.transfer(1'b0, addr, '0, data, slverr);
    if (slverr)
      sb.fail($sformatf("APB read of %h: pslverr", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    logic        slverr;
    u_apb.transfer(1'b1, addr, data, ignored, slverr);
    if (slverr)
      sb.fail($sformatf("APB write of %h to %h: pslverr", data, addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      sb.fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] addr);
    logic [31:0] data;
    logic        slverr;
    u_apb.transfer(write, addr, 32'hffff_ffff, data, slverr);
    if (!slverr)
      sb.fail($sformatf("APB %s of %h: no pslverr", write ? "write" : "read", addr));
    if (!write && data !== 32'b0)
      sb.fail($sformatf("APB read of %h with pslverr returns %h", addr, data));
  endtask

  // Takes a counter snapshot and reads the seven counters.
  task automatic snapshot(output logic [31:0] counters [NUM_COUNTERS]);
    logic [31:0] data;
    int          polls;
    apb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_SNAPSHOT, data);
      if (data[31:1] != '0)
        sb.fail($sformatf("SNAPSHOT reads %h", data));
      polls++;
    end while (data[0] && polls < 40);
    if (data[0])
      sb.fail("SNAPSHOT bit 0 still 1 after 40 reads");
    for (int index = 0; index < NUM_COUNTERS; index++)
      apb_read(REG_COUNTERS + 12'(4 * index), counters[index]);
  endtask

  // Counters against the completions seen since the last rst_n or BIST; retries are returned.
  task automatic check_counters(input string what, output logic [31:0] retries);
    logic [31:0] counters [NUM_COUNTERS];
    logic [31:0] expected [NUM_COUNTERS];
    snapshot(counters);
    for (int index = 0; index < 5; index++)
      expected[index] = 32'(sb.counts[index]);
    expected[5] = 32'(sb.counts[5] + sb.counts[6] + sb.counts[7]);
    for (int index = 0; index < 6; index++)
      if (counters[index] !== expected[index])
        sb.fail($sformatf("%s: counter %0d reads %0d, completions give %0d", what, index, counters[index],
                          expected[index]));
    retries = counters[6];
  endtask

  task automatic set_engines(input logic [31:0] mask);
    apb_write(REG_ENGINE_EN, mask);
    apb_expect(REG_ENGINE_EN, mask & 32'(all_engines), "ENGINE_EN");
    clocks(20);
  endtask

  task automatic set_timeout(input int cycles);
    apb_write(REG_LOCK_TIMEOUT, 32'(cycles));
    apb_expect(REG_LOCK_TIMEOUT, 32'(cycles), "LOCK_TIMEOUT");
    clocks(20);
  endtask

  // TAP
  task automatic tap_data(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    u_tap.data(data_in, bits, data_out);
  endtask

  task automatic check_idcode(input string what);
    logic [31:0] data;
    tap_data(32'h0, 32, data);
    if (data !== IDCODE)
      sb.fail($sformatf("%s: IDCODE reads %h", what, data));
  endtask

  // The specification does not say whether a TMS reset clears BIST_SEL, so its capture is judged only
  // after trst_n or a selection.
  task automatic bist_select(input int macro);
    logic [31:0] captured;
    u_tap.instruction(IR_BIST_SEL);
    tap_data(32'(macro), 5, captured);
    if (bist_sel >= 0 && captured[4:0] !== 5'(bist_sel))
      sb.fail($sformatf("BIST_SEL captures %0d, selected %0d", captured[4:0], bist_sel));
    bist_sel = macro;
    u_tap.instruction(IR_BIST_RUN);
  endtask

  task automatic tap_reset_by_tms();
    u_tap.reset_by_tms();
    bist_sel = -1;
  endtask

  task automatic bist_request(input int macro);
    logic [31:0] captured;
    bist_select(macro);
    tap_data(32'h1, 1, captured);
    if (captured[0] !== 1'b0)
      sb.fail("BIST_RUN captures 1");
    u_tap.instruction(IR_BIST_STATUS);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [31:0] data;
    tap_data(32'h0, 16, data);
    status = data[15:0];
    if (status[15:12] != 4'b0)
      sb.fail($sformatf("BIST_STATUS %h has bits 15:12 set", status));
  endtask

  task automatic bist_wait(input int macro, input int limit, output logic [15:0] status, output bit seen_running,
                          input bit expect_fail = 1'b0, input int fail_address = 0);
    int polls;
    polls = 0;
    seen_running = 1'b0;
    do begin
      bist_status(status);
      if (status[1])
        seen_running = 1'b1;
      polls++;
    end while ((!status[2] || status[1] || status[0]) && polls < limit);
    if (!status[2] || status[1] || status[0])
      sb.fail($sformatf("BIST on macro %0d not done: status %h", macro, status));
    else if (status[3] && !expect_fail)
      sb.fail($sformatf("BIST on macro %0d failed at address %0d", macro, status[11:4]));
    else if (!status[3] && expect_fail)
      sb.fail($sformatf("BIST on macro %0d passed, but word %0d has a stuck bit", macro, fail_address));
    else if (status[3] && status[11:4] != 8'(fail_address))
      sb.fail($sformatf("BIST on macro %0d failed at address %0d, but the stuck bit is in word %0d", macro,
                        status[11:4], fail_address));
  endtask

  // A run on an idle block: its result, and the exact time that req_tready stays low for it.
  task automatic bist_timed(input int macro, input bit expect_fail, input int fail_address);
    logic [15:0] status;
    bit          running;
    int          waited;
    int          expected;
    tready_low = -1;
    bist_request(macro);
    bist_wait(macro, 200, status, running, expect_fail, fail_address);
    if (!running)
      sb.fail($sformatf("BIST on macro %0d never showed running", macro));
    waited = 0;
    while (tready_low < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expected = 10 * macro_depth[macro] + BIST_TREADY_CYCLES;
    if (tready_low != expected)
      sb.fail($sformatf("BIST on macro %0d held req_tready low for %0d cycles, not %0d", macro, tready_low,
                        expected));
  endtask

  // RESETS
  // A reset is held for a whole number of its clock's periods, so that its release has the phase of its
  // assertion and neither falls on a clock edge.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_at = $realtime;
    sb.on_core_reset();
  endtask

  // Between two clk edges, at least a tenth of a period from either.
  task automatic start_core_reset();
    @(posedge clk);
    #(real'($urandom_range(900, 100)) / 1000.0 * period_ns);
    assert_core_reset();
  endtask

  // Waits for req_tready, which rises once the lock banks have cleared after rst_n; checks the clear time.
  task automatic wait_clear(input longint released);
    while (!req_tready && cycle - released < 2000)
      @(posedge clk);
    if (!req_tready)
      sb.fail("req_tready stays low after rst_n");
    else
      clear_cycles = int'(cycle - released);
    if (req_tready && (cycle - released < CLEAR_MIN || cycle - released > CLEAR_MAX))
      sb.fail($sformatf("req_tready rose %0d cycles after rst_n, outside %0d to %0d", cycle - released,
                        CLEAR_MIN, CLEAR_MAX));
  endtask

  task automatic release_core_reset(input int cycles);
    if (core_reset_at + real'(cycles) * period_ns > $realtime)
      #(core_reset_at + real'(cycles) * period_ns - $realtime);
    rst_n = 1'b1;
    wait_clear(cycle);
    for (int index = 0; index < sb.reset_addr.size(); index++)
      sb.reconcile(sb.reset_addr[index], sb.reset_new[index], u_mem.peek(sb.reset_addr[index]));
    sb.reset_addr.delete();
    sb.reset_new.delete();
  endtask

  task automatic hold_presetn(input int cycles);
    presetn = 1'b0;
    #(real'(cycles) * PCLK_NS);
    presetn = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #(real'($urandom_range(900, 100)) / 1000.0 * PCLK_NS);
    hold_presetn(cycles);
  endtask

  // Released with tap_tms high, as the TAP requires.
  task automatic tap_reset(input int cycles);
    #(real'($urandom_range(19000)) / 1000.0);
    trst_n = 1'b0;
    u_tap.hold_reset();
    #(real'(cycles) * TCK_NS);
    trst_n = 1'b1;
    bist_sel = 0;
  endtask

  // The pclk edge that completes the APB access phase in progress.
  task automatic access_edge();
    do
      @(posedge pclk);
    while (!(apb_psel && apb_penable));
  endtask

  // A request already offered when req_tready rises is taken at that edge and commits.
  task automatic first_cycle_access(input string what);
    ref_request_t request;
    longint       accepted_before;
    while (!rst_n)
      @(posedge clk);
    u_req.hold = 1'b1;
    request = stim.make(4, KIND_MATCH);
    send(request, -1, 1'b0);
    accepted_before = u_req.accepted;
    u_req.hold = 1'b0;
    while (!req_tvalid)
      @(negedge clk);
    if (req_tready)
      sb.fail($sformatf("%s: req_tready already high before the first-cycle access", what));
    while (!req_tready)
      @(negedge clk);
    @(negedge clk);
    if (u_req.accepted != accepted_before + 1)
      sb.fail($sformatf("%s: header offered at the first cycle of req_tready was not taken", what));
  endtask

  // Memory of the whole bench against the model.
  task automatic check_memory(input string what);
    int mismatches;
    mismatches = u_mem.compare(sb.model);
    if (mismatches != 0)
      sb.fail($sformatf("%s: %0d memory words differ from the model", what, mismatches));
  endtask

  // CONTENTION GROUPS
  task automatic group_outcome(input int group, input ref_request_t requests [$], output ref_outcome_t outcomes [$]);
    logic [63:0] addr [$];
    logic [63:0] value [$];
    logic [31:0] ids [$];
    foreach (requests[member]) begin
      ids.push_back(requests[member].id);
      for (int target = 0; target < int'(requests[member].count); target++) begin
        addr.push_back(requests[member].addr[target]);
        value.push_back(u_mem.peek(requests[member].addr[target]));
      end
    end
    void'(sb.check_group(group, ids, addr, value, outcomes));
  endtask

  // A fresh stripe whose entry, and the entries of the given stripe offsets, are free.
  function automatic logic [57:0] free_base(input logic [57:0] clear_mask);
    logic [57:0] stripe;
    for (int attempt = 0; attempt < 100; attempt++) begin
      stripe = stim.random_stripe() & ~clear_mask;
      if (sb.stripe_free(stripe) && sb.entry_free(ref_entry({stripe, 6'b0})))
        return stripe;
    end
    return stripe;
  endfunction

  function automatic logic [63:0] word_in(input logic [57:0] stripe);
    return {stripe, 3'($urandom()), 3'b0};
  endfunction

  // ============================================================================================
  // RUNS
  // ============================================================================================

  task automatic run_workload();
    u_mem.latency = 24;
    all_engines = (1 << engines) - 1;
    sb.engine_seen = 0;
    workload_live = 1'b1;
    for (int number = 0; !workload_started || $realtime - workload_start_ns < 2200.0; number++) begin
      if (number == 3000) begin
        sb.fail("workload never reached its steady state");
        break;
      end
      while (u_req.pending() > 12)
        @(posedge clk);
      send(stim.make(8, KIND_MATCH), -1, 1'b0);
    end
    while (u_req.pending() > 0)
      @(posedge clk);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    wait_idle(20000, "workload");
  endtask

  task automatic run_throughput();
    int     total;
    int     first;
    int     last;
    real    interval;
    total = 320;
    first = 80;
    last = 280;
    u_mem.latency = 16;
    u_rsp.times.delete();
    u_rsp.record = 1'b1;
    for (int number = 0; number < total; number++) begin
      while (u_req.pending() > 12)
        @(posedge clk);
      send(stim.make(4, KIND_MATCH), -1, 1'b0);
    end
    wait_idle(20000, "throughput");
    if (u_rsp.times.size() != total) begin
      sb.fail($sformatf("throughput: %0d completions for %0d requests", u_rsp.times.size(), total));
      return;
    end
    interval = real'(u_rsp.times[last] - u_rsp.times[first]) / real'(last - first);
    $display("FIGURE txn_interval_cycles %0.2f", interval);
    $display("FIGURE engines %0d", engines);
    $display("NOTE engine cycles a transaction: %0.1f (goal 104)", interval * real'(engines));
  endtask

  // R1: stripes of one request on one lock entry with other tags, and one with the same tag.
  task automatic self_alias_case(input int count);
    ref_request_t request;
    logic [57:0]  base;
    logic [57:0]  stripes [$];
    logic [63:0]  addr [$];
    base = free_base(58'h0);
    stripes = '{base, base ^ (58'h1 << 11), base ^ (58'h1 << 52), base ^ (58'h1 << 40) ^ 58'h1,
                base ^ (58'h1 << 25), base ^ (58'h1 << 39)};
    foreach (stripes[index]) begin
      ref_lock_t lock;
      ref_lock_t base_lock;
      lock = ref_fold({stripes[index], 6'b0});
      base_lock = ref_fold({base, 6'b0});
      if (lock.bank != base_lock.bank || lock.index != base_lock.index)
        sb.fail("bench fold: alias stripe on another entry");
      if (index > 0 && (lock.tag == base_lock.tag) != (index == 3))
        sb.fail("bench fold: alias stripe tag");
    end
    for (int target = 0; target < count; target++)
      addr.push_back({stripes[target % stripes.size()], 1'(target / stripes.size()), 2'($urandom()), 3'b0});
    addr.shuffle();
    request = stim.on_addresses(addr);
    send(request, -1, 1'b0);
  endtask

  function automatic bit listed(input logic [10:0] entries [$], input logic [10:0] entry);
    foreach (entries[index])
      if (entries[index] == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // R1 at two sorted positions: the stripes at low and high share a lock entry with different tags, and
  // every other stripe has an entry of its own. Bits 33:30 of a stripe give its sorted position and
  // change only the tag.
  task automatic alias_position_case(input int count, input int low, input int high);
    logic [57:0] top;
    logic [57:0] stripe;
    logic [57:0] stripes [$];
    logic [10:0] entries [$];
    logic [63:0] addr [$];
    ref_lock_t   low_lock;
    ref_lock_t   high_lock;
    top = free_base(58'h0);
    for (int slot = 0; slot < count; slot++) begin
      if (slot == high) begin
        stripe = stripes[low];
        stripe[33:30] = 4'(slot);
      end else begin
        do
          stripe = {top[57:34], 4'(slot), 30'($urandom())};
        while (listed(entries, ref_entry({stripe, 6'b0})) || !sb.entry_free(ref_entry({stripe, 6'b0}))
               || !sb.stripe_free(stripe));
      end
      stripes.push_back(stripe);
      entries.push_back(ref_entry({stripe, 6'b0}));
      addr.push_back(word_in(stripe));
    end
    low_lock = ref_fold({stripes[low], 6'b0});
    high_lock = ref_fold({stripes[high], 6'b0});
    if (entries[low] != entries[high] || low_lock.tag == high_lock.tag)
      sb.fail("bench fold: aliasing pair");
    addr.shuffle();
    send(stim.on_addresses(addr), -1, 1'b0);
  endtask

  // Two eight-target requests on two engines, each in its own random order. The second has its own
  // lower half and shares the upper stripes of the first, so both reach the shared stripes after locking
  // others first. Bits 33:30 of a stripe set the order.
  task automatic order_case(input int first, input int second, input int shared, output ref_outcome_t outcomes [$]);
    ref_request_t requests [$];
    logic [57:0]  top;
    logic [57:0]  stripe;
    logic [10:0]  entries [$];
    logic [63:0]  upper [$];
    logic [63:0]  lower [$];
    set_engines(32'((1 << first) | (1 << second)));
    top = free_base(58'h0);
    for (int slot = 0; slot < 16 - shared; slot++) begin
      do
        stripe = {top[57:34], 4'(slot), 30'($urandom())};
      while (listed(entries, ref_entry({stripe, 6'b0})) || !sb.entry_free(ref_entry({stripe, 6'b0}))
             || !sb.stripe_free(stripe));
      entries.push_back(ref_entry({stripe, 6'b0}));
      if (slot < 8 - shared)
        lower.push_back(word_in(stripe));
      else
        upper.push_back(word_in(stripe));
    end
    upper.shuffle();
    requests.push_back(stim.on_addresses(upper));
    upper.sort();
    for (int index = 8 - shared; index < 8; index++)
      lower.push_back(upper[index]);
    lower.shuffle();
    requests.push_back(stim.on_addresses(lower));
    contention_case(requests, 1'b0, 0, outcomes);
  endtask

  // An eight-target request on one engine holds its stripes while its reads are delayed. A single-target
  // request on each of its targets then runs on the other engines with a short lock timeout and an
  // expected value that fails, so it either times out or compares and fails once the holder is done;
  // reaching memory earlier breaks atomicity, which the memory port checks see.
  task automatic held_stripes_case(input int engine);
    ref_request_t holder [$];
    ref_request_t member [$];
    ref_request_t singles [$];
    ref_outcome_t outcomes [$];
    int           group;
    set_engines(32'(1 << engine));
    holder.push_back(stim.make(8, KIND_MATCH));
    for (int target = 0; target < 8; target++)
      u_mem.read_delay[ref_beat(holder[0].addr[target])] = 500;
    group = next_group;
    next_group += 9;
    send(holder[0], group, 1'b0);
    clocks(150);
    apb_write(REG_ENGINE_EN, 32'(all_engines) & ~32'(1 << engine));
    set_timeout(30);
    for (int target = 0; target < 8; target++) begin
      singles.push_back(stim.on_addresses('{holder[0].addr[target]}));
      singles[target].expected[0] = ~singles[target].expected[0];
      send(singles[target], group + 1 + target, 1'b1);
    end
    wait_idle(20000, "held stripes");
    u_mem.read_delay.delete();
    group_outcome(group, holder, outcomes);
    if (outcomes.size() == 1 && outcomes[0].status != REF_COMMITTED)
      sb.fail($sformatf("held stripes on engine %0d: the holder ended %s", engine, outcomes[0].status.name()));
    foreach (singles[target]) begin
      member.delete();
      member.push_back(singles[target]);
      group_outcome(group + 1 + target, member, outcomes);
    end
    set_timeout(1024);
  endtask

  // Four requests that each move one word on by compare-and-swap, sent back to back on four engines.
  task automatic chain_case();
    ref_request_t requests [$];
    ref_request_t request;
    ref_outcome_t outcomes [$];
    logic [63:0]  x;
    logic [63:0]  value;
    int           place;
    int           group;
    group = next_group++;
    for (int member = 0; member < 4; member++) begin
      request = stim.make(7, KIND_MATCH);
      place = $urandom_range(6);
      if (member == 0) begin
        x = request.addr[place];
        value = request.expected[place];
      end
      request.addr[place] = x;
      request.expected[place] = value;
      value = stim.random64();
      request.new_value[place] = value;
      requests.push_back(request);
      send(request, group, 1'b0);
    end
    wait_idle(20000, "compare-and-swap chain");
    group_outcome(group, requests, outcomes);
  endtask

  // Two or three requests on shared addresses, sent back to back; any serial order is accepted.
  task automatic contention_case(input ref_request_t requests [$], input bit allow_timeout, input int gap,
                                 output ref_outcome_t outcomes [$]);
    int group;
    group = next_group++;
    foreach (requests[member]) begin
      send(requests[member], group, allow_timeout);
      if (gap > 0 && member + 1 < requests.size())
        u_req.push_gap(gap);
    end
    wait_idle(20000, $sformatf("contention group %0d", group));
    group_outcome(group, requests, outcomes);
  endtask

  task automatic run_locks();
    ref_request_t requests [$];
    ref_outcome_t outcomes [$];
    ref_request_t request;
    logic [63:0]  x;
    logic [31:0]  retries_before;
    logic [31:0]  retries_after;
    int           timeouts;
    int           commits;
    int           boundary;
    int           low;

    // R1 SELF ALIASING
    check_counters("locks start", retries_before);
    self_alias_case(2);
    wait_idle(5000, "self alias 2");
    self_alias_case(4);
    wait_idle(5000, "self alias 4");
    self_alias_case(8);
    wait_idle(5000, "self alias 8");

    // R1 AT EVERY PAIR OF SORTED POSITIONS, ON EACH ENGINE
    for (int engine = 0; engine < engines; engine++) begin
      set_engines(32'(1 << engine));
      for (int first = 0; first < 7; first++)
        for (int second = first + 1; second < 8; second++) begin
          alias_position_case(8, first, second);
          wait_idle(5000, "aliasing pair in eight targets");
        end
      for (int count = 3; count < 8; count++) begin
        low = $urandom_range(count - 2);
        alias_position_case(count, low, $urandom_range(count - 1, low + 1));
        wait_idle(5000, "aliasing pair");
      end
    end
    set_engines(32'(all_engines));
    check_counters("self alias", retries_after);
    if (retries_after != retries_before)
      sb.fail($sformatf("self-aliasing requests caused %0d lock retries", retries_after - retries_before));

    // DUPLICATES IN ONE REQUEST
    for (int number = 0; number < 12; number++)
      send(stim.make($urandom_range(8, 2), KIND_DUPLICATE), -1, 1'b0);
    request = stim.make(5, KIND_MATCH);
    request.addr[3] = request.addr[0];
    request.addr[4] = request.addr[1];
    send(request, -1, 1'b0);
    request = stim.make(4, KIND_MATCH);
    request.addr[2] = request.addr[1];
    request.addr[3] = request.addr[0];
    send(request, -1, 1'b0);
    wait_idle(5000, "duplicates");

    // SAME ADDRESS IN TWO REQUESTS
    for (int number = 0; number < 4; number++) begin
      requests.delete();
      requests.push_back(stim.make($urandom_range(4, 1), KIND_MATCH));
      request = stim.make($urandom_range(4, 1), KIND_MATCH);
      request.addr[0] = requests[0].addr[0];
      request.expected[0] = requests[0].expected[0];
      requests.push_back(request);
      if (number >= 2) begin
        request = stim.make(2, KIND_MATCH);
        request.addr[1] = requests[0].addr[0];
        request.expected[1] = requests[0].new_value[0];
        requests.push_back(request);
      end
      contention_case(requests, 1'b0, 0, outcomes);
    end

    // X HIGHEST IN THE FIRST REQUEST, THEN X ALONE
    for (int order = 0; order < 2; order++) begin
      requests.delete();
      request = stim.make(3, KIND_MATCH);
      x = request.addr[0];
      for (int target = 1; target < 3; target++)
        if (request.addr[target] > x)
          x = request.addr[target];
      for (int target = 0; target < 3; target++)
        if (request.addr[target] == x) begin
          request.new_value[target] = request.expected[target] + 64'd1;
          requests.push_back(request);
          request = stim.on_addresses('{x});
          request.expected[0] = requests[0].new_value[target];
          request.new_value[0] = requests[0].new_value[target] + 64'd1;
          break;
        end
      if (order == 0)
        requests.push_back(request);
      else
        requests.push_front(request);
      contention_case(requests, 1'b0, 0, outcomes);
    end

    // LOCK ORDER ON EVERY PAIR OF ENGINES
    // Both requests lock in ascending address order, so neither times out.
    if (engines > 1)
      for (int pass = 0; pass < 4 * engines; pass++)
        order_case(pass % engines, (pass + 1 + (pass / engines) % (engines - 1)) % engines, 2 + pass / engines % 2,
                   outcomes);

    // STRIPES HELD THROUGH THE READS, ON EACH ENGINE
    if (engines > 1)
      for (int engine = 0; engine < engines; engine++)
        held_stripes_case(engine);
    set_engines(32'(all_engines));

    // ONE WORD ON FOUR ENGINES
    chain_case();
    chain_case();

    // R2: RELEASE NEAR THE WAITER'S TIMEOUT
    set_timeout(96);
    boundary = -1;
    timeouts = 0;
    commits = 0;
    for (int delay = 0; delay <= 200; delay += 8) begin
      lock_race_case(delay, outcomes);
      if (outcomes.size() == 2 && outcomes[1].status == REF_LOCK_TIMEOUT) begin
        timeouts++;
        if (boundary < 0)
          boundary = delay;
      end else begin
        commits++;
      end
    end
    $display("NOTE lock race: waiter timed out %0d times and committed %0d times, first timeout at delay %0d",
             timeouts, commits, boundary);
    if (timeouts == 0 || commits == 0)
      sb.fail($sformatf("lock race sweep never crossed the timeout (%0d timeouts, %0d commits)", timeouts, commits));
    if (boundary >= 8)
      for (int delay = boundary - 7; delay < boundary; delay++)
        lock_race_case(delay, outcomes);

    // R3: CROSSWISE ALIASING WITH STAGGERED STARTS
    set_timeout(160);
    timeouts = 0;
    for (int gap = 0; gap < 16; gap++) begin
      crosswise_case(gap, outcomes);
      foreach (outcomes[member])
        if (outcomes[member].status == REF_LOCK_TIMEOUT)
          timeouts++;
    end
    $display("NOTE crosswise aliasing: %0d lock timeouts in 16 pairs", timeouts);
    if (timeouts == 0)
      sb.fail("crosswise aliasing never ended in a lock timeout");
    set_timeout(1024);
  endtask

  // A holds stripe S while its read is delayed; B waits on S; C on S then commits cleanly.
  task automatic lock_race_case(input int delay, output ref_outcome_t outcomes [$]);
    ref_request_t requests [$];
    ref_request_t request;
    logic [63:0]  addr;
    request = stim.make(1, KIND_MATCH);
    addr = request.addr[0];
    u_mem.read_delay[ref_beat(addr)] = delay;
    requests.push_back(request);
    request = stim.on_addresses('{addr});
    request.expected[0] = requests[0].new_value[0];
    requests.push_back(request);
    send(requests[0], next_group, 1'b0);
    send(requests[1], next_group, 1'b1);
    next_group++;
    wait_idle(20000, $sformatf("lock race %0d", delay));
    group_outcome(next_group - 1, requests, outcomes);
    u_mem.read_delay.delete();
    if (outcomes.size() == 2 && outcomes[0].status != REF_COMMITTED)
      sb.fail($sformatf("lock race %0d: the holder ended %s", delay, outcomes[0].status.name()));
    send(stim.on_addresses('{addr}), -1, 1'b0);
    wait_idle(5000, "after lock race");
  endtask

  // A on entries X then Y, B on Y then X, with B gap cycles after A.
  task automatic crosswise_case(input int gap, output ref_outcome_t outcomes [$]);
    ref_request_t requests [$];
    logic [57:0]  base;
    logic [57:0]  a_low;
    logic [57:0]  a_high;
    logic [57:0]  b_low;
    logic [57:0]  b_high;
    logic [63:0]  addr [$];
    base = free_base((58'h1 << 20) | (58'h1 << 30) | 58'h1);
    a_low = base;
    a_high = base + 58'h1;
    b_low = a_high ^ (58'h1 << 20);
    b_high = a_low ^ (58'h1 << 30);
    if (ref_entry({b_low, 6'b0}) != ref_entry({a_high, 6'b0}) || ref_entry({b_high, 6'b0}) != ref_entry({a_low, 6'b0})
        || ref_entry({a_low, 6'b0}) == ref_entry({a_high, 6'b0}) || !(a_low < a_high) || !(b_low < b_high))
      sb.fail("bench fold: crosswise stripes wrong");
    requests.push_back(stim.on_addresses('{word_in(a_high), word_in(a_low)}));
    requests.push_back(stim.on_addresses('{word_in(b_low), word_in(b_high)}));
    contention_case(requests, 1'b1, gap, outcomes);
    for (int member = 0; member < 2; member++)
      for (int target = 0; target < 2; target++)
        addr.push_back(requests[member].addr[target]);
    send(stim.on_addresses(addr), -1, 1'b0);
    wait_idle(5000, "after crosswise");
  endtask

  task automatic run_errors();
    ref_request_t request;
    logic [31:0]  retries;

    // MALFORMED
    request = stim.make(1, KIND_MATCH);
    request.count = 4'd0;
    send_formed(request, 0, 0, 0);
    send(stim.make(3, KIND_MATCH), -1, 1'b0);
    request = stim.make(1, KIND_MATCH);
    request.count = 4'd0;
    send_formed(request, 2, 0, 1);
    request = stim.make(8, KIND_MATCH);
    request.count = 4'd9;
    send_formed(request, 0, 0, 0);
    send(stim.make(2, KIND_MATCH), -1, 1'b0);
    request = stim.make(8, KIND_MATCH);
    request.count = 4'd15;
    send_formed(request, 2, 0, 3);
    request = stim.make(3, KIND_MATCH);
    request.addr[1] |= 64'h4;
    send_formed(request, 0, 0, 0);
    request = stim.make(4, KIND_MATCH);
    request.addr[3] |= 64'h1;
    send_formed(request, 0, 0, 0);
    request = stim.make(4, KIND_MATCH);
    send_formed(request, 1, 1, 0);
    send(stim.make(5, KIND_MATCH), -1, 1'b0);
    request = stim.make(5, KIND_MATCH);
    send_formed(request, 1, 0, 0);
    request = stim.make(2, KIND_MATCH);
    send_formed(request, 2, 0, 2);
    send(stim.make(7, KIND_MATCH), -1, 1'b0);
    wait_idle(5000, "malformed");

    // COMPARE FAIL
    for (int number = 0; number < 6; number++)
      send(stim.make($urandom_range(8, 1), KIND_COMPARE_FAIL), -1, 1'b0);
    request = stim.make(6, KIND_MATCH);
    request.expected[2] ^= 64'h10;
    request.expected[5] ^= 64'h10;
    send(request, -1, 1'b0);
    wait_idle(5000, "compare fail");

    // READ ERROR WITH MATCHING DATA
    request = stim.make(4, KIND_MATCH);
    fault_read(request.addr[2]);
    send(request, -1, 1'b0);
    request = stim.make(4, KIND_MATCH);
    request.expected[1] ^= 64'h1;
    fault_read(request.addr[3]);
    send(request, -1, 1'b0);
    request = stim.make(5, KIND_MATCH);
    fault_read(request.addr[4]);
    fault_read(request.addr[1]);
    send(request, -1, 1'b0);
    wait_idle(5000, "read error");
    clear_faults();

    // WRITE ERROR AND RESTORE
    request = stim.make(4, KIND_MATCH);
    fault_write(request.addr[3], 1'b0);
    send(request, -1, 1'b0);
    request = stim.make(4, KIND_MATCH);
    fault_write(request.addr[0], 1'b0);
    send(request, -1, 1'b0);
    request = stim.make(6, KIND_MATCH);
    fault_write(request.addr[2], 1'b0);
    fault_write(request.addr[1], 1'b0);
    send(request, -1, 1'b0);
    wait_idle(5000, "write error");
    clear_faults();

    // WRITE ERROR ON THE LAST OF EIGHT TARGETS, ON EACH ENGINE
    for (int engine = 0; engine < engines; engine++) begin
      set_engines(32'(1 << engine));
      request = stim.make(8, KIND_MATCH);
      fault_write(request.addr[7], 1'b0);
      send(request, -1, 1'b0);
      request = stim.make(8, KIND_MATCH);
      fault_write(request.addr[7], 1'b0);
      fault_write(request.addr[6], 1'b1);
      send(request, -1, 1'b0);
      wait_idle(5000, "write error on target 7");
      clear_faults();
    end
    set_engines(32'(all_engines));

    // RESTORE ERROR
    request = stim.make(4, KIND_MATCH);
    fault_write(request.addr[1], 1'b0);
    fault_write(request.addr[2], 1'b1);
    send(request, -1, 1'b0);
    request = stim.make(3, KIND_MATCH);
    fault_write(request.addr[0], 1'b0);
    fault_write(request.addr[0], 1'b1);
    send(request, -1, 1'b0);
    wait_idle(5000, "restore error");
    clear_faults();

    // TARGETS SHARING A BEAT
    // Each target has its own read and write, which the scoreboard counts against the outcome.
    for (int pass = 0; pass < 4; pass++) begin
      logic [57:0] stripe;
      logic [63:0] addr [$];
      stripe = free_base(58'h0);
      for (int target = 0; target < 4 + 2 * (pass / 2); target++)
        addr.push_back({stripe, 1'(target / 4), 2'(target), 3'b0});
      addr.shuffle();
      request = stim.on_addresses(addr);
      if (pass == 1)
        request.expected[3] ^= 64'h1;
      if (pass == 2)
        fault_write(request.addr[1], 1'b0);
      send(request, -1, 1'b0);
      wait_idle(5000, "targets sharing a beat");
    end
    clear_faults();

    send_mixed(150);
    wait_idle(20000, "errors mixed");
    check_counters("errors", retries);
    if (retries != 0)
      sb.fail($sformatf("%0d lock retries without contention", retries));
  endtask

  function automatic void fault_read(input logic [63:0] addr);
    u_mem.read_fault[ref_beat(addr)] = 1'b1;
    sb.model.read_fault[ref_beat(addr)] = 1'b1;
  endfunction

  function automatic void fault_write(input logic [63:0] addr, input bit restore);
    if (restore) begin
      u_mem.restore_fault[addr] = 1'b1;
      sb.model.restore_fault[addr] = 1'b1;
    end else begin
      u_mem.write_fault[addr] = 1'b1;
      sb.model.write_fault[addr] = 1'b1;
    end
  endfunction

  function automatic void clear_faults();
    u_mem.clear_faults();
    sb.model.read_fault.delete();
    sb.model.write_fault.delete();
    sb.model.restore_fault.delete();
  endfunction

  task automatic run_capacity();
    longint accepted;
    int     still;

    // FILL CONTEXTS AND COMPLETION QUEUE
    u_rsp.hold_low = 1'b1;
    u_mem.latency = 8;
    u_mem.ready_percent = 70;
    traffic_done = 1'b0;
    fork
      begin
        send_many(120, 1, 2, 10);
        traffic_done = 1'b1;
      end
    join_none
    still = 0;
    accepted = u_req.accepted;
    while (still < 400) begin
      @(posedge clk);
      if (u_req.accepted == accepted)
        still++;
      else
        still = 0;
      accepted = u_req.accepted;
    end
    $display("NOTE with rsp_tready low the block holds %0d requests, %0d flits beyond its capacity",
             sb.outstanding(), sb.max_beyond);
    if (sb.outstanding() < REF_CONTEXTS + REF_QUEUE_DEPTH || req_tready)
      sb.fail($sformatf("with rsp_tready low the block holds %0d requests (req_tready %0b), expected at least %0d",
                        sb.outstanding(), req_tready, REF_CONTEXTS + REF_QUEUE_DEPTH));
    if (u_mem.busy() != 0 || mem_arvalid || mem_awvalid)
      sb.fail("memory port still busy with every completion blocked");
    u_rsp.hold_low = 1'b0;
    u_rsp.ready_percent = 50;
    while (!traffic_done)
      @(posedge clk);
    wait_idle(20000, "capacity");

    // RANDOM BACK-PRESSURE EVERYWHERE
    u_mem.ready_percent = 60;
    u_mem.latency = 12;
    u_rsp.ready_percent = 60;
    u_req.idle_percent = 30;
    fork
      send_mixed(500);
      begin
        repeat (6) begin
          clocks($urandom_range(1500, 500));
          u_rsp.hold_low = 1'b1;
          clocks($urandom_range(600, 200));
          u_rsp.hold_low = 1'b0;
        end
      end
    join
    wait_idle(20000, "back-pressure");
    u_mem.ready_percent = 100;
    u_rsp.ready_percent = 100;
    u_req.idle_percent = 0;
  endtask

  task automatic run_apb();
    logic [31:0]  retries;
    logic [11:0]  unlisted [$];
    ref_request_t request;

    // RESET VALUES
    apb_expect(REG_VERSION, VERSION, "reset");
    apb_expect(REG_ENGINE_EN, 32'(all_engines), "reset");
    apb_expect(REG_LOCK_TIMEOUT, 32'd1024, "reset");
    apb_expect(REG_STATUS, 32'h1, "idle");
    apb_expect(REG_SNAPSHOT, 32'h0, "reset");
    for (int index = 0; index < NUM_COUNTERS; index++)
      apb_expect(REG_COUNTERS + 12'(4 * index), 32'h0, "reset counter");
    apb_expect(12'h00b, 32'd1024, "byte address bits 1:0 ignored");

    // PSLVERR
    unlisted = '{12'h014, 12'h018, 12'h01c, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
    foreach (unlisted[index]) begin
      apb_refused(1'b0, unlisted[index]);
      apb_refused(1'b1, unlisted[index]);
    end
    apb_refused(1'b1, REG_VERSION);
    apb_refused(1'b1, REG_STATUS);
    for (int index = 0; index < NUM_COUNTERS; index++)
      apb_refused(1'b1, REG_COUNTERS + 12'(4 * index));
    apb_expect(REG_VERSION, VERSION, "after refused write");
    apb_expect(REG_STATUS, 32'h1, "after refused write");

    // READ AND WRITE
    set_timeout(32'h1234);
    set_timeout(32'hedcb);
    apb_write(REG_LOCK_TIMEOUT, 32'hdead_0400);
    apb_expect(REG_LOCK_TIMEOUT, 32'h0000_0400, "LOCK_TIMEOUT upper bits");
    apb_write(REG_SNAPSHOT, 32'hffff_fffe);
    apb_expect(REG_SNAPSHOT, 32'h0, "SNAPSHOT upper bits");
    set_timeout(1024);
    apb_write(REG_ENGINE_EN, 32'hffff_ffff);
    apb_expect(REG_ENGINE_EN, 32'(all_engines), "ENGINE_EN upper bits");

    // ENGINE ENABLE
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] mask;
      mask = (pass == 0) ? 32'h5555 & 32'(all_engines) : (pass == 1) ? 32'(1 << (engines - 1)) : 32'h6;
      set_engines(mask);
      sb.engine_seen = 0;
      send_many(3 * engines, 4, 8, 10);
      wait_idle(20000, "engine enable");
      if (32'(sb.engine_seen) != mask)
        sb.fail($sformatf("ENGINE_EN %h: engines %h did the work", mask, sb.engine_seen));
    end
    set_engines(32'(all_engines));
    fork
      send_many(6 * engines, 4, 8, 0);
      begin
        clocks(100);
        apb_write(REG_ENGINE_EN, 32'(all_engines) & ~32'h1);
      end
    join
    wait_idle(20000, "engine disabled while busy");
    sb.engine_seen = 0;
    send_many(3 * engines, 4, 8, 0);
    wait_idle(20000, "engine 0 disabled");
    if (sb.engine_seen[0])
      sb.fail("disabled engine 0 took new work");

    // ENGINE BUSY BITS
    // The status bits lag the core by a few pclk cycles, so each read waits well past a change.
    for (int engine = 0; engine < engines; engine++) begin
      set_engines(32'(1 << engine));
      request = stim.make(1, KIND_MATCH);
      u_mem.read_delay[ref_beat(request.addr[0])] = 400;
      send(request, -1, 1'b0);
      clocks(150);
      apb_expect(REG_STATUS, 32'h1 | 32'(1 << (8 + engine)), $sformatf("engine %0d holding a request", engine));
      wait_idle(5000, "engine busy");
      u_mem.read_delay.delete();
      clocks(40);
      apb_expect(REG_STATUS, 32'h1, "engines idle again");
    end
    set_engines(32'(all_engines));
    check_counters("uncontended", retries);
    if (retries != 0)
      sb.fail($sformatf("%0d lock retries without contention", retries));

    // LOCK TIMEOUT AND STATUS
    set_timeout(40);
    timeout_case(1'b1, "LOCK_TIMEOUT 40");
    set_timeout(2000);
    timeout_case(1'b0, "LOCK_TIMEOUT 2000");
    set_timeout(16'h2008);
    timeout_case(1'b0, "LOCK_TIMEOUT 2008h");
    set_timeout(1024);
    apb_expect(REG_STATUS, 32'h1, "idle after contention");
    check_counters("contention", retries);
    if (retries == 0)
      sb.fail("no lock retries counted for a waiting request");
    send_mixed(40);
    wait_idle(20000, "counters");
    check_counters("mixed", retries);
  endtask

  // A holds a stripe while its read is delayed by 600 cycles and B waits on it, so B times out
  // exactly when the core's lock timeout is below that.
  task automatic timeout_case(input bit expect_timeout, input string what);
    ref_request_t requests [$];
    ref_outcome_t outcomes [$];
    ref_request_t request;
    logic [63:0]  addr;
    logic [31:0]  data;
    request = stim.make(1, KIND_MATCH);
    addr = request.addr[0];
    u_mem.read_delay[ref_beat(addr)] = 600;
    requests.push_back(request);
    request = stim.on_addresses('{addr});
    request.expected[0] = requests[0].new_value[0];
    requests.push_back(request);
    send(requests[0], next_group, 1'b0);
    send(requests[1], next_group, 1'b1);
    next_group++;
    clocks(200);
    apb_read(REG_STATUS, data);
    if (data[1:0] != 2'b01 || data[8] != 1'b1)
      sb.fail($sformatf("%s: STATUS %h while engine 0 holds a lock", what, data));
    wait_idle(20000, what);
    group_outcome(next_group - 1, requests, outcomes);
    u_mem.read_delay.delete();
    if (outcomes.size() == 2 && outcomes[1].status != (expect_timeout ? REF_LOCK_TIMEOUT : REF_COMMITTED))
      sb.fail($sformatf("%s: waiter ended %s", what, outcomes[1].status.name()));
  endtask

  task automatic run_bist();
    logic [15:0]  status;
    logic [31:0]  data;
    logic [31:0]  retries;
    bit           running;
    int           waited;
    longint       activity;
    longint       accepted;
    int           none [3];
    int           polls;

    none[0] = 17;
    none[1] = $urandom_range(30, 18);
    none[2] = 31;

    // TAP
    check_idcode("after trst_n");
    u_tap.instruction(IR_IDCODE);
    check_idcode("IDCODE instruction");
    u_tap.instruction(IR_BYPASS);
    tap_data(32'h0000_00b5, 8, data);
    if (data[7:0] !== 8'h6a)
      sb.fail($sformatf("BYPASS shifts b5 out as %h", data[7:0]));
    u_tap.instruction(4'h9);
    tap_data(32'h0000_00c3, 8, data);
    if (data[7:0] !== 8'h86)
      sb.fail($sformatf("unused instruction does not select BYPASS: %h", data[7:0]));
    tap_reset_by_tms();
    check_idcode("after TMS reset");

    // PAUSE STATES AND EMPTY SCANS
    // An empty instruction scan loads the captured 0001, IDCODE; an empty data scan writes back the
    // captured value, so BIST_SEL keeps its value and BIST_RUN starts nothing.
    u_tap.instruction(IR_IDCODE, 2);
    u_tap.data(32'h0, 32, data, 13);
    if (data !== IDCODE)
      sb.fail($sformatf("IDCODE read with a pause reads %h", data));
    u_tap.instruction(IR_BYPASS, 1);
    u_tap.empty_scan(1'b1);
    check_idcode("empty instruction scan");
    bist_select(5);
    u_tap.instruction(IR_BIST_SEL);
    u_tap.empty_scan(1'b0);
    u_tap.instruction(IR_BIST_RUN);
    u_tap.empty_scan(1'b0);
    u_tap.instruction(IR_BIST_STATUS);
    bist_status(status);
    if (status[1:0] != 2'b00)
      sb.fail($sformatf("empty scan of BIST_RUN started BIST: status %h", status));

    // MARCH C- ON EACH MACRO
    for (int macro = 0; macro < 17; macro++) begin
      send_many(4, 1, 8, 20);
      wait_idle(5000, "before BIST");
      activity = u_mem.reads + u_mem.writes;
      bist_timed(macro, 1'b0, 0);
      if (u_mem.reads + u_mem.writes != activity)
        sb.fail("memory port active during BIST");
      sb.clear_counts();
      check_counters("after BIST", retries);
    end

    // TRAFFIC RIGHT AFTER BIST ON THE COMPLETION QUEUE
    bist_timed(16, 1'b0, 0);
    sb.clear_counts();
    send_many(6, 1, 8, 20);
    wait_idle(5000, "traffic after BIST on the completion queue");
    check_counters("traffic after BIST on the completion queue", retries);

    // STATUS DURING A RUN AND ACROSS PRESETN
    // presetn leaves the core alone, so the run goes on and STATUS shows it again after the reset.
    bist_request(9);
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (!data[1] && polls < 200);
    if (!data[1] || data[31:8] != '0)
      sb.fail($sformatf("STATUS %h during BIST on macro 9", data));
    apb_reset(PRESET_CYCLES);
    repeat (6)
      @(posedge pclk);
    apb_read(REG_STATUS, data);
    if (!data[1])
      sb.fail($sformatf("STATUS %h after presetn during BIST", data));
    bist_wait(9, 200, status, running);
    clocks(CLEAR_MAX + 40);
    apb_expect(REG_STATUS, 32'h1, "after BIST on macro 9");
    sb.clear_counts();

    // NUMBERS THAT SELECT NO MACRO, IN MID-TRAFFIC
    // Done at once, and the requests and counters are kept.
    foreach (none[index]) begin
      start_traffic(40);
      clocks(100);
      bist_request(none[index]);
      bist_status(status);
      if (status[3:0] !== 4'b0100)
        sb.fail($sformatf("BIST on number %0d: status %h, not done at once", none[index], status));
      while (!traffic_done)
        @(posedge clk);
      wait_idle(20000, "BIST on no macro");
      check_counters($sformatf("after BIST on number %0d", none[index]), retries);
    end

    // R5: BIST REQUESTED IN MID-TRAFFIC WITH COMPLETIONS BLOCKED
    u_mem.latency = 16;
    for (int pass = 0; pass < 4; pass++) begin
      u_rsp.hold_low = 1'b1;
      bist_select(16);
      fork
        tap_data(32'h1, 1, data);
        begin
          clocks(40 + 9 * pass);
          for (int number = 0; number < 40; number++)
            send(stim.make($urandom_range(2, 1), KIND_MATCH), -1, 1'b0);
        end
      join
      u_tap.instruction(IR_BIST_STATUS);
      bist_status(status);
      if (!status[0] || status[1])
        sb.fail($sformatf("BIST_STATUS %h: not waiting while completions are blocked", status));
      accepted = u_req.accepted;
      clocks(100);
      if (u_req.accepted != accepted || req_tready)
        sb.fail("ingress still takes flits while a BIST start is pending");
      if (sb.parser.open || sb.parser.dropping)
        sb.fail("ingress stopped inside a packet for BIST");
      u_rsp.hold_low = 1'b0;
      waited = 0;
      while (sb.txns.size() != 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (sb.txns.size() != 0)
        sb.fail("requests taken before BIST did not complete");
      bist_wait(16, 200, status, running);
      wait_idle(20000, "after mid-traffic BIST");
    end

    // R6 AND TRST_N DURING A RUN
    bist_request(10);
    first_cycle_access("after BIST");
    bist_wait(10, 200, status, running);
    wait_idle(5000, "first access after BIST");
    bist_request(12);
    clocks(200);
    tap_reset(TRST_CYCLES);
    u_tap.move(1'b0);
    check_idcode("trst_n during BIST");
    u_tap.instruction(IR_BIST_STATUS);
    bist_wait(12, 200, status, running);
    send_many(10, 1, 8, 10);
    wait_idle(5000, "after trst_n BIST");
  endtask

  // MARCH C- WITH STUCK BITS
  function automatic bit text_in(input string path, input string text);
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit touches_stuck_entry(input ref_request_t request);
    for (int target = 0; target < int'(request.count); target++)
      for (int bank = 0; bank < 8; bank++)
        if (stuck[bank] && ref_entry(request.addr[target]) == {8'(stuck_address), 3'(bank)})
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_bist_fault();
    string        master;
    string        text;
    int           found;
    ref_request_t request;
    logic [31:0]  retries;

    master = "";
    text = "";
    void'($value$plusargs("stuck_macro=%s", master));
    void'($value$plusargs("stuck_instance=%s", text));
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    found = 0;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      stuck[macro] = macro_master[macro] == master || (text.len() > 0 && text_in(macro_path[macro], text));
      if (stuck[macro]) begin
        found++;
        $display("NOTE macro %0d has a stuck bit in word %0d", macro, stuck_address);
        if (stuck_address >= macro_depth[macro])
          sb.fail($sformatf("stuck word %0d is beyond macro %0d", stuck_address, macro));
      end
    end
    if (found == 0)
      sb.fail("no macro has a stuck bit: +stuck_macro or +stuck_instance selects none");

    // EVERY MACRO, THEN THE FAULTY ONES AGAIN
    // Each result must belong to its own macro alone: a good macro passes also right after a faulty one,
    // and a faulty one fails again, at its stuck word, after all the others have run.
    for (int macro = 0; macro < NUM_MACROS; macro++)
      bist_timed(macro, stuck[macro], stuck_address);
    for (int macro = NUM_MACROS - 1; macro >= 0; macro--)
      if (stuck[macro]) begin
        bist_timed(macro, 1'b1, stuck_address);
        bist_timed((macro + 1) % NUM_MACROS, stuck[(macro + 1) % NUM_MACROS], stuck_address);
      end

    // TRAFFIC THROUGH EVERY COMPLETION QUEUE ENTRY
    // Completions are held back until the queue is full, so every entry is written and read. The requests
    // keep off a stuck lock entry, and their IDs carry the stuck value where the queue stores that ID bit.
    sb.clear_counts();
    u_rsp.hold_low = 1'b1;
    for (int number = 0; number < 40; number++) begin
      do
        request = stim.make($urandom_range(4, 1), KIND_MATCH);
      while (touches_stuck_entry(request));
      if (stuck[16] && stuck_bit < 32)
        request.id[stuck_bit] = 1'(stuck_value);
      send(request, -1, 1'b0);
    end
    while (u_req.pending() > 0)
      @(posedge clk);
    clocks(2000);
    u_rsp.hold_low = 1'b0;
    wait_idle(20000, "traffic through the completion queue");
    check_counters("traffic through the completion queue", retries);
  endtask

  task automatic run_resets();
    logic [31:0] retries;

    // RST_N ALONE IN MID-TRAFFIC
    set_timeout(777);
    for (int pass = 0; pass < 3; pass++) begin
      u_mem.latency = 16;
      start_traffic(60);
      clocks($urandom_range(400, 60));
      stop_background();
      start_core_reset();
      fork
        first_cycle_access("rst_n");
        release_core_reset(RST_CYCLES);
      join
      wait_idle(5000, "after rst_n");
      apb_expect(REG_LOCK_TIMEOUT, 32'd777, "APB kept through rst_n");
      check_counters("after rst_n", retries);
    end

    // LOCK_TIMEOUT RELOADED INTO THE CORE AFTER RST_N
    set_timeout(40);
    start_core_reset();
    release_core_reset(RST_CYCLES);
    timeout_case(1'b1, "LOCK_TIMEOUT 40 after rst_n");
    set_timeout(777);

    // PRESETN ALONE IN MID-TRAFFIC
    for (int pass = 0; pass < 2; pass++) begin
      fork
        send_mixed(60);
        begin
          clocks($urandom_range(300, 50));
          apb_reset(PRESET_CYCLES);
          apb_expect(REG_LOCK_TIMEOUT, 32'd1024, "first access after presetn");
          apb_expect(REG_ENGINE_EN, 32'(all_engines), "after presetn");
        end
      join
      wait_idle(20000, "after presetn");
      check_counters("after presetn", retries);
      set_timeout(777);
    end

    // TRST_N ALONE IN MID-TRAFFIC
    fork
      send_mixed(40);
      begin
        clocks($urandom_range(200, 50));
        tap_reset(TRST_CYCLES);
        u_tap.move(1'b0);
        check_idcode("first access after trst_n");
      end
    join
    wait_idle(20000, "after trst_n");

    // ALL THREE AT THEIR MINIMUM LENGTHS
    start_traffic(40);
    clocks($urandom_range(300, 80));
    stop_background();
    start_core_reset();
    fork
      apb_reset(PRESET_CYCLES);
      tap_reset(TRST_CYCLES);
      release_core_reset(RST_CYCLES);
    join
    u_tap.move(1'b0);
    check_idcode("after all resets");
    apb_expect(REG_LOCK_TIMEOUT, 32'd1024, "after all resets");
    send_mixed(30);
    wait_idle(20000, "after all resets");
    check_counters("after all resets", retries);
  endtask

  // Resets asserted in each core cycle of a crossing between clocks.
  task automatic run_crossings();
    logic [31:0] retries;
    logic [31:0] ignored;
    logic        slverr;
    int          single;

    for (int offset = 0; offset < 24; offset++) begin
      // ENGINE_EN UNDER RST_N
      single = offset % engines;
      send_many(2, 1, 4, 0);
      wait_idle(5000, "crossing traffic");
      fork
        u_apb.transfer(1'b1, REG_ENGINE_EN, 32'(1 << single), ignored, slverr);
        begin
          access_edge();
          clocks(offset);
          #(period_ns / 8.0);
          assert_core_reset();
        end
      join
      release_core_reset(RST_CYCLES);
      apb_expect(REG_ENGINE_EN, 32'(1 << single), "ENGINE_EN kept through rst_n");
      sb.engine_seen = 0;
      send_many(2, 1, 4, 0);
      wait_idle(5000, "engine enable reloaded after rst_n");
      if (sb.engine_seen != (1 << single))
        sb.fail($sformatf("crossing %0d: engines %h worked after rst_n with ENGINE_EN %h", offset, sb.engine_seen,
                          1 << single));
      single = (offset + 1) % engines;
      set_engines(32'(1 << single));
      sb.engine_seen = 0;
      send_many(4, 1, 4, 0);
      wait_idle(5000, "engine enable after rst_n");
      if (sb.engine_seen != (1 << single))
        sb.fail($sformatf("crossing %0d: engines %h worked with ENGINE_EN %h", offset, sb.engine_seen, 1 << single));

      // ENGINE_EN UNDER PRESETN
      fork
        u_apb.transfer(1'b1, REG_ENGINE_EN, 32'(1 << offset % engines), ignored, slverr);
        begin
          access_edge();
          clocks(offset);
          #(period_ns / 8.0);
          hold_presetn(PRESET_CYCLES);
        end
      join
      apb_expect(REG_ENGINE_EN, 32'(all_engines), "ENGINE_EN after presetn");
      clocks(20);
      sb.engine_seen = 0;
      send_many(2 * engines, 8, 8, 0);
      wait_idle(20000, "engines after presetn");
      if (sb.engine_seen != all_engines)
        sb.fail($sformatf("crossing %0d: after presetn only engines %h worked", offset, sb.engine_seen));

      // SNAPSHOT UNDER RST_N AND UNDER PRESETN
      fork
        u_apb.transfer(1'b1, REG_SNAPSHOT, 32'h1, ignored, slverr);
        begin
          access_edge();
          clocks(offset);
          #(period_ns / 8.0);
          assert_core_reset();
        end
      join
      release_core_reset(RST_CYCLES);
      send_many(3, 1, 4, 30);
      wait_idle(5000, "snapshot after rst_n");
      check_counters($sformatf("snapshot crossing %0d under rst_n", offset), retries);
      fork
        u_apb.transfer(1'b1, REG_SNAPSHOT, 32'h1, ignored, slverr);
        begin
          access_edge();
          clocks(offset);
          #(period_ns / 8.0);
          hold_presetn(PRESET_CYCLES);
        end
      join
      send_many(2, 1, 4, 0);
      wait_idle(5000, "snapshot after presetn");
      check_counters($sformatf("snapshot crossing %0d under presetn", offset), retries);
    end
    set_engines(32'(all_engines));
  endtask

  // Faults stay on their words, in the model too, so later requests on them fail alike.
  task automatic run_random();
    logic [31:0] retries;
    fault_percent = 4;
    u_mem.latency = 10;
    u_mem.ready_percent = 80;
    u_rsp.ready_percent = 80;
    u_req.idle_percent = 20;
    fork
      send_mixed(1200);
      begin
        repeat (8) begin
          clocks($urandom_range(2000, 800));
          apb_write(REG_ENGINE_EN, 32'($urandom()) & 32'(all_engines) | 32'h1);
        end
        apb_write(REG_ENGINE_EN, 32'(all_engines));
      end
    join
    wait_idle(20000, "random");
    check_counters("random", retries);
  endtask

  // ============================================================================================
  // MAIN
  // ============================================================================================

  // One process a run keeps each one's code apart, which keeps the simulator's build short.
  initial begin
    wait (start_run);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "throughput") begin
      run_throughput();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "locks") begin
      run_locks();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "errors") begin
      run_errors();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "capacity") begin
      run_capacity();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "apb") begin
      run_apb();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "bist") begin
      run_bist();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "bist_fault") begin
      run_bist_fault();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "crossings") begin
      run_crossings();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (start_run);
    if (test_name == "random") begin
      run_random();
      run_finished = 1'b1;
    end
  end

  initial begin
    logic [31:0] data;
    int          rst_cycles;
    int          preset_cycles;
    int          trst_cycles;
    longint      first_release;
    $timeformat(-9, 1, "", 0);
    sb = scoreboard;
    stim = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    u_apb.judge_timing = test_name == "resets" || test_name == "crossings";
    if (u_apb.judge_timing) begin
      quiet_from = 3;
      quiet_until = 4;
    end
    scan_in = $urandom();

    // FIRST RESET, FROM THE RANDOM START
    // Asserted after time 0, so that the reset synchronizers see the falling edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    rst_cycles = (test_name == "resets") ? RST_CYCLES : 16;
    preset_cycles = (test_name == "resets") ? PRESET_CYCLES : 6;
    trst_cycles = (test_name == "resets") ? TRST_CYCLES : 3;
    fork
      begin
        #(real'(rst_cycles) * period_ns);
        rst_n = 1'b1;
        first_release = cycle;
      end
      begin
        #(real'(preset_cycles) * PCLK_NS);
        presetn = 1'b1;
      end
      begin
        #(real'(trst_cycles) * TCK_NS);
        trst_n = 1'b1;
      end
    join
    if (test_name == "resets")
      u_tap.move(1'b0);
    else
      tap_reset_by_tms();
    wait_clear(first_release);
    apb_read(REG_ENGINE_EN, data);
    engines = $countones(data);
    all_engines = (1 << engines) - 1;
    sb.engines = engines;
    if (data != 32'(all_engines) || engines < 1 || engines > 9)
      sb.fail($sformatf("ENGINE_EN reset value %h is not the engine mask", data));
    apb_expect(REG_VERSION, VERSION, "VERSION");
    $display("NOTE run %s, seed %0d, %0d engines, clk %0.3f ns, pready %0d pclk edges after presetn", test_name,
             seed, engines, period_ns, u_apb.rise_cycles);

    if (!(test_name inside {"workload", "throughput", "locks", "errors", "capacity", "apb", "bist", "bist_fault",
                            "resets", "crossings", "random"})) begin
      sb.fail($sformatf("no run named %s", test_name));
      run_finished = 1'b1;
    end
    start_run = 1'b1;
    wait (run_finished);

    // END OF RUN
    wait_idle(20000, "end of run");
    check_memory("end of run");
    $display("NOTE %0d completions, %0d reads, %0d writes, %0d core cycles", u_rsp.received, u_mem.reads,
             u_mem.writes, cycle);
    $display("NOTE most requests without completion %0d, lock clear %0d cycles", sb.max_outstanding, clear_cycles);
    if (quiet_violations > 0)
      $display("NOTE %0d core edges under rst_n with a port active", quiet_violations);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", sb.errors);
    $finish;
  end

endmodule
