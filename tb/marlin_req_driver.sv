module marlin_req_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_tvalid,
  input  logic         req_tready,
  output logic [511:0] req_tdata,
  output logic         req_tlast
);
  import marlin_ref_pkg::*;
  import marlin_scoreboard_pkg::*;

  logic [513:0] flits [$];                      // {gap, last, data}; a gap entry holds the stream idle for data cycles
  int           idle_percent = 0;
  bit           hold = 1'b0;
  int           gap_left = 0;
  longint       accepted = 0;

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom();
    return value;
  endfunction

  typedef struct packed {
    ref_request_t request;
    int           form;                         // 0 well formed, 1 early tlast, 2 no tlast, 3 idle gap
    int           early_flit;
    int           extra;                        // flits dropped after a missing tlast, or idle cycles
  } packet_t;

  packet_t      packets [$];                    // expanded into flits as the stream needs them

  function automatic void push(input logic [511:0] data, input logic last);
    flits.push_back({1'b0, last, data});
  endfunction

  function automatic int pending();
    return flits.size() + 3 * packets.size();
  endfunction

  // Queues a request. A misaligned address is set in the request itself; form changes tlast.
  //   0: well formed, 1: tlast on flit early_flit, 2: no tlast, dropped up to extra flits later
  function automatic void send(input ref_request_t request, input int form, input int early_flit, input int extra);
    packet_t packet;
    packet.request = request;
    packet.form = form;
    packet.early_flit = early_flit;
    packet.extra = extra;
    packets.push_back(packet);
  endfunction

  function automatic void push_gap(input int cycles);
    packet_t packet;
    packet = '0;
    packet.form = 3;
    packet.extra = cycles;
    packets.push_back(packet);
  endfunction

  function automatic void expand(input packet_t packet);
    int total;
    int count;
    if (packet.form == 3) begin
      flits.push_back({1'b1, 1'b0, 512'(packet.extra)});
      return;
    end
    count = int'(packet.request.count);
    total = 1 + ((count >= 1 && count <= 8) ? ref_target_flits(packet.request.count) : 0);
    if (packet.form == 1)
      total = packet.early_flit + 1;
    for (int flit = 0; flit < total; flit++) begin
      logic [511:0] data;
      logic [511:0] junk;
      logic         last;
      junk = noise();
      if (flit == 0) begin
        data = ref_header_flit(packet.request.id, packet.request.count);
        data[511:36] = junk[475:0];
      end else begin
        data = ref_target_flit(packet.request, flit - 1);
        data[511:384] = junk[127:0];
        if (2 * flit - 1 >= count)
          data[383:192] = {junk[318:129], 2'b11};
      end
      last = (flit == total - 1) && packet.form != 2;
      push(data, last);
    end
    if (packet.form == 2)
      for (int flit = 0; flit < packet.extra; flit++)
        push(noise(), flit == packet.extra - 1);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_tvalid <= 1'b0;
      req_tdata <= noise();
      req_tlast <= $urandom_range(1);
      flits.delete();
      packets.delete();
      gap_left = 0;
    end else begin
      if (req_tvalid && req_tready) begin
        scoreboard.on_flit(req_tdata, req_tlast);
        void'(flits.pop_front());
        accepted++;
      end
      while (flits.size() < 2 && packets.size() > 0)
        expand(packets.pop_front());
      if (!req_tvalid || req_tready) begin
        while (gap_left == 0 && flits.size() > 0 && flits[0][513]) begin
          gap_left = int'(flits[0][31:0]);
          void'(flits.pop_front());
        end
        if (gap_left > 0) begin
          gap_left--;
          req_tvalid <= 1'b0;
          req_tdata <= noise();
        end else if (flits.size() > 0 && !hold && $urandom_range(99) >= idle_percent) begin
          req_tvalid <= 1'b1;
          req_tdata <= flits[0][511:0];
          req_tlast <= flits[0][512];
        end else begin
          req_tvalid <= 1'b0;
          req_tdata <= noise();
          req_tlast <= $urandom_range(1);
        end
      end
    end
  end

endmodule
