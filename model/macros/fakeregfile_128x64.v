// Behavioural model of the fakeregfile_128x64 macro: synchronous read, bit-masked write.
module fakeregfile_128x64 (
  input              wclk,
  input              rclk,
  input              wen_in,
  input              ren_in,
  input      [6:0]   waddr_in,
  input      [6:0]   raddr_in,
  input      [63:0]  wmask_in,
  input      [63:0]  wdata_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  // STUCK BIT
  // Off unless +stuck_macro names this macro or +stuck_instance is part of this instance's path. Bit
  // +stuck_bit of word +stuck_address then reads as +stuck_value whatever was written, as a stuck cell would.
  reg        stuck = 1'b0;
  reg [6:0]  stuck_address = 7'd0;
  reg [63:0] stuck_mask = 64'd0;
  reg [63:0] stuck_ones = 64'd0;
  string     stuck_master = "";
  string     stuck_text = "";
  int        stuck_word = 0;
  int        stuck_bit = 0;
  int        stuck_value = 0;

  function automatic bit path_holds(input string path, input string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (text.len() > 0 && path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("stuck_macro=%s", stuck_master));
    void'($value$plusargs("stuck_instance=%s", stuck_text));
    void'($value$plusargs("stuck_address=%d", stuck_word));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (stuck_master == "fakeregfile_128x64" || path_holds($sformatf("%m"), stuck_text)) begin
      stuck = 1'b1;
      stuck_address = 7'(stuck_word);
      stuck_mask = 64'd1 << stuck_bit;
      stuck_ones = stuck_value != 0 ? stuck_mask : 64'd0;
      $display("NOTE stuck bit in %m: word %0d bit %0d reads %0d", stuck_word, stuck_bit, stuck_value != 0);
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      if (stuck && raddr_in == stuck_address) begin
        rdata_out <= (mem[raddr_in] & ~stuck_mask) | stuck_ones;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
