// March C- memory BIST sequencer for one macro at a time.
module mbist (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    start_request,
  input  logic [marlin_pkg::MACRO_W-1:0]          start_select,
  output logic                                    start_ack,
  output logic                                    status_waiting,
  output logic                                    status_running,
  output logic                                    status_done,
  output logic                                    status_fail,
  output logic [7:0]                              status_address,
  output logic                                    bist_hold,
  input  logic                                    ingress_idle,
  input  logic                                    contexts_free,
  input  logic                                    completion_empty,
  output logic                                    func_rst_n,
  output marlin_pkg::bist_cmd_t                   bist_cmd,
  input  logic [marlin_pkg::NUM_MACROS-1:0]       bist_fail
);

  import marlin_pkg::*;

  localparam int HOLD_CYCLES = 6;                   // hold before the idle inputs are trusted
  localparam int DRAIN_CYCLES = BIST_LATENCY + 3;
  localparam int REINIT_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN,
    REINIT
  } state_e;

  state_e             state_q;
  logic               active_q;
  logic               request_sync;
  logic               armed_q;
  logic               ack_q;
  logic               start;
  logic               accept;
  logic [MACRO_W-1:0] select_q;
  logic [7:0]         last_q;
  logic               select_valid;
  logic [7:0]         select_last;
  logic [2:0]         hold_count_q;
  logic               idle_q;
  logic [2:0]         element_q;
  logic               second_q;
  logic [7:0]         address_q;
  logic               op_write;
  logic               op_data;
  logic               ascending;
  logic               element_end;
  logic [3:0]         count_q;
  logic               reinit_q;
  bist_cmd_t          cmd_q;
  logic               fail_any_q;
  logic [7:0]         address_pipe_q [BIST_LATENCY+1];
  logic               recording;
  logic               fail_q;
  logic [7:0]         fail_address_q;
  logic               waiting_q;
  logic               running_q;
  logic               done_q;
  logic               result_fail_q;
  logic [7:0]         result_address_q;

  // START REQUEST CROSSING
  // The request synchronizer resets to 1, so a request that is still high
  // when rst_n is released is never taken as a new start.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_request),
    .q    (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b1;
    end else begin
      armed_q <= !request_sync || (armed_q && !start);
      ack_q <= request_sync;
    end
  end

  assign start = armed_q && request_sync;
  assign accept = start && state_q == IDLE;
  assign start_ack = ack_q;

  // MACRO DEPTH
  always_comb begin
    select_valid = 1'b1;
    select_last = 8'd255;
    if (start_select == MACRO_W'(14)) begin
      select_last = 8'd63;
    end else if (start_select == MACRO_W'(15)) begin
      select_last = 8'd127;
    end else if (start_select == MACRO_W'(16)) begin
      select_last = 8'd31;
    end else if (start_select >= MACRO_W'(NUM_MACROS)) begin
      select_valid = 1'b0;
    end
  end

  // ENTRY CONDITIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ingress_idle && contexts_free && completion_empty;
    end
  end

  // MARCH C- OPERATION
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  always_comb begin
    op_write = element_q == 3'd0 || (element_q != 3'd5 && second_q);
    if (op_write) begin
      op_data = element_q == 3'd1 || element_q == 3'd3;
    end else begin
      op_data = element_q == 3'd2 || element_q == 3'd4;
    end
    ascending = element_q != 3'd3 && element_q != 3'd4;
    element_end = ascending ? address_q == last_q : address_q == 8'd0;
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      active_q <= 1'b0;
      reinit_q <= 1'b0;
      select_q <= '0;
      last_q <= '0;
      hold_count_q <= '0;
      element_q <= '0;
      second_q <= 1'b0;
      address_q <= '0;
      count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            select_q <= start_select;
            last_q <= select_last;
            hold_count_q <= '0;
            if (select_valid) begin
              state_q <= WAIT;
            end
          end
        end

        WAIT: begin
          if (hold_count_q != 3'(HOLD_CYCLES)) begin
            hold_count_q <= hold_count_q + 3'd1;
          end else if (idle_q) begin
            state_q <= RUN;
            active_q <= 1'b1;
            element_q <= '0;
            second_q <= 1'b0;
            address_q <= '0;
          end
        end

        RUN: begin
          if (element_q != 3'd0 && element_q != 3'd5 && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!element_end) begin
              address_q <= ascending ? address_q + 8'd1 : address_q - 8'd1;
            end else if (element_q == 3'd5) begin
              state_q <= DRAIN;
              count_q <= '0;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= element_q == 3'd2 || element_q == 3'd3 ? last_q : 8'd0;
            end
          end
        end

        DRAIN: begin
          count_q <= count_q + 4'd1;
          if (count_q == 4'(DRAIN_CYCLES - 1)) begin
            state_q <= REINIT;
            active_q <= 1'b0;
            reinit_q <= 1'b1;
            count_q <= '0;
          end
        end

        REINIT: begin
          count_q <= count_q + 4'd1;
          if (count_q == 4'(REINIT_CYCLES - 1)) begin
            state_q <= IDLE;
            reinit_q <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q.active <= 1'b0;
      cmd_q.select <= select_q;
      cmd_q.enable <= state_q == RUN;
      cmd_q.write <= op_write;
      cmd_q.addr <= address_q;
      cmd_q.data <= op_data;
    end
  end

  // The active bit comes straight from active_q, which carries the case
  // analysis of the BIST mode.
  always_comb begin
    bist_cmd = cmd_q;
    bist_cmd.active = active_q;
  end

  // FAIL RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_any_q <= 1'b0;
    end else begin
      fail_any_q <= |bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    address_pipe_q[0] <= cmd_q.addr;
    for (int stage = 1; stage <= BIST_LATENCY; stage++) begin
      address_pipe_q[stage] <= address_pipe_q[stage-1];
    end
  end

  assign recording = state_q == RUN || state_q == DRAIN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
      fail_address_q <= '0;
    end else if (accept) begin
      fail_q <= 1'b0;
      fail_address_q <= '0;
    end else if (recording && fail_any_q && !fail_q) begin
      fail_q <= 1'b1;
      fail_address_q <= address_pipe_q[BIST_LATENCY];
    end
  end

  // STATUS
  // done_q qualifies the result fields, which hold from its rising edge
  // until the next start or rst_n. The TAP copies them as words one tck
  // cycle after its synchronized done rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      result_fail_q <= 1'b0;
      result_address_q <= '0;
    end else begin
      waiting_q <= state_q == WAIT;
      running_q <= recording;
      if (accept) begin
        done_q <= !select_valid;
        result_fail_q <= 1'b0;
        result_address_q <= '0;
      end else if (state_q == DRAIN && count_q == 4'(DRAIN_CYCLES - 1)) begin
        done_q <= 1'b1;
        result_fail_q <= fail_q;
        result_address_q <= fail_address_q;
      end
    end
  end

  assign status_waiting = waiting_q;
  assign status_running = running_q;
  assign status_done = done_q;
  assign status_fail = result_fail_q;
  assign status_address = result_address_q;

  // INGRESS HOLD AND RE-INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= state_q == WAIT || state_q == RUN || state_q == DRAIN;
    end
  end

  assign func_rst_n = rst_n && !reinit_q;

endmodule
