// Lock bank: read, check and write-back pipeline over a single-port entry macro, cleared after reset.
module lock_bank
  import marlin_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_valid,
  output logic             req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lock_req_t        req,                  // the bank field routed the request here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [EID_W-1:0] req_owner,
  output logic             rsp_valid,
  output lock_rsp_t        rsp,
  output logic [EID_W-1:0] rsp_owner,
  output logic             ready,
  input  bist_cmd_t        bist_cmd,
  output logic             bist_fail
);

  typedef struct packed {
    lock_op_e              op;
    logic [LOCK_IDX_W-1:0] index;
    logic [LOCK_TAG_W-1:0] tag;
    logic [EID_W-1:0]      owner;
  } stage_t;

  typedef struct packed {
    logic [LOCK_TAG_W-1:0] tag;
    logic [EID_W-1:0]      owner;
    logic                  valid;
  } entry_t;

  // CLEAR
  logic [LOCK_IDX_W:0] clear_index;
  logic                clearing;

  assign clearing = !clear_index[LOCK_IDX_W];
  assign ready = clear_index[LOCK_IDX_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
    end
  end

  // PIPELINE REGISTERS
  logic   input_valid;                           // cycle 1
  stage_t input_stage;
  logic   read_valid;                            // cycle 2
  stage_t read_stage;
  logic   check_valid;                           // cycle 3
  stage_t check_stage;

  logic   stall;
  logic   read_enable;
  logic   accept;

  // A request that would read while the check stage writes waits one cycle
  // in the read stage, and the input register holds behind it. A new request
  // is declined whenever all three stages are full, because only then can
  // the stall hold the input register. That keeps the ready signal off the
  // macro's read data, which arrives too late to reach the engines.
  assign read_enable = read_valid && !stall;
  assign req_ready = ready && !(input_valid && read_valid && check_valid);
  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (accept) begin
        input_valid <= 1'b1;
      end else if (!stall) begin
        input_valid <= 1'b0;
      end
      if (!stall) begin
        read_valid <= input_valid;
      end
      check_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_stage.op <= req.op;
      input_stage.index <= req.index;
      input_stage.tag <= req.tag;
      input_stage.owner <= req_owner;
    end
    if (!stall) begin
      read_stage <= input_stage;
    end
    if (read_enable) begin
      check_stage <= read_stage;
    end
  end

  // CHECK AND WRITE-BACK
  entry_t read_entry;
  entry_t write_entry;
  logic   match;
  logic   granted;
  logic   write_enable;

  assign match = read_entry.valid && read_entry.owner == check_stage.owner && read_entry.tag == check_stage.tag;

  always_comb begin
    if (check_stage.op == LOCK_ACQUIRE) begin
      granted = !read_entry.valid || match;
      write_enable = check_valid && !read_entry.valid;
      write_entry.tag = check_stage.tag;
      write_entry.owner = check_stage.owner;
      write_entry.valid = 1'b1;
    end else begin
      granted = match;
      write_enable = check_valid && match;
      write_entry = '0;
    end
  end

  assign stall = write_enable && read_valid;

  // ENTRY MACRO
  logic                  macro_ce;
  logic                  macro_we;
  logic [LOCK_IDX_W-1:0] macro_addr;
  entry_t                macro_wdata;

  assign macro_ce = clearing || write_enable || read_enable;
  assign macro_we = clearing || write_enable;
  assign macro_addr = clearing ? clear_index[LOCK_IDX_W-1:0]
                    : write_enable ? check_stage.index
                    : read_stage.index;
  assign macro_wdata = clearing ? '0 : write_entry;

  sram_1p #(
    .DEPTH    (256),
    .WIDTH    (LOCK_ENTRY_W),
    .MACRO_ID (BANK_ID)
  ) u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (read_entry),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      rsp.op <= check_stage.op;
      rsp.granted <= granted;
      rsp_owner <= check_stage.owner;
    end
  end

endmodule
