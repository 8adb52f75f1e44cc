// Eight-entry ascending address array that takes one address per cycle.
module engine_sorter
  import marlin_pkg::*;
#(
  parameter int WIDTH = ADDR_W - 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,
  input  logic                                insert_valid,
  input  logic [WIDTH-1:0]                    insert_addr,
  output logic [MAX_TARGETS-1:0]              entry_valid,
  output logic [MAX_TARGETS-1:0][WIDTH-1:0]   entry_addr,
  output logic                                duplicate
);

  // COMPARE AGAINST EVERY ENTRY
  logic [MAX_TARGETS-1:0] above;                 // entry is empty or greater than the new address
  logic [MAX_TARGETS-1:0] equal;
  logic [MAX_TARGETS-1:0] take_new;              // lowest entry above the new address
  logic [MAX_TARGETS-1:0][WIDTH-1:0] neighbour;  // next lower entry

  always_comb begin
    for (int j = 0; j < MAX_TARGETS; j++) begin
      above[j] = !entry_valid[j] || entry_addr[j] > insert_addr;
      equal[j] = entry_valid[j] && entry_addr[j] == insert_addr;
    end
  end

  assign take_new = above & ~{above[MAX_TARGETS-2:0], 1'b0};
  assign neighbour = {entry_addr[MAX_TARGETS-2:0], insert_addr};

  assign duplicate = insert_valid && equal != '0;

  // SHIFT AND INSERT
  // The valid entries are packed from entry 0 upwards, so the new address
  // goes to the lowest entry that is above it and the rest move up one.
  always_ff @(posedge clk) begin
    if (insert_valid) begin
      for (int j = 0; j < MAX_TARGETS; j++) begin
        if (take_new[j]) begin
          entry_addr[j] <= insert_addr;
        end else if (above[j]) begin
          entry_addr[j] <= neighbour[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (insert_valid) begin
      entry_valid <= {entry_valid[MAX_TARGETS-2:0], 1'b1};
    end
  end

endmodule
