// IEEE 1149.1 test access port with the BIST select, run and status registers.
module tap (
  input  logic                           tck,
  input  logic                           trst_n,
  input  logic                           rst_n,
  input  logic                           scan_mode,
  input  logic                           tap_tms,
  input  logic                           tap_tdi,
  output logic                           tap_tdo,
  output logic                           start_request,
  output logic [marlin_pkg::MACRO_W-1:0] start_select,
  input  logic                           start_ack,
  input  logic                           status_waiting,
  input  logic                           status_running,
  input  logic                           status_done,
  input  logic                           status_fail,
  input  logic [7:0]                     status_address
);

  import marlin_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h0CA5_0001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_SEL = 4'h2;
  localparam logic [3:0] IR_BIST_RUN = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e         state_q;
  tap_state_e         state_next;
  logic [3:0]         ir_shift_q;
  logic [3:0]         ir_q;
  logic [31:0]        dr_shift_q;
  logic [MACRO_W-1:0] select_q;
  logic               run_pending_q;
  logic               request_q;
  logic [MACRO_W-1:0] request_select_q;
  logic               core_ready;
  logic               launch;
  logic               start_busy;
  logic               ack_sync;
  logic               waiting_sync;
  logic               running_sync;
  logic               done_sync;
  logic               result_valid_q;
  logic               result_fail_q;
  logic [7:0]         result_address_q;
  logic [15:0]        status_word;
  logic               tdo_next;
  logic               tdo_q;

  // STATE MACHINE
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      ir_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // CORE RESET
  // rst_n clears a start held here, also while tck is stopped, and hides
  // the result until the core has left reset.
  reset_flag_sync u_core_reset_sync (
    .clk      (tck),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .ready    (core_ready)
  );

  // STATUS CROSSING
  // The handshake and state bits are synchronized one by one. The
  // synchronizers have no reset, because trst_n is asynchronous and they
  // only follow the core.
  sync_bit u_ack_sync (
    .clk  (tck),
    .rst_n(1'b1),
    .d    (start_ack),
    .q    (ack_sync)
  );

  sync_bit u_waiting_sync (
    .clk  (tck),
    .rst_n(1'b1),
    .d    (status_waiting),
    .q    (waiting_sync)
  );

  sync_bit u_running_sync (
    .clk  (tck),
    .rst_n(1'b1),
    .d    (status_running),
    .q    (running_sync)
  );

  sync_bit u_done_sync (
    .clk  (tck),
    .rst_n(1'b1),
    .d    (status_done),
    .q    (done_sync)
  );

  // RESULT CROSSING
  // Fail and the address must reach a reader together with done. The core
  // holds them from its done edge until the next start or rst_n, so they
  // are copied as words one tck cycle after the synchronized done rises,
  // when every bit has been steady for a full cycle. The copy is shown as
  // done and is cleared while a start is in flight or the core is in reset.
  // It has no trst_n reset, because trst_n keeps the result.
  assign start_busy = run_pending_q || request_q || ack_sync;

  always_ff @(posedge tck) begin
    if (!core_ready || start_busy || !done_sync) begin
      result_valid_q <= 1'b0;
      result_fail_q <= 1'b0;
      result_address_q <= '0;
    end else if (!result_valid_q) begin
      result_valid_q <= 1'b1;
      result_fail_q <= status_fail;
      result_address_q <= status_address;
    end
  end

  // A start is shown as waiting from the update until the core reports it.
  assign status_word = {
    4'b0,
    result_address_q,
    result_fail_q,
    result_valid_q && core_ready,
    running_sync,
    waiting_sync || start_busy
  };

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
      select_q <= '0;
    end else begin
      if (state_q == CAPTURE_DR) begin
        case (ir_q)
          IR_IDCODE:      dr_shift_q <= IDCODE_VALUE;
          IR_BIST_SEL:    dr_shift_q <= {27'b0, select_q};
          IR_BIST_STATUS: dr_shift_q <= {16'b0, status_word};
          default:        dr_shift_q <= '0;
        endcase
      end else if (state_q == SHIFT_DR) begin
        case (ir_q)
          IR_IDCODE:      dr_shift_q <= {tap_tdi, dr_shift_q[31:1]};
          IR_BIST_SEL:    dr_shift_q <= {27'b0, tap_tdi, dr_shift_q[4:1]};
          IR_BIST_STATUS: dr_shift_q <= {16'b0, tap_tdi, dr_shift_q[15:1]};
          default:        dr_shift_q <= {31'b0, tap_tdi};
        endcase
      end

      if (state_q == TEST_LOGIC_RESET) begin
        select_q <= '0;
      end else if (state_q == UPDATE_DR && ir_q == IR_BIST_SEL) begin
        select_q <= dr_shift_q[MACRO_W-1:0];
      end
    end
  end

  // START HANDSHAKE
  // A start waits in run_pending_q until the previous handshake has ended.
  // The select copy is loaded with the request and held while it is high,
  // so the core samples it without a synchronizer. While core_ready is low
  // a start is dropped and none is taken, so that no start made before or
  // during rst_n reaches the core after it.
  assign launch = core_ready && run_pending_q && !request_q && !ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (!core_ready) begin
      run_pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (launch) begin
        run_pending_q <= 1'b0;
      end else if (state_q == UPDATE_DR && ir_q == IR_BIST_RUN && dr_shift_q[0]) begin
        run_pending_q <= 1'b1;
      end

      if (launch) begin
        request_q <= 1'b1;
      end else if (request_q && ack_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // Left without reset so that trst_n cannot change it under a request
  // that the core is sampling.
  always_ff @(posedge tck) begin
    if (launch) begin
      request_select_q <= select_q;
    end
  end

  assign start_request = request_q;
  assign start_select = request_select_q;

  // TEST DATA OUTPUT
  always_comb begin
    tdo_next = 1'b0;
    if (state_q == SHIFT_IR) begin
      tdo_next = ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_next = dr_shift_q[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= tdo_next;
    end
  end

  assign tap_tdo = tdo_q;

endmodule
