module marlin_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_awvalid,
  output logic         mem_awready,
  input  logic [3:0]   mem_awid,
  input  logic [63:0]  mem_awaddr,
  input  logic         mem_wvalid,
  output logic         mem_wready,
  input  logic [255:0] mem_wdata,
  input  logic [31:0]  mem_wstrb,
  output logic         mem_bvalid,
  input  logic         mem_bready,
  output logic [3:0]   mem_bid,
  output logic [1:0]   mem_bresp,
  input  logic         mem_arvalid,
  output logic         mem_arready,
  input  logic [3:0]   mem_arid,
  input  logic [63:0]  mem_araddr,
  output logic         mem_rvalid,
  input  logic         mem_rready,
  output logic [3:0]   mem_rid,
  output logic [255:0] mem_rdata,
  output logic [1:0]   mem_rresp
);
  import marlin_ref_pkg::*;
  import marlin_scoreboard_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int STALL_LIMIT = 4000;

  typedef struct packed {
    logic [3:0]   id;
    longint       due;
    logic [1:0]   resp;
    logic [255:0] data;
  } reply_t;

  // SETTINGS
  int           latency = 16;                   // cycles from handshake to the earliest response handshake
  int           ready_percent = 100;
  int           read_delay [logic [63:0]];      // extra cycles for reads of a beat
  bit           read_fault [logic [63:0]];      // beat address
  bit           write_fault [logic [63:0]];     // word address
  bit           restore_fault [logic [63:0]];   // word address

  // STATE
  logic [63:0]  words [logic [63:0]];
  longint       cycle = 0;
  reply_t       read_queue [$];                 // every ID in one queue, in order within an ID
  reply_t       write_queue [$];
  logic [67:0]  aw_queue [$];                   // {id, addr}
  logic [287:0] w_queue [$];                    // {strb, data}
  int           written [logic [63:0]];         // IDs that wrote a word since their last read, one bit each
  longint       reads = 0;
  longint       writes = 0;
  int           ids_used = 0;                   // IDs seen on AR or AW, one bit each
  int           shown_read = -1;                // queue index of the response on the channel
  int           shown_write = -1;
  int           r_stall = 0;
  int           b_stall = 0;

  // PREVIOUS CYCLE, FOR STABILITY
  logic         ar_wait = 1'b0;
  logic [67:0]  ar_held;
  logic         aw_wait = 1'b0;
  logic [67:0]  aw_held;
  logic         w_wait = 1'b0;
  logic [287:0] w_held;

  function automatic logic [63:0] peek(input logic [63:0] addr);
    logic [63:0] word;
    word = {addr[63:3], 3'b0};
    if (words.exists(word))
      return words[word];
    return ref_initial_value(word);
  endfunction

  function automatic void poke(input logic [63:0] addr, input logic [63:0] value);
    words[{addr[63:3], 3'b0}] = value;
  endfunction

  function automatic logic [255:0] beat_data(input logic [63:0] beat);
    logic [255:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[64*lane +: 64] = peek(beat + 64'(8 * lane));
    return data;
  endfunction

  // Words that differ from the model, which is the expectation; the first few are printed.
  function automatic int compare(input marlin_ref_model model);
    int mismatches;
    mismatches = 0;
    foreach (words[addr])
      if (!model.is_unknown(addr) && words[addr] != model.read(addr)) begin
        if (mismatches < 4)
          $display("  memory %h holds %h, model %h", addr, words[addr], model.read(addr));
        mismatches++;
      end
    foreach (model.words[addr])
      if (!words.exists(addr) && !model.is_unknown(addr) && peek(addr) != model.words[addr]) begin
        if (mismatches < 4)
          $display("  memory %h holds %h, model %h", addr, peek(addr), model.words[addr]);
        mismatches++;
      end
    return mismatches;
  endfunction

  function automatic void clear_faults();
    read_delay.delete();
    read_fault.delete();
    write_fault.delete();
    restore_fault.delete();
  endfunction

  function automatic int busy();
    int total;
    total = aw_queue.size() + w_queue.size() + read_queue.size() + write_queue.size();
    return total;
  endfunction

  // Index of the response due first among the oldest of each ID, or -1. A response shown now is
  // taken at the next edge.
  function automatic int next_due(input bit is_read);
    int     best;
    int     heads;
    reply_t reply;
    best = -1;
    heads = 0;
    for (int index = 0; index < (is_read ? read_queue.size() : write_queue.size()); index++) begin
      reply = is_read ? read_queue[index] : write_queue[index];
      if (!heads[reply.id]) begin
        heads[reply.id] = 1'b1;
        if (reply.due <= cycle + 1
            && (best < 0 || reply.due < (is_read ? read_queue[best].due : write_queue[best].due)))
          best = index;
      end
    end
    return best;
  endfunction

  function automatic void drop_written(input int id);
    logic [63:0] words_done [$];
    foreach (written[word]) begin
      written[word] &= ~(1 << id);
      if (written[word] == 0)
        words_done.push_back(word);
    end
    foreach (words_done[index])
      written.delete(words_done[index]);
  endfunction

  function automatic void take_write(input logic [67:0] aw, input logic [287:0] w);
    int           id;
    logic [63:0]  addr;
    logic [31:0]  strb;
    logic [255:0] data;
    logic [63:0]  word;
    logic [63:0]  value;
    logic [63:0]  old;
    int           lane;
    bit           restore;
    reply_t       reply;
    id = int'(aw[67:64]);
    addr = aw[63:0];
    strb = w[287:256];
    data = w[255:0];
    lane = -1;
    for (int candidate = 0; candidate < 4; candidate++)
      if (strb == (32'hff << (8 * candidate)))
        lane = candidate;
    if (addr[4:0] != 5'b0)
      scoreboard.fail($sformatf("write address %h not aligned to a beat", addr));
    if (lane < 0) begin
      scoreboard.fail($sformatf("write strobes %h are not one lane", strb));
      lane = 0;
    end
    value = data[64*lane +: 64];
    if (data != {4{value}})
      scoreboard.fail($sformatf("write data %h does not repeat the value in every lane", data));
    word = {addr[63:5], 2'(lane), 3'b0};
    old = peek(word);
    restore = written.exists(word) && written[word][id];
    written[word] = (written.exists(word) ? written[word] : 0) | (1 << id);
    reply = '0;
    reply.id = 4'(id);
    reply.due = cycle + longint'(latency);
    reply.resp = OKAY;
    if (restore && restore_fault.exists(word)) begin
      reply.resp = SLVERR;
    end else begin
      if (!restore && write_fault.exists(word))
        reply.resp = SLVERR;
      poke(word, value);
    end
    write_queue.push_back(reply);
    writes++;
    ids_used |= (1 << id);
    scoreboard.on_write(id, word, value, old, restore);
  endfunction

  function automatic void reset_state();
    read_queue.delete();
    write_queue.delete();
    written.delete();
    aw_queue.delete();
    w_queue.delete();
    r_stall = 0;
    b_stall = 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_awready <= 1'b0;
      mem_wready <= 1'b0;
      mem_arready <= 1'b0;
      mem_bvalid <= 1'b0;
      mem_rvalid <= 1'b0;
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait <= 1'b0;
      reset_state();
    end else if (scoreboard.core_live) begin
      int     id;
      reply_t reply;
      cycle++;

      // REQUEST CHANNELS
      if ($isunknown({mem_arvalid, mem_awvalid, mem_wvalid, mem_bready, mem_rready}))
        scoreboard.fail("memory port control output unknown");
      if ((mem_arvalid && $isunknown({mem_arid, mem_araddr})) || (mem_awvalid && $isunknown({mem_awid, mem_awaddr}))
          || (mem_wvalid && $isunknown({mem_wstrb, mem_wdata})))
        scoreboard.fail("memory port payload unknown while valid");
      if (ar_wait && (!mem_arvalid || {mem_arid, mem_araddr} != ar_held))
        scoreboard.fail("mem_arvalid or its payload changed before the handshake");
      if (aw_wait && (!mem_awvalid || {mem_awid, mem_awaddr} != aw_held))
        scoreboard.fail("mem_awvalid or its payload changed before the handshake");
      if (w_wait && (!mem_wvalid || {mem_wstrb, mem_wdata} != w_held))
        scoreboard.fail("mem_wvalid or its payload changed before the handshake");
      ar_wait <= mem_arvalid && !mem_arready;
      ar_held <= {mem_arid, mem_araddr};
      aw_wait <= mem_awvalid && !mem_awready;
      aw_held <= {mem_awid, mem_awaddr};
      w_wait <= mem_wvalid && !mem_wready;
      w_held <= {mem_wstrb, mem_wdata};

      if (mem_arvalid && mem_arready) begin
        logic [63:0] beat;
        id = int'(mem_arid);
        beat = mem_araddr;
        reply = '0;
        reply.id = 4'(id);
        reply.due = cycle + longint'(latency) + (read_delay.exists(beat) ? longint'(read_delay[beat]) : 0);
        reply.resp = read_fault.exists(ref_beat(beat)) ? SLVERR : OKAY;
        reply.data = beat_data(ref_beat(beat));
        read_queue.push_back(reply);
        drop_written(id);
        reads++;
        ids_used |= (1 << id);
        scoreboard.on_read_addr(id, beat);
      end
      if (mem_awvalid && mem_awready)
        aw_queue.push_back({mem_awid, mem_awaddr});
      if (mem_wvalid && mem_wready)
        w_queue.push_back({mem_wstrb, mem_wdata});
      while (aw_queue.size() > 0 && w_queue.size() > 0)
        take_write(aw_queue.pop_front(), w_queue.pop_front());

      // RESPONSE CHANNELS
      if (mem_rvalid && mem_rready) begin
        read_queue.delete(shown_read);
        scoreboard.on_read_data(int'(mem_rid), mem_rdata, mem_rresp);
      end
      if (mem_bvalid && mem_bready) begin
        write_queue.delete(shown_write);
        scoreboard.on_write_resp(int'(mem_bid), mem_bresp);
      end
      r_stall = (mem_rvalid && !mem_rready) ? r_stall + 1 : 0;
      b_stall = (mem_bvalid && !mem_bready) ? b_stall + 1 : 0;
      if (r_stall == STALL_LIMIT || b_stall == STALL_LIMIT)
        scoreboard.fail("mem_rready or mem_bready held low without bound");

      if (!mem_rvalid || mem_rready) begin
        shown_read = next_due(1'b1);
        mem_rvalid <= shown_read >= 0;
        if (shown_read >= 0) begin
          mem_rid <= read_queue[shown_read].id;
          mem_rdata <= read_queue[shown_read].data;
          mem_rresp <= read_queue[shown_read].resp;
        end
      end
      if (!mem_bvalid || mem_bready) begin
        shown_write = next_due(1'b0);
        mem_bvalid <= shown_write >= 0;
        if (shown_write >= 0) begin
          mem_bid <= write_queue[shown_write].id;
          mem_bresp <= write_queue[shown_write].resp;
        end
      end

      mem_arready <= $urandom_range(99) < ready_percent;
      mem_awready <= $urandom_range(99) < ready_percent;
      mem_wready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
