// AXI4 manager port shared by the engines, with lane select of the read data.
module mem_port
  import marlin_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // ENGINE READS
  input  logic [NUM_ENGINES-1:0]             ar_valid,
  output logic [NUM_ENGINES-1:0]             ar_ready,
  input  logic [NUM_ENGINES-1:0][ADDR_W-1:0] ar_addr,
  input  logic [NUM_ENGINES-1:0][TGT_W-1:0]  ar_target,
  output logic [NUM_ENGINES-1:0]             r_valid,
  output logic [TGT_W-1:0]                   r_target,
  output logic [WORD_W-1:0]                  r_data,
  output logic                               r_error,
  output logic                               r_any,
  output logic [EID_W-1:0]                   r_engine,

  // ENGINE WRITES
  input  logic [NUM_ENGINES-1:0]             w_valid,
  output logic [NUM_ENGINES-1:0]             w_ready,
  input  logic [NUM_ENGINES-1:0][ADDR_W-1:0] w_addr,
  input  logic [NUM_ENGINES-1:0][WORD_W-1:0] w_data,
  input  logic [NUM_ENGINES-1:0][TGT_W-1:0]  w_target,
  output logic [NUM_ENGINES-1:0]             b_valid,
  output logic [TGT_W-1:0]                   b_target,
  output logic                               b_error,

  // AXI4 MANAGER
  output logic                               mem_awvalid,
  input  logic                               mem_awready,
  output logic [EID_W-1:0]                   mem_awid,
  output logic [63:0]                        mem_awaddr,
  output logic                               mem_wvalid,
  input  logic                               mem_wready,
  output logic [255:0]                       mem_wdata,
  output logic [31:0]                        mem_wstrb,
  input  logic                               mem_bvalid,
  output logic                               mem_bready,
  input  logic [EID_W-1:0]                   mem_bid,
  input  logic [1:0]                         mem_bresp,
  output logic                               mem_arvalid,
  input  logic                               mem_arready,
  output logic [EID_W-1:0]                   mem_arid,
  output logic [63:0]                        mem_araddr,
  input  logic                               mem_rvalid,
  output logic                               mem_rready,
  input  logic [EID_W-1:0]                   mem_rid,
  input  logic [255:0]                       mem_rdata,
  input  logic [1:0]                         mem_rresp
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 3;
  localparam int BEAT_W = ADDR_W - 5;              // address of a 32-byte beat
  localparam int READ_TAG_W = 2 + TGT_W;           // {lane, target}

  // RESPONSE READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
      mem_bready <= 1'b0;
    end else begin
      mem_rready <= 1'b1;
      mem_bready <= 1'b1;
    end
  end

  // READ ARBITER
  logic [NUM_ENGINES-1:0]                             read_full;
  logic [NUM_ENGINES-1:0]                             ar_request;
  logic [NUM_ENGINES-1:0]                             ar_mask;
  logic [NUM_ENGINES-1:0]                             ar_masked;
  logic [NUM_ENGINES-1:0]                             ar_grant;
  logic                                               ar_skid_valid;
  logic [EID_W-1:0]                                   ar_grant_engine;
  logic [ADDR_W-1:0]                                  ar_grant_addr;

  assign ar_request = ar_valid & ~read_full;
  assign ar_masked = ar_request & ar_mask;
  assign ar_grant = ar_skid_valid ? '0
                  : (ar_masked != '0) ? (ar_masked & -ar_masked) : (ar_request & -ar_request);
  assign ar_ready = ar_grant;

  always_comb begin
    ar_grant_engine = '0;
    ar_grant_addr = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      ar_grant_engine |= ar_grant[e] ? EID_W'(e) : '0;
      ar_grant_addr |= ar_grant[e] ? ar_addr[e] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_mask <= '0;
    end else if (ar_grant != '0) begin
      ar_mask <= ~((ar_grant << 1) - NUM_ENGINES'(1));
    end
  end

  // READ ADDRESS REGISTER
  logic             ar_load;
  logic [EID_W-1:0] ar_skid_id;
  logic [BEAT_W-1:0] ar_skid_beat;
  logic [BEAT_W-1:0] ar_out_beat;

  assign ar_load = !mem_arvalid || mem_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_load) begin
      mem_arvalid <= ar_skid_valid || ar_grant != '0;
      ar_skid_valid <= 1'b0;
    end else if (ar_grant != '0) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      mem_arid <= ar_skid_valid ? ar_skid_id : ar_grant_engine;
      ar_out_beat <= ar_skid_valid ? ar_skid_beat : ar_grant_addr[ADDR_W-1:5];
    end
    if (!ar_skid_valid) begin
      ar_skid_id <= ar_grant_engine;
      ar_skid_beat <= ar_grant_addr[ADDR_W-1:5];
    end
  end

  assign mem_araddr = {ar_out_beat, 5'b0};

  // READ TAG FIFOS
  logic [NUM_ENGINES-1:0][DEPTH-1:0][READ_TAG_W-1:0] read_tags;
  logic [NUM_ENGINES-1:0][PTR_W-1:0]                 read_write_ptr;
  logic [NUM_ENGINES-1:0][PTR_W-1:0]                 read_read_ptr;
  logic [NUM_ENGINES-1:0][PTR_W:0]                   read_count;
  logic [NUM_ENGINES-1:0]                            read_pop;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_read_fifo
    assign read_full[e] = read_count[e] == (PTR_W + 1)'(DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_write_ptr[e] <= '0;
        read_read_ptr[e] <= '0;
        read_count[e] <= '0;
      end else begin
        if (ar_grant[e]) begin
          read_write_ptr[e] <= read_write_ptr[e] + PTR_W'(1);
        end
        if (read_pop[e]) begin
          read_read_ptr[e] <= read_read_ptr[e] + PTR_W'(1);
        end
        read_count[e] <= read_count[e] + (PTR_W + 1)'(ar_grant[e]) - (PTR_W + 1)'(read_pop[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (ar_grant[e]) begin
        read_tags[e][read_write_ptr[e]] <= {ar_addr[e][4:3], ar_target[e]};
      end
    end
  end

  // READ DATA
  logic                  r_in_valid;
  logic [EID_W-1:0]      r_in_id;
  logic [3:0][WORD_W-1:0] r_in_data;
  logic [1:0]            r_in_resp;
  logic [READ_TAG_W-1:0] r_tag;
  logic [1:0]            r_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_in_valid <= 1'b0;
    end else begin
      r_in_valid <= mem_rvalid && mem_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_in_id <= mem_rid;
    r_in_data <= mem_rdata;
    r_in_resp <= mem_rresp;
  end

  always_comb begin
    r_tag = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      read_pop[e] = r_in_valid && r_in_id == EID_W'(e);
      r_tag |= read_pop[e] ? read_tags[e][read_read_ptr[e]] : '0;
    end
  end

  assign r_lane = r_tag[TGT_W+:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= '0;
      r_any <= 1'b0;
    end else begin
      r_valid <= read_pop;
      r_any <= r_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_target <= r_tag[TGT_W-1:0];
    r_data <= r_in_data[r_lane];
    r_error <= r_in_resp != 2'b00;
    r_engine <= r_in_id;
  end

  // WRITE ARBITER
  logic [NUM_ENGINES-1:0] write_full;
  logic [NUM_ENGINES-1:0] w_request;
  logic [NUM_ENGINES-1:0] w_mask;
  logic [NUM_ENGINES-1:0] w_masked;
  logic [NUM_ENGINES-1:0] w_grant;
  logic                   aw_skid_valid;
  logic                   w_skid_valid;
  logic [EID_W-1:0]       w_grant_engine;
  logic [ADDR_W-1:0]      w_grant_addr;
  logic [WORD_W-1:0]      w_grant_data;

  // AW and W take each write together, so data beats follow address order
  assign w_request = w_valid & ~write_full;
  assign w_masked = w_request & w_mask;
  assign w_grant = (aw_skid_valid || w_skid_valid) ? '0
                 : (w_masked != '0) ? (w_masked & -w_masked) : (w_request & -w_request);
  assign w_ready = w_grant;

  always_comb begin
    w_grant_engine = '0;
    w_grant_addr = '0;
    w_grant_data = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      w_grant_engine |= w_grant[e] ? EID_W'(e) : '0;
      w_grant_addr |= w_grant[e] ? w_addr[e] : '0;
      w_grant_data |= w_grant[e] ? w_data[e] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_mask <= '0;
    end else if (w_grant != '0) begin
      w_mask <= ~((w_grant << 1) - NUM_ENGINES'(1));
    end
  end

  // WRITE ADDRESS REGISTER
  logic              aw_load;
  logic [EID_W-1:0]  aw_skid_id;
  logic [BEAT_W-1:0] aw_skid_beat;
  logic [BEAT_W-1:0] aw_out_beat;

  assign aw_load = !mem_awvalid || mem_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_load) begin
      mem_awvalid <= aw_skid_valid || w_grant != '0;
      aw_skid_valid <= 1'b0;
    end else if (w_grant != '0) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      mem_awid <= aw_skid_valid ? aw_skid_id : w_grant_engine;
      aw_out_beat <= aw_skid_valid ? aw_skid_beat : w_grant_addr[ADDR_W-1:5];
    end
    if (!aw_skid_valid) begin
      aw_skid_id <= w_grant_engine;
      aw_skid_beat <= w_grant_addr[ADDR_W-1:5];
    end
  end

  assign mem_awaddr = {aw_out_beat, 5'b0};

  // WRITE DATA REGISTER
  logic              w_load;
  logic [WORD_W-1:0] w_skid_data;
  logic [1:0]        w_skid_lane;
  logic [WORD_W-1:0] w_next_data;
  logic [1:0]        w_next_lane;

  assign w_load = !mem_wvalid || mem_wready;
  assign w_next_data = w_skid_valid ? w_skid_data : w_grant_data;
  assign w_next_lane = w_skid_valid ? w_skid_lane : w_grant_addr[4:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_load) begin
      mem_wvalid <= w_skid_valid || w_grant != '0;
      w_skid_valid <= 1'b0;
    end else if (w_grant != '0) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      mem_wdata <= {4{w_next_data}};
      for (int lane = 0; lane < 4; lane++) begin
        mem_wstrb[8*lane+:8] <= {8{w_next_lane == 2'(lane)}};
      end
    end
    if (!w_skid_valid) begin
      w_skid_data <= w_grant_data;
      w_skid_lane <= w_grant_addr[4:3];
    end
  end

  // WRITE TAG FIFOS
  logic [NUM_ENGINES-1:0][DEPTH-1:0][TGT_W-1:0] write_tags;
  logic [NUM_ENGINES-1:0][PTR_W-1:0]            write_write_ptr;
  logic [NUM_ENGINES-1:0][PTR_W-1:0]            write_read_ptr;
  logic [NUM_ENGINES-1:0][PTR_W:0]              write_count;
  logic [NUM_ENGINES-1:0]                       write_pop;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_write_fifo
    assign write_full[e] = write_count[e] == (PTR_W + 1)'(DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_write_ptr[e] <= '0;
        write_read_ptr[e] <= '0;
        write_count[e] <= '0;
      end else begin
        if (w_grant[e]) begin
          write_write_ptr[e] <= write_write_ptr[e] + PTR_W'(1);
        end
        if (write_pop[e]) begin
          write_read_ptr[e] <= write_read_ptr[e] + PTR_W'(1);
        end
        write_count[e] <= write_count[e] + (PTR_W + 1)'(w_grant[e]) - (PTR_W + 1)'(write_pop[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (w_grant[e]) begin
        write_tags[e][write_write_ptr[e]] <= w_target[e];
      end
    end
  end

  // WRITE RESPONSE
  logic             b_in_valid;
  logic [EID_W-1:0] b_in_id;
  logic [1:0]       b_in_resp;
  logic [TGT_W-1:0] b_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_in_valid <= 1'b0;
    end else begin
      b_in_valid <= mem_bvalid && mem_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_in_id <= mem_bid;
    b_in_resp <= mem_bresp;
  end

  always_comb begin
    b_tag = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      write_pop[e] = b_in_valid && b_in_id == EID_W'(e);
      b_tag |= write_pop[e] ? write_tags[e][write_read_ptr[e]] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= '0;
    end else begin
      b_valid <= write_pop;
    end
  end

  always_ff @(posedge clk) begin
    b_target <= b_tag;
    b_error <= b_in_resp != 2'b00;
  end

endmodule
