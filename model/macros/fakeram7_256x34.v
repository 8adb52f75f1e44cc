// Behavioural model of the fakeram7_256x34 macro: synchronous read, whole-word write.
module fakeram7_256x34 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [33:0]  wd_in,
  output reg [33:0]  rd_out
);

  reg [33:0] mem [0:255];

  // STUCK BIT
  // Off unless +stuck_macro names this macro or +stuck_instance is part of this instance's path. Bit
  // +stuck_bit of word +stuck_address then reads as +stuck_value whatever was written, as a stuck cell would.
  reg        stuck = 1'b0;
  reg [7:0]  stuck_address = 8'd0;
  reg [33:0] stuck_mask = 34'd0;
  reg [33:0] stuck_ones = 34'd0;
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
    if (stuck_master == "fakeram7_256x34" || path_holds($sformatf("%m"), stuck_text)) begin
      stuck = 1'b1;
      stuck_address = 8'(stuck_word);
      stuck_mask = 34'd1 << stuck_bit;
      stuck_ones = stuck_value != 0 ? stuck_mask : 34'd0;
      $display("NOTE stuck bit in %m: word %0d bit %0d reads %0d", stuck_word, stuck_bit, stuck_value != 0);
    end
  end

  // A write replaces the word, and rd_out holds its value except after a read.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      if (stuck && addr_in == stuck_address) begin
        rd_out <= (mem[addr_in] & ~stuck_mask) | stuck_ones;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
