// Vector compare-and-swap engine of the SmartNIC.
module marlin_cas
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST STREAM
  input  logic         req_tvalid,
  output logic         req_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] req_tdata,               // bits 511:384 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         req_tlast,

  // COMPLETION STREAM
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [63:0]  rsp_tdata,

  // MEMORY PORT
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [3:0]   mem_awid,
  output logic [63:0]  mem_awaddr,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [255:0] mem_wdata,
  output logic [31:0]  mem_wstrb,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [3:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [3:0]   mem_arid,
  output logic [63:0]  mem_araddr,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [3:0]   mem_rid,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,                 // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int N = NUM_ENGINES;

  // The chains are stitched after placement, where scan_out is also gated by scan_mode
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic func_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // TEST AND BIST CONTROL
  logic                 bist_start_request;
  logic [MACRO_W-1:0]   bist_start_select;
  logic                 bist_start_ack;
  logic                 bist_waiting;
  logic                 bist_running;
  logic                 bist_done;
  logic                 bist_failed;
  logic [7:0]           bist_address;
  logic                 bist_hold;
  bist_cmd_t            bist_cmd;
  logic [NUM_MACROS-1:0] bist_fail;
  logic                 ingress_idle;
  logic                 contexts_free;
  logic                 completion_empty;

  tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .start_request  (bist_start_request),
    .start_select   (bist_start_select),
    .start_ack      (bist_start_ack),
    .status_waiting (bist_waiting),
    .status_running (bist_running),
    .status_done    (bist_done),
    .status_fail    (bist_failed),
    .status_address (bist_address)
  );

  mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_request    (bist_start_request),
    .start_select     (bist_start_select),
    .start_ack        (bist_start_ack),
    .status_waiting   (bist_waiting),
    .status_running   (bist_running),
    .status_done      (bist_done),
    .status_fail      (bist_failed),
    .status_address   (bist_address),
    .bist_hold        (bist_hold),
    .ingress_idle     (ingress_idle),
    .contexts_free    (contexts_free),
    .completion_empty (completion_empty),
    .func_rst_n       (func_rst_n),
    .bist_cmd         (bist_cmd),
    .bist_fail        (bist_fail)
  );

  // CONFIGURATION AND COUNTERS
  /* verilator lint_off UNUSEDSIGNAL */
  core_cfg_t core_cfg;                          // enables above NUM_ENGINES are unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic      event_valid;
  status_e   event_status;
  logic [N-1:0] lock_retry;
  logic [N-1:0] engine_idle;
  logic [N-1:0] engine_busy_q;
  logic      banks_ready;

  // Status bits leave from flops, since each goes to a synchronizer
  always_ff @(posedge clk) begin
    engine_busy_q <= ~engine_idle;
  end

  apb_regs #(
    .NUM_ENGINES (N)
  ) u_apb_regs (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .func_rst_n   (func_rst_n),
    .core_cfg     (core_cfg),
    .cpl_valid    (event_valid),
    .cpl_status   (event_status),
    .lock_retry   (lock_retry),
    .core_ready   (banks_ready),
    .bist_running (bist_running),
    .engine_busy  (engine_busy_q)
  );

  // INGRESS
  logic             ctx_wr_valid;
  logic [CTX_W+1:0] ctx_wr_entry;
  target_t          ctx_wr_even;
  target_t          ctx_wr_odd;
  logic             hdr_wr_valid;
  logic [CTX_W-1:0] hdr_wr_ctx;
  header_t          hdr_wr_header;
  logic             ready_valid;
  logic             ready_take;
  logic [CTX_W-1:0] ready_ctx;
  logic             ready_malformed;
  logic             free_valid;
  logic [CTX_W-1:0] free_ctx;

  ingress u_ingress (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .test_en         (scan_en),
    .req_tvalid      (req_tvalid),
    .req_tready      (req_tready),
    .req_tdata       (req_tdata[383:0]),
    .req_tlast       (req_tlast),
    .banks_ready     (banks_ready),
    .bist_hold       (bist_hold),
    .ingress_idle    (ingress_idle),
    .contexts_free   (contexts_free),
    .ctx_wr_valid    (ctx_wr_valid),
    .ctx_wr_entry    (ctx_wr_entry),
    .ctx_wr_even     (ctx_wr_even),
    .ctx_wr_odd      (ctx_wr_odd),
    .hdr_wr_valid    (hdr_wr_valid),
    .hdr_wr_ctx      (hdr_wr_ctx),
    .hdr_wr_header   (hdr_wr_header),
    .ready_valid     (ready_valid),
    .ready_take      (ready_take),
    .ready_ctx       (ready_ctx),
    .ready_malformed (ready_malformed),
    .free_valid      (free_valid),
    .free_ctx        (free_ctx)
  );

  // CONTEXT STORE
  logic [N-1:0]             ctx_rd_valid;
  logic [N-1:0]             ctx_rd_ready;
  logic [N-1:0][CTX_W+1:0]  ctx_rd_entry;
  logic [N-1:0]             ctx_rd_data_valid;
  target_t                  ctx_rd_even;
  target_t                  ctx_rd_odd;
  logic                     hdr_rd_valid;
  logic [CTX_W-1:0]         hdr_rd_ctx;
  header_t                  hdr_rd_header;

  ctx_store #(
    .NUM_ENGINES (N)
  ) u_ctx_store (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .wr_valid      (ctx_wr_valid),
    .wr_entry      (ctx_wr_entry),
    .wr_even       (ctx_wr_even),
    .wr_odd        (ctx_wr_odd),
    .hdr_wr_valid  (hdr_wr_valid),
    .hdr_wr_ctx    (hdr_wr_ctx),
    .hdr_wr_header (hdr_wr_header),
    .rd_valid      (ctx_rd_valid),
    .rd_ready      (ctx_rd_ready),
    .rd_entry      (ctx_rd_entry),
    .rd_data_valid (ctx_rd_data_valid),
    .rd_even       (ctx_rd_even),
    .rd_odd        (ctx_rd_odd),
    .hdr_rd_valid  (hdr_rd_valid),
    .hdr_rd_ctx    (hdr_rd_ctx),
    .hdr_rd_header (hdr_rd_header),
    .bist_cmd      (bist_cmd),
    .bist_fail     (bist_fail[14:8])
  );

  // DISPATCHER
  logic [N-1:0]     start_valid;
  logic [CTX_W-1:0] start_ctx;
  header_t          start_header;
  logic [N:0]       cpl_valid;                  // engines, then the dispatcher
  logic [N:0]       cpl_ready;
  cpl_t [N:0]       cpl;
  logic [N:0][CTX_W-1:0] cpl_ctx;

  dispatcher #(
    .NUM_ENGINES (N)
  ) u_dispatcher (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .ready_valid     (ready_valid),
    .ready_take      (ready_take),
    .ready_ctx       (ready_ctx),
    .ready_malformed (ready_malformed),
    .hdr_rd_valid    (hdr_rd_valid),
    .hdr_rd_ctx      (hdr_rd_ctx),
    .hdr_rd_header   (hdr_rd_header),
    .engine_idle     (engine_idle),
    .engine_en       (core_cfg.engine_en[N-1:0]),
    .start_valid     (start_valid),
    .start_ctx       (start_ctx),
    .start_header    (start_header),
    .cpl_valid       (cpl_valid[N]),
    .cpl_ready       (cpl_ready[N]),
    .cpl             (cpl[N]),
    .cpl_ctx         (cpl_ctx[N])
  );

  // ENGINES
  logic [N-1:0]              lock_req_valid;
  logic [N-1:0]              lock_req_ready;
  lock_req_t [N-1:0]         lock_req;
  logic [N-1:0]              lock_rsp_valid;
  lock_rsp_t [N-1:0]         lock_rsp;
  logic [N-1:0]              ar_valid;
  logic [N-1:0]              ar_ready;
  logic [N-1:0][ADDR_W-1:0]  ar_addr;
  logic [N-1:0][TGT_W-1:0]   ar_target;
  logic [N-1:0]              r_valid;
  logic [TGT_W-1:0]          r_target;
  logic [WORD_W-1:0]         r_data;
  logic                      r_error;
  logic                      r_any;
  logic [EID_W-1:0]          r_engine;
  logic [N-1:0]              w_valid;
  logic [N-1:0]              w_ready;
  logic [N-1:0][ADDR_W-1:0]  w_addr;
  logic [N-1:0][WORD_W-1:0]  w_data;
  logic [N-1:0][TGT_W-1:0]   w_target;
  logic [N-1:0]              b_valid;
  logic [TGT_W-1:0]          b_target;
  logic                      b_error;
  logic [N-1:0]              snap_rd_valid;
  logic [N-1:0]              snap_rd_ready;
  logic [N-1:0][TGT_W-1:0]   snap_rd_target;
  logic [N-1:0]              snap_rd_data_valid;
  logic [WORD_W-1:0]         snap_rd_data;

  for (genvar e = 0; e < N; e++) begin : g_engine
    engine #(
      .ENGINE_ID (e)
    ) u_engine (
      .clk                (clk),
      .rst_n              (func_rst_n),
      .start_valid        (start_valid[e]),
      .start_ctx          (start_ctx),
      .start_header       (start_header),
      .idle               (engine_idle[e]),
      .ctx_rd_valid       (ctx_rd_valid[e]),
      .ctx_rd_ready       (ctx_rd_ready[e]),
      .ctx_rd_entry       (ctx_rd_entry[e]),
      .ctx_rd_data_valid  (ctx_rd_data_valid[e]),
      .ctx_rd_even        (ctx_rd_even),
      .ctx_rd_odd         (ctx_rd_odd),
      .lock_req_valid     (lock_req_valid[e]),
      .lock_req_ready     (lock_req_ready[e]),
      .lock_req           (lock_req[e]),
      .lock_rsp_valid     (lock_rsp_valid[e]),
      .lock_rsp           (lock_rsp[e]),
      .ar_valid           (ar_valid[e]),
      .ar_ready           (ar_ready[e]),
      .ar_addr            (ar_addr[e]),
      .ar_target          (ar_target[e]),
      .r_valid            (r_valid[e]),
      .r_target           (r_target),
      .r_data             (r_data),
      .r_error            (r_error),
      .w_valid            (w_valid[e]),
      .w_ready            (w_ready[e]),
      .w_addr             (w_addr[e]),
      .w_data             (w_data[e]),
      .w_target           (w_target[e]),
      .b_valid            (b_valid[e]),
      .b_target           (b_target),
      .b_error            (b_error),
      .snap_rd_valid      (snap_rd_valid[e]),
      .snap_rd_ready      (snap_rd_ready[e]),
      .snap_rd_target     (snap_rd_target[e]),
      .snap_rd_data_valid (snap_rd_data_valid[e]),
      .snap_rd_data       (snap_rd_data),
      .cpl_valid          (cpl_valid[e]),
      .cpl_ready          (cpl_ready[e]),
      .cpl                (cpl[e]),
      .cpl_ctx            (cpl_ctx[e]),
      .lock_timeout       (core_cfg.lock_timeout),
      .lock_retry         (lock_retry[e])
    );
  end

  // LOCKS
  logic [NUM_BANKS-1:0]             bank_req_valid;
  logic [NUM_BANKS-1:0]             bank_req_ready;
  lock_req_t [NUM_BANKS-1:0]        bank_req;
  logic [NUM_BANKS-1:0][EID_W-1:0]  bank_req_owner;
  logic [NUM_BANKS-1:0]             bank_rsp_valid;
  lock_rsp_t [NUM_BANKS-1:0]        bank_rsp;
  logic [NUM_BANKS-1:0][EID_W-1:0]  bank_rsp_owner;
  logic [NUM_BANKS-1:0]             bank_ready;

  lock_xbar #(
    .NUM_ENGINES (N)
  ) u_lock_xbar (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .eng_req_valid  (lock_req_valid),
    .eng_req_ready  (lock_req_ready),
    .eng_req        (lock_req),
    .eng_rsp_valid  (lock_rsp_valid),
    .eng_rsp        (lock_rsp),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req       (bank_req),
    .bank_req_owner (bank_req_owner),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp       (bank_rsp),
    .bank_rsp_owner (bank_rsp_owner)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    lock_bank #(
      .BANK_ID (b)
    ) u_bank (
      .clk       (clk),
      .rst_n     (func_rst_n),
      .req_valid (bank_req_valid[b]),
      .req_ready (bank_req_ready[b]),
      .req       (bank_req[b]),
      .req_owner (bank_req_owner[b]),
      .rsp_valid (bank_rsp_valid[b]),
      .rsp       (bank_rsp[b]),
      .rsp_owner (bank_rsp_owner[b]),
      .ready     (bank_ready[b]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &bank_ready;
    end
  end

  // MEMORY PORT
  mem_port #(
    .NUM_ENGINES (N)
  ) u_mem_port (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_addr     (ar_addr),
    .ar_target   (ar_target),
    .r_valid     (r_valid),
    .r_target    (r_target),
    .r_data      (r_data),
    .r_error     (r_error),
    .r_any       (r_any),
    .r_engine    (r_engine),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_addr      (w_addr),
    .w_data      (w_data),
    .w_target    (w_target),
    .b_valid     (b_valid),
    .b_target    (b_target),
    .b_error     (b_error),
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

  // SNAPSHOT STORE
  snapshot #(
    .NUM_ENGINES (N)
  ) u_snapshot (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .wr_valid      (r_any),
    .wr_engine     (r_engine),
    .wr_target     (r_target),
    .wr_data       (r_data),
    .rd_valid      (snap_rd_valid),
    .rd_ready      (snap_rd_ready),
    .rd_target     (snap_rd_target),
    .rd_data_valid (snap_rd_data_valid),
    .rd_data       (snap_rd_data),
    .bist_cmd      (bist_cmd),
    .bist_fail     (bist_fail[15])
  );

  // COMPLETIONS
  completion #(
    .NUM_ENGINES (N)
  ) u_completion (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl              (cpl),
    .cpl_ctx          (cpl_ctx),
    .free_valid       (free_valid),
    .free_ctx         (free_ctx),
    .event_valid      (event_valid),
    .event_status     (event_status),
    .completion_empty (completion_empty),
    .rsp_tvalid       (rsp_tvalid),
    .rsp_tready       (rsp_tready),
    .rsp_tdata        (rsp_tdata),
    .bist_cmd         (bist_cmd),
    .bist_fail        (bist_fail[16])
  );

endmodule
