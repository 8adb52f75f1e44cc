// IEEE 1149.1 test access port with the BIST select, run and status registers.
module tap (
  input  logic                           tck,
  input  logic                           trst_n,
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
  logic               ack_sync;
  logic               waiting_sync;
  logic               running_sync;
  logic               done_sync;
  logic               fail_sync;
  logic [7:0]         address_sync;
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

  // STATUS CROSSING
  // The status bits are quasi-static: the result fields change only when a
  // run starts or ends, and they are read by polling long after that, so
  // each bit is synchronized on its own. The synchronizers have no reset,
  // because trst_n is asynchronous and they only follow the core.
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

  sync_bit u_fail_sync (
    .clk  (tck),
    .rst_n(1'b1),
    .d    (status_fail),
    .q    (fail_sync)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_address_sync
    sync_bit u_address_sync (
      .clk  (tck),
      .rst_n(1'b1),
      .d    (status_address[bit_index]),
      .q    (address_sync[bit_index])
    );
  end

  // A start is shown as waiting from the update until the core reports it.
  assign status_word = {
    4'b0,
    address_sync,
    fail_sync,
    done_sync,
    running_sync,
    waiting_sync || run_pending_q || request_q || ack_sync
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
  // so the core samples it without a synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (run_pending_q && !request_q && !ack_sync) begin
        run_pending_q <= 1'b0;
      end else if (state_q == UPDATE_DR && ir_q == IR_BIST_RUN && dr_shift_q[0]) begin
        run_pending_q <= 1'b1;
      end

      if (run_pending_q && !request_q && !ack_sync) begin
        request_q <= 1'b1;
      end else if (request_q && ack_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // Left without reset so that trst_n cannot change it under a request
  // that the core is sampling.
  always_ff @(posedge tck) begin
    if (run_pending_q && !request_q && !ack_sync) begin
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
