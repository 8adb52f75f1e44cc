// APB registers, configuration mailbox to the core and completion counters.
module apb_regs #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        func_rst_n,
  output marlin_pkg::core_cfg_t       core_cfg,
  input  logic                        cpl_valid,
  input  marlin_pkg::status_e         cpl_status,
  input  logic [NUM_ENGINES-1:0]      lock_retry,
  input  logic                        core_ready,
  input  logic                        bist_running,
  input  logic [NUM_ENGINES-1:0]      engine_busy
);

  import marlin_pkg::*;

  localparam logic [31:0] VERSION_VALUE = 32'h4341_0100;
  localparam logic [15:0] LOCK_TIMEOUT_RESET = 16'd1024;
  localparam int RETRY_W = $clog2(NUM_ENGINES + 1);

  localparam logic [9:0] ADDR_VERSION = 10'h000;
  localparam logic [9:0] ADDR_ENGINE_EN = 10'h001;
  localparam logic [9:0] ADDR_LOCK_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h004;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h008;

  localparam int CNT_COMMITTED = 0;
  localparam int CNT_COMPARE_FAIL = 1;
  localparam int CNT_LOCK_TIMEOUT = 2;
  localparam int CNT_DUPLICATE = 3;
  localparam int CNT_MALFORMED = 4;
  localparam int CNT_MEM_ERROR = 5;
  localparam int CNT_LOCK_RETRY = 6;

  logic [9:0]                word_address;
  logic                      complete;
  logic                      prepare;
  logic                      access_write;
  logic                      counter_hit;
  logic [2:0]                counter_index;
  logic                      address_mapped;
  logic                      address_writable;
  logic [NUM_ENGINES-1:0]    engine_en_q;
  logic [15:0]               lock_timeout_q;
  logic [NUM_ENGINES-1:0]    engine_en_next;
  logic [15:0]               lock_timeout_next;
  logic [31:0]               read_value;
  logic [31:0]               status_word;
  logic                      pready_q;
  logic                      pslverr_q;
  logic [31:0]               prdata_q;

  core_cfg_t                 cfg_hold_q;
  logic                      cfg_request_q;
  logic                      cfg_ack_sync;
  logic                      cfg_request_sync;
  logic                      cfg_ack_q;
  core_cfg_t                 core_cfg_q;
  core_cfg_t                 cfg_reset_value;

  logic                      snapshot_request_q;
  logic                      snapshot_ack_sync;
  logic                      snapshot_ack_seen_q;
  logic                      snapshot_busy;
  logic                      snapshot_request_sync;
  logic                      snapshot_ack_q;
  logic [31:0]               counter_q [NUM_COUNTERS];
  logic [31:0]               core_bank_q [NUM_COUNTERS];
  logic [31:0]               apb_bank_q [NUM_COUNTERS];

  logic [CNT_LOCK_RETRY-1:0] increment_q;
  logic [RETRY_W-1:0]        retry_count;
  logic [RETRY_W-1:0]        retry_count_q;

  logic                      ready_sync;
  logic                      bist_sync;
  logic [NUM_ENGINES-1:0]    busy_sync;

  // ADDRESS DECODE
  assign word_address = apb_paddr[11:2];
  assign complete = apb_psel && apb_penable && pready_q;
  assign prepare = apb_psel && !complete;
  assign access_write = complete && apb_pwrite;
  assign counter_hit = word_address >= ADDR_COUNTER_FIRST && word_address < ADDR_COUNTER_FIRST + 10'(NUM_COUNTERS);
  assign counter_index = 3'(word_address - ADDR_COUNTER_FIRST);

  always_comb begin
    address_mapped = counter_hit;
    address_writable = 1'b0;
    case (word_address)
      ADDR_VERSION: begin
        address_mapped = 1'b1;
      end
      ADDR_ENGINE_EN, ADDR_LOCK_TIMEOUT, ADDR_SNAPSHOT: begin
        address_mapped = 1'b1;
        address_writable = 1'b1;
      end
      ADDR_STATUS: begin
        address_mapped = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // CONFIGURATION REGISTERS
  always_comb begin
    engine_en_next = engine_en_q;
    lock_timeout_next = lock_timeout_q;
    if (access_write && word_address == ADDR_ENGINE_EN) begin
      engine_en_next = apb_pwdata[NUM_ENGINES-1:0];
    end
    if (access_write && word_address == ADDR_LOCK_TIMEOUT) begin
      lock_timeout_next = apb_pwdata[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      engine_en_q <= '1;
      lock_timeout_q <= LOCK_TIMEOUT_RESET;
    end else begin
      engine_en_q <= engine_en_next;
      lock_timeout_q <= lock_timeout_next;
    end
  end

  // READ DATA AND RESPONSE
  assign status_word = {{(24 - NUM_ENGINES){1'b0}}, busy_sync, 6'b0, bist_sync, ready_sync};

  always_comb begin
    read_value = '0;
    if (counter_hit) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        if (counter_index == 3'(index)) begin
          read_value = apb_bank_q[index];
        end
      end
    end else begin
      case (word_address)
        ADDR_VERSION:      read_value = VERSION_VALUE;
        ADDR_ENGINE_EN:    read_value = 32'(engine_en_q);
        ADDR_LOCK_TIMEOUT: read_value = 32'(lock_timeout_q);
        ADDR_STATUS:       read_value = status_word;
        ADDR_SNAPSHOT:     read_value = 32'(snapshot_busy);
        default:           read_value = '0;
      endcase
    end
  end

  // Read data and the error flag are registered in every cycle of a transfer
  // before the one that completes it, so they come from flops in the access
  // phase, also when it is extended by pready low after presetn.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b1;
      pslverr_q <= prepare && (!address_mapped || (apb_pwrite && !address_writable));
      if (prepare) begin
        prdata_q <= apb_pwrite || !address_mapped ? '0 : read_value;
      end
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // CONFIGURATION MAILBOX, APB SIDE
  // A new copy starts whenever the previous one is acknowledged, so the core
  // catches up after a reset of either side alone. The copy takes a write of
  // this cycle, and it has no reset, so that presetn never changes it while
  // the core may be loading it.
  sync_bit u_cfg_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (cfg_ack_q),
    .q    (cfg_ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_request_q <= 1'b0;
    end else if (cfg_request_q == cfg_ack_sync) begin
      cfg_request_q <= !cfg_request_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (presetn && cfg_request_q == cfg_ack_sync) begin
      cfg_hold_q.engine_en <= MAX_ENGINES'(engine_en_next);
      cfg_hold_q.lock_timeout <= lock_timeout_next;
    end
  end

  // CONFIGURATION MAILBOX, CORE SIDE
  sync_bit u_cfg_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_request_q),
    .q    (cfg_request_sync)
  );

  assign cfg_reset_value.engine_en = MAX_ENGINES'({NUM_ENGINES{1'b1}});
  assign cfg_reset_value.lock_timeout = LOCK_TIMEOUT_RESET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      core_cfg_q <= cfg_reset_value;
    end else if (cfg_request_sync != cfg_ack_q) begin
      cfg_ack_q <= cfg_request_sync;
      core_cfg_q <= cfg_hold_q;
    end
  end

  assign core_cfg = core_cfg_q;

  // SNAPSHOT HANDSHAKE, APB SIDE
  sync_bit u_snapshot_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (snapshot_ack_q),
    .q    (snapshot_ack_sync)
  );

  assign snapshot_busy = snapshot_request_q != snapshot_ack_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snapshot_request_q <= 1'b0;
      snapshot_ack_seen_q <= 1'b0;
    end else begin
      snapshot_ack_seen_q <= snapshot_ack_sync;
      if (access_write && word_address == ADDR_SNAPSHOT && apb_pwdata[0] && !snapshot_busy) begin
        snapshot_request_q <= !snapshot_request_q;
      end
    end
  end

  // The core bank is stable from the acknowledge until the next request.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        apb_bank_q[index] <= '0;
      end
    end else if (snapshot_ack_sync != snapshot_ack_seen_q && !snapshot_busy) begin
      apb_bank_q <= core_bank_q;
    end
  end

  // SNAPSHOT HANDSHAKE, CORE SIDE
  sync_bit u_snapshot_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (snapshot_request_q),
    .q    (snapshot_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_sync;
    end
  end

  // Left without reset so that a core reset never changes it while the APB
  // side may be copying it.
  always_ff @(posedge clk) begin
    if (snapshot_request_sync != snapshot_ack_q) begin
      core_bank_q <= counter_q;
    end
  end

  // COUNTERS
  // The inputs are decoded into one increment per counter in the input
  // register, so each counter takes a bare 32-bit add.
  always_comb begin
    retry_count = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      retry_count = retry_count + RETRY_W'(lock_retry[engine]);
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      increment_q <= '0;
      retry_count_q <= '0;
    end else begin
      increment_q[CNT_COMMITTED] <= cpl_valid && cpl_status == ST_COMMITTED;
      increment_q[CNT_COMPARE_FAIL] <= cpl_valid && cpl_status == ST_COMPARE_FAIL;
      increment_q[CNT_LOCK_TIMEOUT] <= cpl_valid && cpl_status == ST_LOCK_TIMEOUT;
      increment_q[CNT_DUPLICATE] <= cpl_valid && cpl_status == ST_DUPLICATE;
      increment_q[CNT_MALFORMED] <= cpl_valid && cpl_status == ST_MALFORMED;
      increment_q[CNT_MEM_ERROR] <= cpl_valid && (cpl_status == ST_READ_ERROR || cpl_status == ST_WRITE_ERROR || cpl_status == ST_RESTORE_ERROR);
      retry_count_q <= retry_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        counter_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < CNT_LOCK_RETRY; index++) begin
        counter_q[index] <= counter_q[index] + 32'(increment_q[index]);
      end
      counter_q[CNT_LOCK_RETRY] <= counter_q[CNT_LOCK_RETRY] + 32'(retry_count_q);
    end
  end

  // STATUS CROSSING
  sync_bit u_ready_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_ready),
    .q    (ready_sync)
  );

  sync_bit u_bist_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (bist_running),
    .q    (bist_sync)
  );

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_busy_sync
    sync_bit u_busy_sync (
      .clk  (pclk),
      .rst_n(presetn),
      .d    (engine_busy[engine]),
      .q    (busy_sync[engine])
    );
  end

endmodule
