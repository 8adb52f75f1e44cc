// Behavioural model of the fakeram_256x64 macro: synchronous read, whole-word write.
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];

  // A write replaces the word, and rd_out holds its value except after a read.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
