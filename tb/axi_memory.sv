module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [35:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [35:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [1:0] OKAY = 2'b00;

  typedef bit [511:0] line_data_t;

  typedef struct packed {
    bit [5:0] id;
    bit [29:0] line;
    longint due;
    bit [1:0] resp0;
    bit [1:0] resp1;
  } read_t;

  typedef struct packed {
    bit [5:0] id;
    bit [29:0] line;
    longint due;
  } address_t;

  typedef struct packed {
    bit [5:0] id;
    bit [29:0] line;
    longint due;
    bit [1:0] resp;
  } write_response_t;

  typedef struct packed {
    bit mover;
    bit [1:0] resp;
    bit beat;
  } fault_t;

  line_data_t storage [bit [29:0]];

  // timing and backpressure, set by the testbench
  int latency = 300;
  int jitter = 0;
  int stall_percent = 0;
  bit write_data_hold = 1'b0;

  // When set, the first read beat or the write response is driven exactly this many cycles after the address
  // handshake, in place of latency and jitter. Otherwise a write response counts its latency from the last data beat.
  int answer_cycles = 0;

  longint cycle = 0;
  longint reset_cycles = 0;
  bit failed = 1'b0;

  read_t reads [$];
  address_t write_addresses [$];
  bit [255:0] write_beats [$];
  write_response_t responses [$];

  bit read_busy [64];
  bit write_busy [64];
  int reads_on_line [bit [29:0]];
  int writes_on_line [bit [29:0]];

  bit read_hold [bit [29:0]];
  bit write_hold [bit [29:0]];
  fault_t read_fault [bit [29:0]];
  fault_t write_fault [bit [29:0]];

  // The two destination writes of a moved bucket share an ID, so the second is issued only after
  // the first is answered. A held pair holds the response of whichever write comes second.
  bit [29:0] pair_partner [bit [29:0]];
  bit pair_written [bit [29:0]];

  // current read burst and write response
  bit read_active;
  read_t read_current;
  line_data_t read_line_data;
  bit read_beat;
  bit response_active;
  write_response_t response_current;
  bit write_beat;

  // previous cycle, for the stability rules
  bit ar_waiting;
  bit [5:0] ar_id_before;
  bit [35:0] ar_addr_before;
  bit aw_waiting;
  bit [5:0] aw_id_before;
  bit [35:0] aw_addr_before;
  bit w_waiting;
  bit [255:0] w_data_before;
  bit w_last_before;

  // completed transfers, for the testbench's own accounting
  longint reads_done = 0;
  longint writes_done = 0;

  bit [31:0] random_state = 32'h1;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ 32'h00a5_1c3d;
    if (random_state == 0)
      random_state = 32'h1;
  end

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && (random32() % 100) < stall_percent;
  endfunction

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL axi memory: %s (cycle %0d, %t)", message, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // backdoor

  function automatic void poke(input bit [29:0] line, input line_data_t data);
    storage[line] = data;
  endfunction

  function automatic line_data_t peek(input bit [29:0] line);
    if (storage.exists(line))
      return storage[line];
    return '0;
  endfunction

  function automatic void hold_read(input bit [29:0] line);
    read_hold[line] = 1'b1;
  endfunction

  function automatic void release_read(input bit [29:0] line);
    read_hold.delete(line);
  endfunction

  function automatic void hold_write(input bit [29:0] line);
    write_hold[line] = 1'b1;
  endfunction

  function automatic void release_write(input bit [29:0] line);
    write_hold.delete(line);
  endfunction

  function automatic void hold_pair(input bit [29:0] first, input bit [29:0] second);
    pair_partner[first] = second;
    pair_partner[second] = first;
    pair_written.delete(first);
    pair_written.delete(second);
  endfunction

  function automatic bit pair_held(input bit [29:0] line);
    bit [29:0] partner;
    if (!pair_partner.exists(line))
      return 1'b0;
    partner = pair_partner[line];
    return (write_hold.exists(line) && write_waiting(line)) || (write_hold.exists(partner) && write_waiting(partner));
  endfunction

  function automatic void release_pair(input bit [29:0] line);
    bit [29:0] partner;
    if (!pair_partner.exists(line))
      return;
    partner = pair_partner[line];
    write_hold.delete(line);
    write_hold.delete(partner);
    pair_partner.delete(line);
    pair_partner.delete(partner);
    pair_written.delete(line);
    pair_written.delete(partner);
  endfunction

  function automatic void release_all();
    read_hold.delete();
    write_hold.delete();
    pair_partner.delete();
    pair_written.delete();
  endfunction

  function automatic void inject_read_error(input bit [29:0] line, input bit mover, input bit [1:0] resp,
                                            input bit beat);
    read_fault[line] = '{mover: mover, resp: resp, beat: beat};
  endfunction

  function automatic void inject_write_error(input bit [29:0] line, input bit mover, input bit [1:0] resp);
    write_fault[line] = '{mover: mover, resp: resp, beat: 1'b0};
  endfunction

  function automatic bit read_waiting(input bit [29:0] line);
    foreach (reads[k])
      if (reads[k].line == line)
        return 1'b1;
    return read_active && read_current.line == line;
  endfunction

  function automatic bit write_waiting(input bit [29:0] line);
    foreach (responses[k])
      if (responses[k].line == line)
        return 1'b1;
    return response_active && response_current.line == line;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && !read_active && write_addresses.size() == 0 && write_beats.size() == 0 &&
           responses.size() == 0 && !response_active;
  endfunction

  function automatic int pick(input bit reads_not_writes);
    int chosen;
    int candidates;
    chosen = -1;
    candidates = 0;
    if (reads_not_writes) begin
      foreach (reads[k])
        if (reads[k].due <= cycle && !read_hold.exists(reads[k].line)) begin
          candidates++;
          if (chosen < 0 || (jitter > 0 && random32() % candidates == 0))
            chosen = k;
        end
    end
    else begin
      foreach (responses[k])
        if (responses[k].due <= cycle && !write_hold.exists(responses[k].line)) begin
          candidates++;
          if (chosen < 0 || (jitter > 0 && random32() % candidates == 0))
            chosen = k;
        end
    end
    return chosen;
  endfunction

  function automatic longint delay();
    if (answer_cycles > 0)
      return cycle + answer_cycles;
    return cycle + latency - 1 + ((jitter > 0) ? longint'(random32() % jitter) : 0);
  endfunction

  task automatic clear_state();
    reads.delete();
    write_addresses.delete();
    write_beats.delete();
    responses.delete();
    reads_on_line.delete();
    writes_on_line.delete();
    read_hold.delete();
    write_hold.delete();
    read_fault.delete();
    write_fault.delete();
    write_data_hold = 1'b0;
    pair_partner.delete();
    pair_written.delete();
    for (int k = 0; k < 64; k++) begin
      read_busy[k] = 1'b0;
      write_busy[k] = 1'b0;
    end
    read_active = 1'b0;
    response_active = 1'b0;
    write_beat = 1'b0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
      reset_cycles = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end
    else begin
      cycle++;
      reset_cycles++;

      // master rules
      if (reset_cycles > 8 && !bready)
        fail("bready low outside reset");
      if (ar_waiting && (!arvalid || arid != ar_id_before || araddr != ar_addr_before))
        fail("AR changed before arready");
      if (aw_waiting && (!awvalid || awid != aw_id_before || awaddr != aw_addr_before))
        fail("AW changed before awready");
      if (w_waiting && (!wvalid || wdata != w_data_before || wlast != w_last_before))
        fail("W changed before wready");
      ar_waiting = arvalid && !arready;
      ar_id_before = arid;
      ar_addr_before = araddr;
      aw_waiting = awvalid && !awready;
      aw_id_before = awid;
      aw_addr_before = awaddr;
      w_waiting = wvalid && !wready;
      w_data_before = wdata;
      w_last_before = wlast;

      // read address
      if (arvalid && arready) begin
        read_t entry;
        bit [29:0] line;
        line = araddr[35:6];
        if (araddr[5:0] != 6'd0)
          fail($sformatf("araddr %h not 64-byte aligned", araddr));
        if (read_busy[arid])
          fail($sformatf("second read outstanding on ID %0d", arid));
        if (writes_on_line.exists(line) && writes_on_line[line] > 0)
          fail($sformatf("read of line %h while a write to it is outstanding", line));
        // one fill entry a line, and a probe parks behind it, so a line is never read twice at once
        if (reads_on_line.exists(line) && reads_on_line[line] > 0)
          fail($sformatf("second read of line %h while one is outstanding", line));
        entry = '{id: arid, line: line, due: delay(), resp0: OKAY, resp1: OKAY};
        if (read_fault.exists(line) && read_fault[line].mover == arid[5]) begin
          if (read_fault[line].beat)
            entry.resp1 = read_fault[line].resp;
          else
            entry.resp0 = read_fault[line].resp;
          read_fault.delete(line);
        end
        read_busy[arid] = 1'b1;
        reads_on_line[line] = (reads_on_line.exists(line) ? reads_on_line[line] : 0) + 1;
        reads.push_back(entry);
      end

      // write address and data
      if (awvalid && awready) begin
        bit [29:0] line;
        line = awaddr[35:6];
        if (awaddr[5:0] != 6'd0)
          fail($sformatf("awaddr %h not 64-byte aligned", awaddr));
        if (write_busy[awid])
          fail($sformatf("second write outstanding on ID %0d", awid));
        if (reads_on_line.exists(line) && reads_on_line[line] > 0)
          fail($sformatf("write to line %h while a read of it is outstanding", line));
        write_busy[awid] = 1'b1;
        writes_on_line[line] = (writes_on_line.exists(line) ? writes_on_line[line] : 0) + 1;
        write_addresses.push_back('{id: awid, line: line, due: cycle + answer_cycles});
      end
      if (wvalid && wready) begin
        if (wlast != write_beat)
          fail($sformatf("wlast %0d on beat %0d of a burst", wlast, write_beat));
        write_beats.push_back(wdata);
        write_beat = !write_beat;
      end
      while (write_addresses.size() > 0 && write_beats.size() >= 2) begin
        address_t address;
        write_response_t response;
        line_data_t data;
        address = write_addresses.pop_front();
        data[255:0] = write_beats.pop_front();
        data[511:256] = write_beats.pop_front();
        response = '{id: address.id, line: address.line, due: (answer_cycles > 0) ? address.due : delay(), resp: OKAY};
        if (write_fault.exists(address.line) && write_fault[address.line].mover == address.id[5]) begin
          response.resp = write_fault[address.line].resp;
          write_fault.delete(address.line);
        end
        else
          storage[address.line] = data;
        if (pair_partner.exists(address.line)) begin
          if (pair_written.exists(pair_partner[address.line]))
            write_hold[address.line] = 1'b1;
          else
            pair_written[address.line] = 1'b1;
        end
        responses.push_back(response);
      end

      // read data: the two beats of one burst are never split by another burst
      if (rvalid && rready) begin
        if (read_beat) begin
          read_active = 1'b0;
          read_busy[read_current.id] = 1'b0;
          reads_on_line[read_current.line] = reads_on_line[read_current.line] - 1;
          reads_done++;
        end
        read_beat = 1'b1;
      end
      if (!read_active) begin
        int k;
        k = pick(1'b1);
        if (k >= 0) begin
          read_current = reads[k];
          reads.delete(k);
          read_active = 1'b1;
          read_beat = 1'b0;
          read_line_data = peek(read_current.line);
        end
      end
      if (rvalid && !rready)
        ;
      else if (read_active && !stall()) begin
        rvalid <= 1'b1;
        rid <= read_current.id;
        rdata <= read_beat ? read_line_data[511:256] : read_line_data[255:0];
        rresp <= read_beat ? read_current.resp1 : read_current.resp0;
        rlast <= read_beat;
      end
      else
        rvalid <= 1'b0;

      // write responses
      if (bvalid && bready) begin
        response_active = 1'b0;
        write_busy[response_current.id] = 1'b0;
        writes_on_line[response_current.line] = writes_on_line[response_current.line] - 1;
        writes_done++;
      end
      if (!response_active) begin
        int k;
        k = pick(1'b0);
        if (k >= 0) begin
          response_current = responses[k];
          responses.delete(k);
          response_active = 1'b1;
        end
      end
      if (bvalid && !bready)
        ;
      else if (response_active && !stall()) begin
        bvalid <= 1'b1;
        bid <= response_current.id;
        bresp <= response_current.resp;
      end
      else
        bvalid <= 1'b0;

      arready <= !stall();
      awready <= !stall();
      wready <= !write_data_hold && !stall();
    end
  end

endmodule
