module marlin_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import marlin_scoreboard_pkg::*;

  localparam int WAIT_LIMIT = 8;
  localparam int LOW_EDGE = 3;                  // first edge under presetn that sees pready 0
  localparam int RISE_EDGE = 5;                 // first edge after the release that sees pready 1

  int  released_cycles = 0;                     // pclk edges since presetn rose
  bit  judged = 1'b0;                           // presetn has acted once
  int  low_cycles = 0;
  int  waits = 0;                               // wait states of the last transfer
  int  rise_cycles = -1;                        // pclk edges from the release of presetn to pready
  bit  judge_timing = 1'b0;
  int  late_edges = 0;                          // pclk edges with pready wrong, reported once

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // PREADY AND RESET
  // The logic loads its reset state at the second pclk edge under presetn and leaves it at the
  // fourth edge after the release, so an edge samples pready 0 from the third edge under presetn
  // through the fourth edge after it, and 1 from the fifth. Runs about resets judge both edges
  // exactly; the others allow four more edges after the release.
  always @(posedge pclk) begin
    if (!presetn) begin
      low_cycles++;
      released_cycles = 0;
      if (low_cycles >= LOW_EDGE) begin
        judged = 1'b1;
        if (judge_timing && apb_pready !== 1'b0) begin
          if (late_edges == 0)
            scoreboard.fail($sformatf("apb_pready not 0 at pclk edge %0d under presetn", low_cycles));
          late_edges++;
        end
      end
    end else begin
      low_cycles = 0;
      released_cycles++;
      if (judged && apb_pready === 1'b1 && rise_cycles < 0)
        rise_cycles = released_cycles;
      if (judged && judge_timing && released_cycles < RISE_EDGE && apb_pready !== 1'b0) begin
        if (late_edges == 0)
          scoreboard.fail($sformatf("apb_pready already 1 at pclk edge %0d after presetn", released_cycles));
        late_edges++;
      end
      if (judged && released_cycles >= (judge_timing ? RISE_EDGE : RISE_EDGE + 4) && apb_pready !== 1'b1) begin
        if (late_edges == 0)
          scoreboard.fail($sformatf("apb_pready not 1 at pclk edge %0d after presetn", released_cycles));
        late_edges++;
      end
    end
  end

  // TRANSFERS
  // Callers queue transfers, and one process drives them, so the transfer code exists once.
  logic [44:0] requests [$];                    // {write, addr, wdata}
  logic [32:0] results [int];                   // {slverr, rdata} by ticket
  int          issued = 0;
  int          completed = 0;

  initial begin
    logic [44:0] request;
    logic        ready;
    logic [31:0] rdata;
    logic        slverr;
    forever begin
      while (requests.size() == 0)
        @(negedge pclk);
      request = requests.pop_front();

      // Inputs change on the falling edge; a response is read on the falling edge before the rising
      // edge that takes it, where the slave's registered outputs are settled.
      if (!pclk)
        @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request[44];
      apb_paddr = request[43:32];
      apb_pwdata = request[44] ? request[31:0] : 32'($urandom());
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        ready = apb_pready;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(posedge pclk);
        if (ready === 1'b1)
          break;
        waits++;
        if (waits == WAIT_LIMIT) begin
          scoreboard.fail($sformatf("APB transfer to %h got no pready", request[43:32]));
          break;
        end
        @(negedge pclk);
      end
      if ($isunknown(slverr) || (!request[44] && $isunknown(rdata)))
        scoreboard.fail($sformatf("APB response to %h unknown", request[43:32]));
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'($urandom());
      completed++;
      results[completed] = {slverr, rdata};
    end
  end

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic slverr);
    int ticket;
    requests.push_back({write, addr, wdata});
    issued++;
    ticket = issued;
    wait (completed >= ticket);
    {slverr, rdata} = results[ticket];
    results.delete(ticket);
  endtask

endmodule
