module engine_timing_check
  import marlin_ref_pkg::*;
  import marlin_scoreboard_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         req_tvalid,
  input logic         req_tready,
  input logic [511:0] req_tdata,
  input logic         req_tlast,
  input logic         rsp_tvalid,
  input logic         rsp_tready,
  input logic         mem_arvalid,
  input logic         mem_arready,
  input logic [3:0]   mem_arid,
  input logic         mem_rvalid,
  input logic         mem_rready,
  input logic [3:0]   mem_rid,
  input logic         mem_awvalid,
  input logic [3:0]   mem_awid,
  input logic         mem_wvalid
);

  localparam int IDS = 16;
  localparam int ACQUIRE_CYCLES = 6;              // grant in cycle 5, next request in cycle 6

  longint       cycle = 0;
  ref_parser_t  parser = '0;
  int           open_requests = 0;               // taken and not yet completed

  // A REQUEST ALONE IN THE BLOCK
  bit           lone = 1'b0;
  longint       lone_taken;
  ref_request_t lone_request;
  int           lone_entries;
  int           read_base [9] = '{default: -1};  // by target count, learned from the first request

  // AN ENGINE FROM ITS LAST READ DATA TO ITS FIRST WRITE
  int           reads_out [IDS];
  bit           armed [IDS];
  bit           port_quiet [IDS];
  longint       answered_at [IDS];
  int           write_delay = -1;

  function automatic int lock_entries(input ref_request_t request);
    logic [10:0] entries [$];
    bit          seen;
    for (int target = 0; target < int'(request.count); target++) begin
      seen = 1'b0;
      foreach (entries[index])
        if (entries[index] == ref_entry(request.addr[target]))
          seen = 1'b1;
      if (!seen)
        entries.push_back(ref_entry(request.addr[target]));
    end
    return entries.size();
  endfunction

  function automatic void clear();
    parser = '0;
    open_requests = 0;
    lone = 1'b0;
    for (int id = 0; id < IDS; id++) begin
      reads_out[id] = 0;
      armed[id] = 1'b0;
      port_quiet[id] = 1'b0;
    end
  endfunction

  // READS OF A LONE REQUEST
  // Alone in the block, a request meets no other user of the context store, the lock banks or the
  // memory port, so its first read follows its last flit by a time that depends only on its target
  // count and on how many lock entries it acquires. Every engine must show the same time.
  function automatic void time_first_read(input int engine);
    int count;
    int delay;
    int base;
    count = int'(lone_request.count);
    delay = int'(cycle - lone_taken);
    base = delay - ACQUIRE_CYCLES * lone_entries;
    if (read_base[count] < 0) begin
      read_base[count] = base;
      $display("NOTE engine timing: %0d targets on %0d lock entries, first read %0d cycles after the last flit",
               count, lone_entries, delay);
    end else if (base != read_base[count]) begin
      scoreboard.fail($sformatf("request %h alone on engine %0d: %0d targets on %0d lock entries, first read %0d cycles after the last flit, expected %0d",
                                lone_request.id, engine, count, lone_entries, delay,
                                read_base[count] + ACQUIRE_CYCLES * lone_entries));
    end
  endfunction

  // FIRST WRITE AFTER THE READS
  function automatic void time_first_write(input int engine);
    int delay;
    delay = int'(cycle - answered_at[engine]);
    if (write_delay < 0) begin
      write_delay = delay;
      $display("NOTE engine timing: first write %0d cycles after the last read data", delay);
    end else if (delay != write_delay) begin
      scoreboard.fail($sformatf("engine %0d: first write %0d cycles after its last read data on a quiet port, expected %0d",
                                engine, delay, write_delay));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
    end else if (scoreboard.core_live) begin
      cycle++;

      // LONE REQUEST
      if (lone) begin
        if (req_tvalid && req_tready || rsp_tvalid && rsp_tready) begin
          lone = 1'b0;
        end else if (mem_arvalid) begin
          time_first_read(int'(mem_arid));
          lone = 1'b0;
        end
      end
      if (rsp_tvalid && rsp_tready)
        open_requests--;
      if (req_tvalid && req_tready && ref_parse_flit(parser, req_tdata, req_tlast)) begin
        if (open_requests == 0 && !parser.request.malformed && ref_duplicate_index(parser.request) < 0) begin
          lone = 1'b1;
          lone_taken = cycle;
          lone_request = parser.request;
          lone_entries = lock_entries(parser.request);
        end
        open_requests++;
      end

      // READS AND WRITES OF EACH ENGINE
      if (mem_arvalid) begin
        armed[mem_arid] = 1'b0;
        if (mem_arready)
          reads_out[mem_arid]++;
      end
      if (mem_rvalid && mem_rready) begin
        reads_out[mem_rid]--;
        if (reads_out[mem_rid] == 0) begin
          armed[mem_rid] = 1'b1;
          port_quiet[mem_rid] = 1'b1;
          answered_at[mem_rid] = cycle;
        end
      end
      for (int id = 0; id < IDS; id++) begin
        if (armed[id] && mem_awvalid && mem_awid == 4'(id)) begin
          if (port_quiet[id])
            time_first_write(id);
          armed[id] = 1'b0;
        end else if (mem_awvalid || mem_wvalid) begin
          port_quiet[id] = 1'b0;
        end
      end
    end
  end

endmodule
