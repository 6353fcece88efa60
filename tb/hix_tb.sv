module hix_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hix_model::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00c;
  localparam bit [11:0] REG_ERROR = 12'h010;
  localparam bit [11:0] REG_GEOMETRY = 12'h014;
  localparam bit [11:0] REG_OLD_BASE = 12'h018;
  localparam bit [11:0] REG_NEW_BASE = 12'h01c;
  localparam bit [11:0] REG_CURSOR = 12'h020;
  localparam bit [11:0] REG_SLOT_GAP = 12'h024;
  localparam bit [11:0] REG_LOOKUPS = 12'h100;
  localparam bit [11:0] REG_INSERTS = 12'h104;
  localparam bit [11:0] REG_DELETES = 12'h108;
  localparam bit [11:0] REG_HITS = 12'h10c;
  localparam bit [11:0] REG_MISSES = 12'h110;
  localparam bit [11:0] REG_WRITEBACKS = 12'h114;
  localparam bit [11:0] REG_PARKS = 12'h118;
  localparam bit [11:0] REG_MOVED = 12'h11c;
  localparam bit [11:0] REG_AXI_ERRORS = 12'h120;

  localparam bit [31:0] ID_VALUE = 32'h4849_5801;

  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_MOVER_RUN = 32'h2;

  localparam bit [31:0] COMMAND_FLUSH = 32'h1;
  localparam bit [31:0] COMMAND_RESIZE_START = 32'h2;
  localparam bit [31:0] COMMAND_RESIZE_COMMIT = 32'h4;

  localparam int STATUS_WALK_BUSY = 0;
  localparam int STATUS_DRAINED = 1;
  localparam int STATUS_CACHE_EMPTY = 2;
  localparam int STATUS_FLUSH_BUSY = 3;
  localparam int STATUS_RESIZE_ACTIVE = 4;
  localparam int STATUS_MOVER_BUSY = 5;
  localparam int STATUS_RESIZE_DONE = 6;

  localparam int ERROR_RESIZE_REFUSED = 0;
  localparam int ERROR_FILL = 1;
  localparam int ERROR_WRITEBACK = 2;
  localparam int ERROR_MOVER_READ = 3;
  localparam int ERROR_MOVER_WRITE = 4;

  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam real RESET_NS = 80.0;

  // answer bound for requests held by a mover error, TRACKER_ENTRIES + 9 + 12k cycles at 16 entries
  localparam int ERROR_ANSWER_BASE = 25;
  localparam int ERROR_ANSWER_STEP = 12;

  // from a freed tracker entry to the request that waited for it, counted like its acceptance
  localparam int FREED_ENTRY_CYCLES = 8;

  // ports of the engine
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic req_valid;
  wire req_ready;
  logic [127:0] req_data;
  wire rsp_valid;
  logic rsp_ready;
  wire [63:0] rsp_data;
  wire m_axi_awvalid;
  wire m_axi_awready;
  wire [5:0] m_axi_awid;
  wire [35:0] m_axi_awaddr;
  wire m_axi_wvalid;
  wire m_axi_wready;
  wire [255:0] m_axi_wdata;
  wire m_axi_wlast;
  wire m_axi_bvalid;
  wire m_axi_bready;
  wire [5:0] m_axi_bid;
  wire [1:0] m_axi_bresp;
  wire m_axi_arvalid;
  wire m_axi_arready;
  wire [5:0] m_axi_arid;
  wire [35:0] m_axi_araddr;
  wire m_axi_rvalid;
  wire m_axi_rready;
  wire [5:0] m_axi_rid;
  wire [255:0] m_axi_rdata;
  wire [1:0] m_axi_rresp;
  wire m_axi_rlast;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [3:0] apb_pstrb;
  wire [2:0] apb_pprot;
  wire apb_pready;
  wire [31:0] apb_prdata;
  wire apb_pslverr;

  hix dut (.*);

  axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .pready(apb_pready),
    .prdata(apb_prdata),
    .pslverr(apb_pslverr)
  );

  string test_name;
  bit [29:0] trace_line = '0;
  bit tracing = 1'b0;
  int seed = 1;
  bit failed = 1'b0;
  bit checks_on = 1'b0;

  int unsigned period_ps;
  int unsigned clk_origin_ps;
  int unsigned pclk_origin_ps;

  // random numbers of the bench itself, so that runs repeat whatever $urandom does

  bit [31:0] random_state = 32'h1;

  // request and response side

  request_t pending [$];
  int offer_gap_percent = 0;
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  bit request_taken = 1'b0;
  bit [12:0] next_id = '0;

  longint cycle = 0;
  longint accepted_count = 0;
  longint accepted_ops [8] = '{default: 0};
  longint answered_count = 0;
  longint status_seen [8] = '{default: 0};

  bit measuring_latency = 1'b0;
  int worst_latency = 0;
  bit response_seen = 1'b0;
  longint response_first_cycle = 0;

  bit response_waiting = 1'b0;
  bit [63:0] response_before = '0;

  // AXI traffic since the last rst_n
  longint fill_reads = 0;
  longint fill_reads_done = 0;
  longint writebacks = 0;
  longint mover_writes = 0;
  longint axi_errors = 0;
  bit read_burst_error = 1'b0;
  bit [29:0] write_line_of_id [64];
  bit [29:0] failed_write_lines [$];
  bit dest_written [bit [29:0]];
  longint last_ar_cycle = 0;
  longint mover_read_cycle = 0;
  bit [29:0] mover_read_line;
  longint last_aw_cycle = 0;

  // acceptance cycles of a directed group
  bit recording_accepts = 1'b0;
  longint accept_cycles [$];

  // mover responses, and the cycles of requests held by a mover error
  longint mover_error_cycle = -1;
  longint mover_response_cycle = 0;
  bit watching = 1'b0;
  longint accept_cycle_of [bit [12:0]];
  longint answer_cycle_of [bit [12:0]];
  bit [2:0] answer_status_of [bit [12:0]];
  longint error_answer_cycles [$];
  longint fill_data_cycles [$];
  int worst_error_answer = -1;

  // write-backs on tracker IDs, for requests that wait for a free entry
  typedef struct packed {
    longint cycle;
    bit [4:0] entry;
  } entry_event_t;

  entry_event_t writeback_addresses [$];
  entry_event_t writeback_responses [$];

  // key pool for background traffic: at most three keys and two pointers a key in one old bucket,
  // so a bucket never fills during a resize and both legal insert orders give the same status

  bit [63:0] pool_keys [$];
  bit [47:0] pool_pointers [$];

  bit traffic_on = 1'b0;
  int traffic_lookup_percent = 50;
  int traffic_depth = 4;
  int traffic_percent = 100;

  class bench;

    static function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function int random_below(input int limit);
      return (limit <= 1) ? 0 : int'(random32() % limit);
    endfunction

    static function bit [47:0] random_pointer();
      bit [47:0] pointer;
      pointer = {random32()[15:0], random32()};
      return (pointer == 48'd0) ? 48'd1 : pointer;
    endfunction

    // $realtime inside an expression reads whole nanoseconds in this simulator, so it is copied first
    static function real now_ns();
      real now;
      now = $realtime;
      return now;
    endfunction

    static task fail(input string message);
      if (!failed)
        $display("BENCH FAIL %s: %s (cycle %0d, %t)", test_name, message, cycle, $realtime);
      failed = 1'b1;
      $finish;
    endtask

    static function void fail_now(input string message);
      if (!failed)
        $display("BENCH FAIL %s: %s (cycle %0d, %t)", test_name, message, cycle, $realtime);
      failed = 1'b1;
      $finish;
    endfunction

    // Places the caller's next action away from every clock edge, so that a reset or a probe never
    // races the design's own sampling.
    static task away_from_edges();
      forever begin
        longint now_ps;
        longint into_clk;
        longint into_pclk;
        now_ps = longint'(now_ns() * 1000.0 + 0.5);
        into_clk = (now_ps - clk_origin_ps) % period_ps;
        into_pclk = (now_ps - pclk_origin_ps) % 5000;
        if (into_clk > 2 && into_clk < period_ps / 2 - 2 || into_clk > period_ps / 2 + 2 && into_clk < period_ps - 2)
          if (into_pclk > 2 && into_pclk < 4998)
            break;
        #0.003;
      end
    endtask

    static function bit in_array(input bit [29:0] line, input bit [29:0] base, input int unsigned bits);
      return (line & ~((30'd1 << bits) - 1)) == base;
    endfunction

    static function bit in_table(input bit [29:0] line, input bit with_new_array);
      return in_array(line, table_model::old_base, table_model::n_bits) ||
             with_new_array && in_array(line, table_model::new_base, table_model::n_bits + 1);
    endfunction

    static function string table_text();
      if (!table_model::resize_active)
        return $sformatf("N %0d, array at %h", table_model::n_bits, table_model::old_base);
      return $sformatf("N %0d, old array at %h, new array at %h", table_model::n_bits, table_model::old_base,
                       table_model::new_base);
    endfunction

    static function void note_mover_write(input bit [29:0] line);
      bit [29:0] index;
      bit [29:0] partner;
      if (!table_model::resize_active || !in_array(line, table_model::new_base, table_model::n_bits + 1)) begin
        fail_now($sformatf("mover wrote line %h outside the new array", line));
        return;
      end
      index = line & ((30'd1 << (table_model::n_bits + 1)) - 1);
      dest_written[index] = 1'b1;
      partner = index ^ (30'd1 << table_model::n_bits);
      if (dest_written.exists(partner)) begin
        if (tracing && (line == trace_line || (line ^ (30'd1 << table_model::n_bits)) == trace_line))
          $display("trace %0d model splits old bucket %h", cycle, index & ((30'd1 << table_model::n_bits) - 1));
        table_model::split(29'(index & ((30'd1 << table_model::n_bits) - 1)));
      end
    endfunction

    // basic waits

    static task cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task pclk_cycles(input int count);
      repeat (count) @(negedge pclk);
    endtask

    static function bit [12:0] send(input bit [2:0] op, input bit [63:0] digest, input bit [47:0] pointer);
      request_t request;
      request.op = op;
      request.id = next_id;
      request.ptr = pointer;
      request.digest = digest;
      next_id++;
      pending.push_back(request);
      return request.id;
    endfunction

    static function bit quiet();
      return pending.size() == 0 && !req_valid && table_model::outstanding_count() == 0;
    endfunction

    static task wait_quiet(input int limit = 40000);
      int waited;
      waited = 0;
      while (!quiet()) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("%0d responses still missing after %0d cycles (%0d requests unsent)",
                         table_model::outstanding_count(), limit, pending.size()));
      end
    endtask

    static task wait_memory_idle(input int limit = 20000);
      int waited;
      waited = 0;
      while (!memory.idle()) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail("AXI traffic still outstanding");
      end
    endtask

    // registers

    static task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              output bit [31:0] read_data, output bit error);
      bit completed;
      apb.transfer(write, address, data, strobe, read_data, error, completed);
      if (!completed)
        fail($sformatf("APB transfer to %h abandoned without a reset", address));
    endtask

    static task reg_write(input bit [11:0] address, input bit [31:0] data);
      bit [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, 4'hf, unused, error);
      if (error)
        fail($sformatf("write of %h to register %h refused", data, address));
    endtask

    static task reg_write_refused(input bit [11:0] address, input bit [31:0] data);
      bit [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, 4'hf, unused, error);
      if (!error)
        fail($sformatf("write of %h to register %h accepted, expected PSLVERR", data, address));
    endtask

    static task reg_read(input bit [11:0] address, output bit [31:0] data);
      bit error;
      apb_access(1'b0, address, 32'd0, 4'h0, data, error);
      if (error)
        fail($sformatf("read of register %h refused", address));
    endtask

    // a write with its strobes, expected to complete with or without PSLVERR, then the value read back
    static task strobed_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input bit refused,
                              input bit [31:0] expected);
      bit [31:0] unused;
      bit [31:0] value;
      bit error;
      apb_access(1'b1, address, data, strobe, unused, error);
      if (error != refused)
        fail($sformatf("write of %h with strobes %b to register %h completed with PSLVERR %0d, expected %0d", data,
                       strobe, address, error, refused));
      reg_read(address, value);
      if (value != expected)
        fail($sformatf("register %h reads %h after a write of %h with strobes %b, expected %h", address, value, data,
                       strobe, expected));
    endtask

    static task reg_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hffff_ffff);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    static task read_status(output bit [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    static task wait_status(input int bit_index, input bit value, input int limit_ns = 200000);
      bit [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        read_status(status);
        if (status[bit_index] == value)
          break;
        if (now_ns() - start > limit_ns)
          fail($sformatf("STATUS bit %0d did not become %0d (STATUS %h)", bit_index, value, status));
        pclk_cycles(4);
      end
    endtask

    static task wait_error_bit(input int bit_index, input int limit_ns = 100000);
      bit [31:0] value;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_ERROR, value);
        if (value[bit_index])
          break;
        if (now_ns() - start > limit_ns)
          fail($sformatf("ERROR bit %0d never set (ERROR %h)", bit_index, value));
        pclk_cycles(4);
      end
    endtask

    // After rst_n the tag walk runs and the APB side answers PSLVERR until the core is out of reset.
    static task wait_walk_done();
      bit [31:0] status;
      bit error;
      realtime start;
      start = $realtime;
      forever begin
        apb_access(1'b0, REG_STATUS, 32'd0, 4'h0, status, error);
        if (!error && status[STATUS_WALK_BUSY] && (status & 32'h7d) != 32'h1)
          fail($sformatf("STATUS %h during the tag walk", status));
        if (!error && !status[STATUS_WALK_BUSY])
          break;
        if (now_ns() - start > 20000.0)
          fail($sformatf("tag walk not done after 20 us (STATUS %h, PSLVERR %0d)", status, error));
      end
    endtask

    static function bit [31:0] geometry(input int unsigned n, input int unsigned b);
      return (32'(b) << 8) | 32'(n);
    endfunction

    static task start_core(input int unsigned n, input int unsigned b, input bit [29:0] old_array,
                              input bit [29:0] new_array, input bit [31:0] control = CTRL_ENABLE);
      wait_walk_done();
      reg_write(REG_GEOMETRY, geometry(n, b));
      reg_write(REG_OLD_BASE, 32'(old_array));
      reg_write(REG_NEW_BASE, 32'(new_array));
      table_model::configure(n, b, old_array, new_array);
      reg_write(REG_CTRL, control);
    endtask

    static task flush_cache();
      reg_write(REG_COMMAND, COMMAND_FLUSH);
      wait_status(STATUS_FLUSH_BUSY, 1'b0);
    endtask

    static task start_resize(input bit [28:0] cursor = 0);
      reg_write(REG_COMMAND, COMMAND_RESIZE_START);
      dest_written.delete();
      table_model::start_resize(cursor);
    endtask

    static task commit_resize();
      string message;
      wait_status(STATUS_RESIZE_DONE, 1'b1, 400000);
      reg_write(REG_COMMAND, COMMAND_RESIZE_COMMIT);
      if (!table_model::commit(message))
        fail(message);
      dest_written.delete();
    endtask

    static task stop_mover();
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
    endtask

    // With traffic stopped, flushes and compares the live table in DRAM with the model.
    static task check_dram();
      string message;
      wait_quiet();
      flush_cache();
      wait_memory_idle();
      if (!table_model::check_storage(memory.storage, message))
        fail(message);
    endtask

    static task check_counters();
      wait_quiet();
      wait_memory_idle();
      reg_expect(REG_LOOKUPS, 32'(table_model::accepted_lookups));
      reg_expect(REG_INSERTS, 32'(table_model::accepted_inserts));
      reg_expect(REG_DELETES, 32'(table_model::accepted_deletes));
      reg_expect(REG_MISSES, 32'(fill_reads));
      reg_expect(REG_WRITEBACKS, 32'(writebacks));
      reg_expect(REG_AXI_ERRORS, 32'(axi_errors));
    endtask

    // resets

    static task clear_core_accounting();
      table_model::core_reset();
      table_model::resync(memory.storage);
      table_model::resize_active = 1'b0;
      dest_written.delete();
      failed_write_lines.delete();
      fill_reads = 0;
      fill_reads_done = 0;
      writebacks = 0;
      mover_writes = 0;
      axi_errors = 0;
      read_burst_error = 1'b0;
      response_waiting = 1'b0;
      response_seen = 1'b0;
    endtask

    // Asserts the chosen resets now (moved off the clock edges), holds them for length_ns, and
    // releases them just after a falling edge of the clock of the reset domain.
    static task pulse_reset(input bit core, input bit peripheral, input real length_ns = RESET_NS);
      realtime asserted;
      away_from_edges();
      asserted = $realtime;
      if (core) begin
        rst_n = 1'b0;
        clear_core_accounting();
      end
      if (peripheral)
        presetn = 1'b0;

      // the handshake outputs fall with the asynchronous assertion, before any clock edge
      #0.01;
      if (core && (req_ready || rsp_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_arvalid ||
                   m_axi_rready))
        fail("core handshake outputs still high just after rst_n was asserted");
      if (peripheral && apb_pready)
        fail("apb_pready still high just after presetn was asserted");
      #(length_ns - 0.01);
      if (core)
        @(negedge clk);
      else
        @(negedge pclk);
      #0.05;
      away_from_edges();
      if (now_ns() - asserted < length_ns)
        fail("reset shorter than asked");
      if (core)
        rst_n = 1'b1;
      if (peripheral)
        presetn = 1'b1;
    endtask

    // keys

    static function bit [63:0] key_with_hash(input bit [31:0] wanted);
      return table_model::digest_for_hash(wanted, random32());
    endfunction

    // a key of old bucket index, with h[N] chosen
    static function bit [63:0] key_in(input bit [28:0] index, input bit upper = 1'b0);
      bit [31:0] wanted;
      bit [31:0] mask;
      mask = (32'd1 << table_model::n_bits) - 1;
      wanted = (random32() & ~mask) | (32'(index) & mask);
      wanted[table_model::n_bits] = upper;
      return key_with_hash(wanted);
    endfunction

    static function bit [63:0] key_with_remainder(input bit [28:0] index, input bit [15:0] remainder);
      bit [31:0] wanted;
      bit [31:0] mask;
      mask = (32'd1 << table_model::n_bits) - 1;
      wanted = random32();
      wanted = (wanted & ~(32'hffff << table_model::b_bits)) | (32'(remainder) << table_model::b_bits);
      wanted = (wanted & ~mask) | (32'(index) & mask);
      return key_with_hash(wanted);
    endfunction

    static task build_pool(input int families, input int keys_each, input int unsigned index_limit);
      bit taken [bit [28:0]];
      pool_keys.delete();
      pool_pointers.delete();
      for (int f = 0; f < families; f++) begin
        bit [28:0] index;
        do
          index = 29'(random_below(int'(index_limit)));
        while (taken.exists(index) && taken.size() < int'(index_limit));
        taken[index] = 1'b1;
        for (int k = 0; k < keys_each; k++) begin
          pool_keys.push_back(key_in(index, random32()[0]));
          pool_pointers.push_back(random_pointer());
        end
      end
    endtask

    static function void random_request(input int lookup_percent, input int invalid_percent);
      int pick;
      int choice;
      bit [47:0] pointer;
      pick = random_below(pool_keys.size());
      pointer = pool_pointers[pick] ^ {47'd0, random32()[0]};
      if (pointer == 48'd0)
        pointer = 48'd3;
      choice = random_below(100);
      if (choice < invalid_percent)
        void'(send(3'(3 + random_below(5)), pool_keys[pick], random_pointer()));
      else if (choice < invalid_percent + 1)
        void'(send(OP_INSERT, pool_keys[pick], 48'd0));
      else if (choice < lookup_percent)
        void'(send(OP_LOOKUP, pool_keys[pick], random_pointer()));
      else if (choice < lookup_percent + (100 - lookup_percent) * 6 / 10)
        void'(send(OP_INSERT, pool_keys[pick], pointer));
      else
        void'(send(OP_DELETE, pool_keys[pick], pointer));
    endfunction

    static task traffic_loop();
      forever begin
        @(negedge clk);
        if (traffic_on && pending.size() < traffic_depth && pool_keys.size() > 0 &&
            (traffic_percent >= 100 || random_below(100) < traffic_percent))
          random_request(traffic_lookup_percent, 2);
      end
    endtask

    static task random_traffic(input int count, input int lookup_percent);
      for (int k = 0; k < count; k++) begin
        while (pending.size() > 8)
          @(negedge clk);
        random_request(lookup_percent, 2);
      end
    endtask

    static task set_backpressure(input int percent);
      memory.stall_percent = percent;
      memory.jitter = (percent > 0) ? 48 : 0;
      offer_gap_percent = percent;
      ready_percent = 100 - percent;
    endtask

    static task expect_status_bits(input bit [31:0] mask, input bit [31:0] value);
      reg_expect(REG_STATUS, value, mask);
    endtask

    static task require_statuses(input bit [7:0] statuses);
      for (int s = 0; s < 8; s++)
        if (statuses[s] && status_seen[s] == 0)
          fail($sformatf("no response with status %0d was seen", s));
    endtask

    static function bit [29:0] line_of(input bit [63:0] digest);
      return table_model::old_line(table_model::old_index(digest));
    endfunction

    // one request at a time, each answered before the next
    static task single(input bit [2:0] op, input bit [63:0] digest, input bit [47:0] pointer);
      void'(send(op, digest, pointer));
      wait_quiet();
    endtask

    static task wait_until_accepted(input longint count, input int limit = 20000);
      int waited;
      waited = 0;
      while (accepted_count < count) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("request %0d not accepted within %0d cycles", count, limit));
      end
    endtask

    static function void record_accepts();
      accept_cycles.delete();
      recording_accepts = 1'b1;
    endfunction

    // The collision cases need their requests in neighbouring pipeline stages. Updates are taken one
    // every two cycles once the request skid is full, so a group of them is held to that average.
    static task expect_back_to_back(input int count, input string what, input int limit = 2000,
                                    input int spacing = 1);
      int waited;
      waited = 0;
      while (accept_cycles.size() < count) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("%s: %0d of %0d requests accepted", what, accept_cycles.size(), count));
      end
      recording_accepts = 1'b0;
      if (spacing > 1) begin
        if (accept_cycles[count - 1] - accept_cycles[0] > longint'(spacing * (count - 1)))
          fail($sformatf("%s: %0d requests accepted over %0d cycles", what, count,
                         accept_cycles[count - 1] - accept_cycles[0]));
        return;
      end
      for (int k = 1; k < count; k++)
        if (accept_cycles[k] != accept_cycles[k - 1] + 1)
          fail($sformatf("%s: request %0d accepted %0d cycles after the one before", what, k,
                         accept_cycles[k] - accept_cycles[k - 1]));
    endtask

    // a pool of keys of one old bucket, for a stream of requests on it
    static function void bucket_pool(input bit [28:0] index);
      pool_keys.delete();
      pool_pointers.delete();
      for (int k = 0; k < 3; k++) begin
        pool_keys.push_back(key_in(index, k[0]));
        pool_pointers.push_back(random_pointer());
      end
    endfunction

    static task wait_read_issued(input bit [29:0] line, input int limit = 20000);
      int waited;
      waited = 0;
      while (!memory.read_waiting(line)) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("no read of line %h issued", line));
      end
    endtask

    static task wait_cursor(input bit [31:0] wanted, input int limit_ns = 200000);
      bit [31:0] cursor;
      real start;
      start = now_ns();
      forever begin
        reg_read(REG_CURSOR, cursor);
        if (cursor == wanted)
          break;
        if (cursor > wanted)
          fail($sformatf("cursor %0d passed %0d", cursor, wanted));
        if (now_ns() - start > limit_ns)
          fail($sformatf("cursor stays at %0d, expected %0d", cursor, wanted));
      end
    endtask

    static task wait_pair_held(input bit [29:0] line, input int limit = 40000);
      int waited;
      waited = 0;
      while (!memory.pair_held(line)) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          bench::fail($sformatf("the destination writes of line %h never arrived", line));
      end
    endtask

    static task wait_write_held(input bit [29:0] line, input int limit = 40000);
      int waited;
      waited = 0;
      while (!memory.write_waiting(line)) begin
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("no write of line %h arrived", line));
      end
    endtask

    // Requests held on a bucket that a mover error stopped. Each is answered within error_answer_bound(k) cycles
    // of the later of the error response and its own acceptance, where k counts the ERROR answers given in that
    // time, its own included.
    static function int error_answer_bound(input int answers);
      return ERROR_ANSWER_BASE + answers * ERROR_ANSWER_STEP;
    endfunction

    static function bit bucket_holds(input bit [511:0] bucket, input bit [47:0] pointer);
      for (int slot = 0; slot < 8; slot++)
        if (bucket[64 * slot +: 48] == pointer)
          return 1'b1;
      return 1'b0;
    endfunction

    static function int error_answers_between(input longint from, input longint answer);
      int answers;
      answers = 0;
      foreach (error_answer_cycles[j])
        if (error_answer_cycles[j] > from && error_answer_cycles[j] <= answer)
          answers++;
      return answers;
    endfunction

    static task start_watching();
      accept_cycle_of.delete();
      answer_cycle_of.delete();
      answer_status_of.delete();
      error_answer_cycles.delete();
      fill_data_cycles.delete();
      writeback_addresses.delete();
      writeback_responses.delete();
      watching = 1'b1;
    endtask

    static task wait_answered(input bit [12:0] ids [$], input string what, input int limit = 3000);
      int waited;
      waited = 0;
      forever begin
        int open;
        open = 0;
        foreach (ids[k])
          if (!answer_cycle_of.exists(ids[k]))
            open++;
        if (open == 0)
          break;
        @(negedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("%s: %0d of %0d requests unanswered after %0d cycles", what, open, ids.size(), limit));
      end
    endtask

    // Checks the answer order and the bound, counted from start (the error response, or the last mover
    // response for a bucket that stopped in flight), and keeps the worst time to the last request held at start.
    static task check_held(input bit [12:0] ids [$], input longint start, input string what);
      longint answer;
      longint from;
      longint last_held;
      longint worst;
      int answers;
      int held;
      held = 0;
      last_held = start;
      worst = 0;
      foreach (ids[k])
        if (!answer_cycle_of.exists(ids[k]) || !accept_cycle_of.exists(ids[k]))
          fail($sformatf("%s: id %0d has no recorded acceptance or answer", what, ids[k]));
      for (int k = 0; k < ids.size(); k++) begin
        answer = answer_cycle_of[ids[k]];
        if (k > 0 && answer <= answer_cycle_of[ids[k - 1]])
          fail($sformatf("%s: id %0d answered at cycle %0d, not after id %0d at %0d", what, ids[k], answer,
                         ids[k - 1], answer_cycle_of[ids[k - 1]]));
        if (answer_status_of[ids[k]] != ST_ERROR)
          fail($sformatf("%s: id %0d answered with status %0d", what, ids[k], answer_status_of[ids[k]]));
        from = (accept_cycle_of[ids[k]] > start) ? accept_cycle_of[ids[k]] : start;
        answers = error_answers_between(from, answer);
        if (answer - from > longint'(error_answer_bound(answers)))
          fail($sformatf("%s: request %0d of %0d answered %0d cycles after cycle %0d, with %0d ERROR answers, bound %0d",
                         what, k + 1, ids.size(), answer - from, from, answers, error_answer_bound(answers)));
        if (answer - from > worst)
          worst = answer - from;
        if (accept_cycle_of[ids[k]] <= start) begin
          held = k + 1;
          last_held = answer;
        end
      end
      $display("%s: %0d requests, %0d held at the error and answered within %0d cycles of it, worst %0d cycles",
               what, ids.size(), held, int'(last_held - start), int'(worst));
      if (held > 0 && int'(last_held - start) > worst_error_answer)
        worst_error_answer = int'(last_held - start);
    endtask

    // Requests on a stopped bucket that found every tracker entry held. Each takes the first entry freed after its
    // acceptance, by the write response of a write-back or by the answer of an earlier request of the group, that
    // no flush write-back takes first, which shows as a new write-back address on the entry's ID before the
    // request is answered. The bound counts from FREED_ENTRY_CYCLES after that cycle.
    static task check_admitted(input bit [12:0] ids [$], input longint start, input string what, output int worst);
      entry_event_t freed_events [$];
      bit event_used [$];
      bit [4:0] entry_of [$];
      longint answer;
      longint accepted;
      longint from;
      int picked;
      int answers;
      bit reused;
      worst = 0;
      foreach (writeback_responses[j]) begin
        freed_events.push_back(writeback_responses[j]);
        event_used.push_back(1'b0);
      end
      foreach (ids[k]) begin
        if (!answer_cycle_of.exists(ids[k]) || !accept_cycle_of.exists(ids[k]))
          fail($sformatf("%s: id %0d has no recorded acceptance or answer", what, ids[k]));
        entry_of.push_back('0);
      end
      for (int k = 0; k < ids.size(); k++) begin
        answer = answer_cycle_of[ids[k]];
        accepted = accept_cycle_of[ids[k]];
        if (k > 0 && answer <= answer_cycle_of[ids[k - 1]])
          fail($sformatf("%s: id %0d answered at cycle %0d, not after id %0d at %0d", what, ids[k], answer,
                         ids[k - 1], answer_cycle_of[ids[k - 1]]));
        if (answer_status_of[ids[k]] != ST_ERROR)
          fail($sformatf("%s: id %0d answered with status %0d", what, ids[k], answer_status_of[ids[k]]));

        // the entry that this request takes
        picked = -1;
        foreach (freed_events[j]) begin
          if (event_used[j] || freed_events[j].cycle < accepted || freed_events[j].cycle >= answer)
            continue;
          reused = 1'b0;
          foreach (writeback_addresses[i])
            if (writeback_addresses[i].entry == freed_events[j].entry &&
                writeback_addresses[i].cycle > freed_events[j].cycle && writeback_addresses[i].cycle < answer)
              reused = 1'b1;
          if (!reused && (picked < 0 || freed_events[j].cycle < freed_events[picked].cycle))
            picked = j;
        end
        if (picked < 0)
          fail($sformatf("%s: no tracker entry was freed for id %0d before its answer", what, ids[k]));
        event_used[picked] = 1'b1;
        entry_of[k] = freed_events[picked].entry;
        freed_events.push_back('{cycle: answer, entry: entry_of[k]});
        event_used.push_back(1'b0);

        from = freed_events[picked].cycle + FREED_ENTRY_CYCLES;
        if (accepted > from)
          from = accepted;
        if (start > from)
          from = start;
        answers = error_answers_between(from, answer);
        $display("%s: id %0d accepted at cycle %0d, entry %0d freed at %0d, answered %0d cycles after the count starts",
                 what, ids[k], accepted, entry_of[k], freed_events[picked].cycle, answer - from);
        if (answer - from > longint'(error_answer_bound(answers)))
          fail($sformatf("%s: request %0d of %0d answered %0d cycles after cycle %0d, with %0d ERROR answers, bound %0d",
                         what, k + 1, ids.size(), answer - from, from, answers, error_answer_bound(answers)));
        if (int'(answer - from) > worst)
          worst = int'(answer - from);
      end
      $display("%s: %0d requests, worst %0d cycles", what, ids.size(), worst);
    endtask

    // figures

    static task step(input string text);
      $display("step %s at cycle %0d", text, cycle);
    endtask

    static task print_figure(input string name, input real value);
      $display("FIGURE %s %0.4f", name, value);
    endtask

    // Measures accepted requests per cycle over window cycles, starting once warmup requests of the
    // batch are accepted. The batch must be queued in full before the call.
    static task measure_rate(input int warmup, input int window, output real rate);
      longint start_count;
      longint start_cycle;
      wait_until_accepted(accepted_count + warmup);
      start_count = accepted_count;
      start_cycle = cycle;
      cycles(window);
      if (pending.size() == 0)
        fail("request batch ran out inside the measurement window");
      rate = real'(accepted_count - start_count) / real'(cycle - start_cycle);
    endtask

    // offers a lookup of key in every cycle, then starts the mover, whose cursor must leave the key's bucket
    static task hot_bucket(input bit [63:0] key, input bit [31:0] bucket);
      bit [31:0] moved;
      bit [31:0] passed;
      bit [31:0] cursor;
      real start;
      reg_read(REG_MOVED, moved);
      pool_keys.delete();
      pool_pointers.delete();
      pool_keys.push_back(key);
      pool_pointers.push_back(48'h0a00);
      traffic_lookup_percent = 100;
      traffic_on = 1'b1;
      cycles(400);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      start = now_ns();
      do begin
        reg_read(REG_CURSOR, cursor);
        if (now_ns() - start > 20000.0)
          fail($sformatf("cursor stays at %0d under lookups of its bucket", cursor));
      end while (cursor == bucket);
      reg_read(REG_MOVED, passed);
      if (passed - moved < cursor - bucket)
        fail($sformatf("MOVED rose by %0d as the cursor went from %0d to %0d", passed - moved, bucket, cursor));
      traffic_on = 1'b0;
    endtask

    // Buckets 16, 272, 528, 784, 1040 and 1296 at N = 12 are six lines of set 0x10, empty in DRAM. The second
    // inserts on 528 and 784 find their lines in the two ways, and only their hits free the set, so the replays
    // that find no victim must not keep them from being offered.
    static task crowded_set(input int latency);
      int buckets [10];
      bit [12:0] ids [$];
      int bound;
      int waited;
      string what;
      pulse_reset(1'b1, 1'b0);
      memory.answer_cycles = latency;
      start_core(12, 4, 30'h1000, 30'h2000);
      buckets = '{16, 272, 528, 784, 1040, 1296, 16, 272, 528, 784};
      foreach (buckets[k]) begin
        memory.poke(table_model::old_line(29'(buckets[k])), '0);
        table_model::reload_line(table_model::old_line(29'(buckets[k])), '0);
      end

      // at most a write-back and a fill in turn for each of the ten, with room for the pipeline
      bound = 20 * latency + 400;
      what = $sformatf("ten inserts on set 0x10 with a %0d-cycle memory", latency);
      start_watching();
      record_accepts();
      foreach (buckets[k])
        ids.push_back(send(OP_INSERT, key_in(29'(buckets[k])), 48'(k + 1)));
      waited = 0;
      while (answer_cycle_of.size() < ids.size() && waited < bound) begin
        @(negedge clk);
        waited++;
      end
      recording_accepts = 1'b0;
      watching = 1'b0;
      $write("%s: accepted at", what);
      foreach (accept_cycles[k])
        $write(" %0d", accept_cycles[k] - accept_cycles[0]);
      $write(", answered at");
      foreach (ids[k])
        if (answer_cycle_of.exists(ids[k]))
          $write(" %0d", answer_cycle_of[ids[k]] - accept_cycles[0]);
        else
          $write(" none");
      $display("");
      if (answer_cycle_of.size() < ids.size())
        fail($sformatf("%s: %0d of them unanswered %0d cycles after they were offered", what,
                       ids.size() - answer_cycle_of.size(), bound));
      foreach (ids[k])
        if (answer_status_of[ids[k]] != ST_OK)
          fail($sformatf("%s: insert %0d on bucket %0d answered with status %0d", what, k + 1, buckets[k],
                         answer_status_of[ids[k]]));
      for (int k = 0; k < 6; k++)
        single(OP_LOOKUP, key_in(29'(buckets[k])), random_pointer());
      check_dram();
      memory.answer_cycles = 0;
    endtask

    // Buckets 3344, 272, 2832, 3856, 1808 and 1040 at N = 12 are six lines of set 0x10, empty in DRAM. The first
    // lookup and insert miss and take both ways. The second insert on 272 and the second lookup on 3344 park behind
    // those fills and free the set only by their hits, so the four lookups that find no victim must not keep them
    // from being offered.
    static task parked_hits(input int latency);
      int buckets [8];
      bit [2:0] ops [8];
      bit [12:0] ids [$];
      int bound;
      int waited;
      string what;
      pulse_reset(1'b1, 1'b0);
      memory.answer_cycles = latency;
      start_core(12, 4, 30'h1000, 30'h2000);
      buckets = '{3344, 272, 2832, 272, 3856, 3344, 1808, 1040};
      ops = '{OP_LOOKUP, OP_INSERT, OP_LOOKUP, OP_INSERT, OP_LOOKUP, OP_LOOKUP, OP_LOOKUP, OP_LOOKUP};
      foreach (buckets[k]) begin
        memory.poke(table_model::old_line(29'(buckets[k])), '0);
        table_model::reload_line(table_model::old_line(29'(buckets[k])), '0);
      end

      // at most a write-back and a fill in turn for each of the eight, with room for the pipeline
      bound = 16 * latency + 400;
      what = $sformatf("eight requests on set 0x10 with a %0d-cycle memory", latency);
      start_watching();
      foreach (buckets[k])
        ids.push_back(send(ops[k], key_in(29'(buckets[k])), 48'(k + 1)));
      waited = 0;
      while (answer_cycle_of.size() < ids.size() && waited < bound) begin
        @(negedge clk);
        waited++;
      end
      watching = 1'b0;
      if (answer_cycle_of.size() < ids.size())
        fail($sformatf("%s: %0d of them unanswered after %0d cycles, so a waiting request missed its turn in the replay offer",
                       what, ids.size() - answer_cycle_of.size(), bound));
      check_dram();
      memory.answer_cycles = 0;
    endtask

    // Each round restores N = 8 with the cursor at the end of the old array, so that the resize is done at once,
    // and commits while lookups, inserts and deletes are offered in every cycle. A request between S0 and its route
    // at the commit keeps its line, which the address checks of the AXI port and the answers show.
    static task commit_under_traffic();
      pulse_reset(1'b1, 1'b0);
      memory.answer_cycles = 30;
      wait_walk_done();
      traffic_lookup_percent = 50;
      traffic_depth = 4;
      for (int round = 0; round < 8; round++) begin
        reg_write(REG_GEOMETRY, geometry(8, 4));
        reg_write(REG_OLD_BASE, 32'h1_0000);
        reg_write(REG_NEW_BASE, 32'h2_0000);
        reg_write(REG_CURSOR, 32'd256);
        table_model::configure(8, 4, 30'h1_0000, 30'h2_0000);
        start_resize(29'd256);
        expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE | 32'h1 << STATUS_RESIZE_DONE,
                           32'h1 << STATUS_RESIZE_ACTIVE | 32'h1 << STATUS_RESIZE_DONE);
        if (round == 0)
          build_pool(128, 2, 256);
        reg_write(REG_CTRL, CTRL_ENABLE);
        traffic_on = 1'b1;
        cycles(100 + random_below(200));
        commit_resize();
        cycles(100);
        traffic_on = 1'b0;
        wait_quiet();
        reg_expect(REG_GEOMETRY, geometry(9, 4));
        reg_expect(REG_OLD_BASE, 32'h2_0000);
        reg_expect(REG_CURSOR, 32'd0);
        flush_cache();
        wait_memory_idle();
      end
      check_counters();
      check_dram();
      memory.answer_cycles = 0;
    endtask

    // runs

    static task test_workload();
      bit [63:0] hot_keys [128];
      bit [47:0] hot_pointers [128];
      bit [63:0] cold_key;
      real lookup_rate;
      real resize_rate;
      bit [31:0] moved_before;
      bit [31:0] moved_after;
      real update_many;
      real update_one;
      real miss_interval;
      real load_rate;
      real load_start;
      real load_end;
      real idle_start;
      bit used [bit [28:0]];

      start_core(14, 0, 30'h0000, 30'h8000);

      step("hot buckets far above the cursor, one a cache set");
      for (int j = 0; j < 128; j++) begin
        hot_keys[j] = key_in(29'(8192 + j));
        hot_pointers[j] = random_pointer();
        used[29'(8192 + j)] = 1'b1;
        void'(send(OP_INSERT, hot_keys[j], hot_pointers[j]));
      end
      wait_quiet();

      step("lookups that hit, back to back");
      for (int k = 0; k < 2200; k++)
        void'(send(OP_LOOKUP, hot_keys[k % 128], random_pointer()));
      measure_rate(100, 2048, lookup_rate);
      wait_quiet();
      print_figure("hit_lookups_per_cycle", lookup_rate);

      step("inserts and deletes that hit, on many sets");
      for (int k = 0; k < 1200; k++)
        void'(send((k % 256 < 128) ? OP_INSERT : OP_DELETE, hot_keys[k % 128], hot_pointers[k % 128] ^ 48'h8000_0000_0000));
      measure_rate(50, 2048, update_many);
      wait_quiet();

      step("and on one set");
      for (int k = 0; k < 1200; k++)
        void'(send((k % 2 == 0) ? OP_INSERT : OP_DELETE, hot_keys[5], 48'h4000_0000_0000 | 48'(k / 2 + 1)));
      measure_rate(50, 2048, update_one);
      wait_quiet();
      print_figure("hit_updates_per_cycle", (update_many < update_one) ? update_many : update_one);
      print_figure("hit_updates_many_sets_per_cycle", update_many);
      print_figure("hit_updates_one_set_per_cycle", update_one);

      step("latency of lone hits");
      measuring_latency = 1'b1;
      worst_latency = 0;
      for (int k = 0; k < 32; k++) begin
        single(OP_LOOKUP, hot_keys[(k * 37) % 128], random_pointer());
        cycles(3);
      end
      measuring_latency = 1'b0;
      print_figure("hit_latency_cycles", real'(worst_latency));

      step("sustained misses on distinct lines");
      for (int k = 0; k < 320; k++) begin
        bit [28:0] index;
        do
          index = 29'(random_below(16384));
        while (used.exists(index));
        used[index] = 1'b1;
        cold_key = key_in(index);
        void'(send(OP_LOOKUP, cold_key, random_pointer()));
      end
      measure_rate(20, 4000, miss_interval);
      wait_quiet();
      print_figure("miss_interval_cycles", 1.0 / miss_interval);

      step("refill the hot lines, then full load with the mover running");
      for (int j = 0; j < 128; j++)
        void'(send(OP_LOOKUP, hot_keys[j], random_pointer()));
      wait_quiet();
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);

      step("lookups that hit, back to back, with the mover running");
      for (int k = 0; k < 2200; k++)
        void'(send(OP_LOOKUP, hot_keys[k % 128], random_pointer()));
      reg_read(REG_MOVED, moved_before);
      measure_rate(100, 2048, resize_rate);
      reg_read(REG_MOVED, moved_after);
      wait_quiet();
      print_figure("hit_lookups_resize_per_cycle", resize_rate);
      if (moved_after - moved_before < 32'd16)
        fail($sformatf("the mover passed only %0d buckets while lookups ran", moved_after - moved_before));
      // a waiting probe takes one slot after MOVER_SLOT_GAP (16) cycles of requests
      if (resize_rate < 15.0 / 16.0)
        fail($sformatf("lookups reach only %0.4f a cycle with the mover running", resize_rate));

      for (int k = 0; k < 2250; k++) begin
        int j;
        j = k % 128;
        if (k % 10 == 3)
          void'(send(OP_INSERT, hot_keys[j], hot_pointers[j] ^ 48'h2000_0000_0000));
        else if (k % 10 == 8)
          void'(send(OP_DELETE, hot_keys[j], hot_pointers[j] ^ 48'h2000_0000_0000));
        else
          void'(send(OP_LOOKUP, hot_keys[j], random_pointer()));
      end
      wait_until_accepted(accepted_count + 100);
      load_start = $realtime;
      measure_rate(0, 2048, load_rate);
      load_end = $realtime;
      wait_quiet();
      print_figure("load_requests_per_cycle", load_rate);
      print_figure("load_start_ns", load_start);
      print_figure("load_end_ns", load_end);

      step("idle: clocks only, mover stopped, nothing outstanding, and no APB traffic in the window");
      stop_mover();
      wait_status(STATUS_DRAINED, 1'b1);
      pclk_cycles(4);
      idle_start = $realtime;
      #2500.0;
      print_figure("idle_start_ns", idle_start);
      print_figure("idle_end_ns", $realtime);

      if (mover_writes == 0)
        fail("the mover wrote nothing during the load window");
      check_counters();
      check_dram();
    endtask

    static task test_ops();
      bit [63:0] key;
      bit [63:0] zero_key;
      bit [63:0] full_keys [9];
      bit [47:0] p1;
      bit [47:0] p2;
      bucket_t preset;

      start_core(10, 8, 30'h000, 30'h800);

      step("every status on one bucket");
      key = key_in(29'd5);
      p1 = random_pointer();
      p2 = random_pointer();
      void'(send(OP_LOOKUP, key, random_pointer()));
      void'(send(OP_INSERT, key, p1));
      void'(send(OP_LOOKUP, key, random_pointer()));
      void'(send(OP_INSERT, key, p1));
      void'(send(OP_INSERT, key, p2));
      void'(send(OP_LOOKUP, key, random_pointer()));
      void'(send(OP_DELETE, key, p1));
      void'(send(OP_LOOKUP, key, random_pointer()));
      void'(send(OP_DELETE, key, p1));
      void'(send(OP_INSERT, key, 48'd0));
      void'(send(OP_DELETE, key, 48'd0));
      for (int op = 3; op < 8; op++)
        void'(send(3'(op), key, random_pointer()));
      // the freed slot 0 takes the next insert, so the lowest match changes
      void'(send(OP_INSERT, key, p1 ^ 48'h1));
      void'(send(OP_LOOKUP, key, random_pointer()));
      wait_quiet();
      require_statuses(8'b0101_1111);

      step("remainder 0 after a delete, and empty slots whose remainder bits are left over");
      zero_key = key_with_remainder(29'd17, 16'h0000);
      single(OP_INSERT, zero_key, p1);
      single(OP_DELETE, zero_key, p1);
      single(OP_LOOKUP, zero_key, random_pointer());
      preset = '0;
      preset[64 * 0 +: 64] = {16'h1234, 48'd0};
      preset[64 * 1 +: 64] = {16'h0000, 48'd0};
      preset[64 * 2 +: 64] = {16'h1234, 48'h0000_0000_0777};
      key = key_with_remainder(29'd300, 16'h1234);
      memory.poke(line_of(key), preset);
      table_model::reload_line(line_of(key), preset);
      single(OP_LOOKUP, key, random_pointer());
      single(OP_LOOKUP, key_with_remainder(29'd300, 16'h0000), random_pointer());
      single(OP_INSERT, key, 48'h0000_0000_0888);
      single(OP_LOOKUP, key, random_pointer());

      step("a full bucket");
      for (int k = 0; k < 9; k++)
        full_keys[k] = key_in(29'd40);
      for (int k = 0; k < 9; k++)
        void'(send(OP_INSERT, full_keys[k], 48'h100 + 48'(k)));
      void'(send(OP_INSERT, full_keys[3], 48'h103));
      void'(send(OP_DELETE, full_keys[2], 48'h102));
      void'(send(OP_INSERT, full_keys[8], 48'h108));
      for (int k = 0; k < 9; k++)
        void'(send(OP_LOOKUP, full_keys[k], random_pointer()));
      wait_quiet();

      step("every pointer bit alone in every slot of both ways");
      for (int batch = 0; batch < 6; batch++) begin
        for (int j = 8 * batch; j < 8 * batch + 8; j++)
          for (int half = 0; half < 2; half++) begin
            bit [63:0] slot_keys [8];
            bit [28:0] index;
            index = 29'(576 + 256 * half + j);
            preset = '0;
            for (int k = 0; k < 8; k++) begin
              slot_keys[k] = key_in(index);
              preset[64 * k +: 64] = {table_model::remainder_of(slot_keys[k]), 48'd1 << ((j + 6 * k) % 48)};
            end
            memory.poke(30'(index), preset);
            table_model::reload_line(30'(index), preset);
            for (int k = 0; k < 8; k++)
              void'(send(OP_LOOKUP, slot_keys[k], random_pointer()));
            void'(send(OP_INSERT, key_in(index), random_pointer()));
          end
        wait_quiet();
      end

      step("contention with evictions: 24 buckets on 6 sets, random ready and memory timing");
      pool_keys.delete();
      pool_pointers.delete();
      for (int s = 0; s < 6; s++)
        for (int way = 0; way < 4; way++)
          for (int k = 0; k < 3; k++) begin
            pool_keys.push_back(key_in(29'(s * 37 + 256 * way)));
            pool_pointers.push_back(random_pointer());
          end
      set_backpressure(25);
      random_traffic(1500, 45);
      wait_quiet();
      set_backpressure(0);
      require_statuses(8'b0111_1111);
      check_counters();
      check_dram();
    endtask

    static task test_cache();
      bit [63:0] key_a;
      bit [63:0] key_b;
      bit [63:0] key_c;
      bit [63:0] key_d;
      bit [63:0] key_l;
      bit [63:0] key_m;
      bit [63:0] keys [$];
      bit [63:0] set_keys [$];
      bit [31:0] value;
      bit [31:0] status;
      longint earlier;
      longint fills_before;
      bit saw_ready_low;
      bit [31:0] parks_before;
      int entries;
      bit [12:0] miss_id;
      bit [12:0] hit_id;
      bit [12:0] other_id;
      longint target;

      start_core(10, 8, 30'h000, 30'h800);

      step("hits, misses and parks counted one by one");
      key_l = key_in(29'd3);
      single(OP_LOOKUP, key_l, random_pointer());
      for (int k = 0; k < 5; k++)
        single(OP_LOOKUP, key_l, random_pointer());
      key_m = key_in(29'd4);
      memory.hold_read(line_of(key_m));
      for (int k = 0; k < 4; k++)
        void'(send(OP_LOOKUP, key_m, random_pointer()));
      wait_read_issued(line_of(key_m));
      cycles(50);
      memory.release_read(line_of(key_m));
      wait_quiet();
      reg_expect(REG_MISSES, 32'd2);
      reg_expect(REG_HITS, 32'd5);
      // two misses wait for their own fills and three lookups behind one of them, and no replay waits again
      reg_expect(REG_PARKS, 32'd5);

      step("an insert, a delete and a lookup alone on lines not cached each miss and wait once");
      for (int k = 0; k < 3; k++) begin
        bit [2:0] op;
        bit [31:0] misses_before;
        bit [31:0] misses_after;
        bit [31:0] parks_after;
        bucket_t preset;
        op = (k == 0) ? OP_INSERT : (k == 1) ? OP_DELETE : OP_LOOKUP;
        key_a = key_in(29'(5 + k));
        // the delete finds its pair in DRAM, so it changes the line like the insert
        preset = '0;
        preset[64 * 2 +: 64] = {table_model::remainder_of(key_a), 48'h0560};
        memory.poke(line_of(key_a), preset);
        table_model::reload_line(line_of(key_a), preset);
        reg_read(REG_MISSES, misses_before);
        reg_read(REG_PARKS, parks_before);
        single(op, key_a, (op == OP_DELETE) ? 48'h0560 : 48'h0570);
        reg_read(REG_MISSES, misses_after);
        reg_read(REG_PARKS, parks_after);
        if (misses_after - misses_before != 32'd1 || parks_after - parks_before != 32'd1)
          fail($sformatf("op %0d alone on line %h, not cached: MISSES +%0d and PARKS +%0d, expected +1 and +1", op,
                         line_of(key_a), misses_after - misses_before, parks_after - parks_before));
      end

      step("two misses to one empty set in consecutive cycles take both ways");
      for (int variant = 0; variant < 4; variant++) begin
        longint fills_at;
        key_a = key_in(29'(130 + variant));
        key_b = key_in(29'(130 + variant + 256));
        fills_before = fill_reads;
        record_accepts();
        void'(send(variant[0] ? OP_INSERT : OP_LOOKUP, key_a, 48'h1300 + 48'(variant)));
        void'(send(variant[1] ? OP_INSERT : OP_LOOKUP, key_b, 48'h1310 + 48'(variant)));
        expect_back_to_back(2, "two misses to one set");
        wait_quiet();
        if (fill_reads != fills_before + 2)
          fail($sformatf("%0d fills for two misses on one set", fill_reads - fills_before));
        fills_at = fill_reads;
        for (int k = 0; k < 2; k++) begin
          single(OP_LOOKUP, key_a, random_pointer());
          single(OP_LOOKUP, key_b, random_pointer());
        end
        if (fill_reads != fills_at)
          fail("a line of two back-to-back misses to one set did not stay in the cache");
      end

      step("requests to one missing bucket in consecutive cycles share one fill");
      for (int variant = 0; variant < 6; variant++) begin
        bit [2:0] ops [3];
        int count;
        case (variant)
          0: ops = '{OP_LOOKUP, OP_LOOKUP, OP_LOOKUP};
          1: ops = '{OP_LOOKUP, OP_INSERT, OP_LOOKUP};
          2: ops = '{OP_INSERT, OP_LOOKUP, OP_LOOKUP};
          3: ops = '{OP_INSERT, OP_INSERT, OP_LOOKUP};
          4: ops = '{OP_LOOKUP, OP_INSERT, OP_DELETE};
          default: ops = '{OP_INSERT, OP_DELETE, OP_LOOKUP};
        endcase
        count = (variant < 4) ? 2 : 3;
        key_a = key_in(29'(140 + variant), 1'b0);
        key_b = key_in(29'(140 + variant), 1'b1);
        fills_before = fill_reads;
        record_accepts();
        for (int k = 0; k < count; k++)
          void'(send(ops[k], k[0] ? key_b : key_a, 48'h1400 + 48'(variant)));
        expect_back_to_back(count, "requests to one missing bucket");
        wait_quiet();
        if (fill_reads != fills_before + 1)
          fail($sformatf("%0d fills for %0d back-to-back requests on one line", fill_reads - fills_before, count));
        single(OP_LOOKUP, key_a, random_pointer());
        single(OP_LOOKUP, key_b, random_pointer());
      end

      step("updates two cycles apart on a bucket with one empty slot, at every slot of both ways, on hits and behind a fill");
      for (int variant = 0; variant < 32; variant++) begin
        int hole;
        int other;
        bit [28:0] index;
        bit [63:0] slot_keys [8];
        bit [47:0] slot_pointers [8];
        bit [63:0] new_keys [2];
        bucket_t preset;
        // sets 110 to 117 are read before their updates and sets 118 to 125 are not, way 0 taking each
        // set first and way 1 second
        hole = variant % 8;
        other = (hole + 5) % 8;
        index = 29'(110 + 8 * (variant / 16) + hole + 256 * ((variant / 8) % 2));
        preset = '0;
        for (int k = 0; k < 8; k++) begin
          slot_keys[k] = key_in(index);
          slot_pointers[k] = (k == hole) ? 48'd0 : 48'h1_0000 + 48'(16 * variant + k);
          preset[64 * k +: 64] = {table_model::remainder_of(slot_keys[k]), slot_pointers[k]};
        end
        memory.poke(30'(index), preset);
        table_model::reload_line(30'(index), preset);
        new_keys[0] = key_in(index);
        new_keys[1] = key_in(index);
        if (variant < 16)
          single(OP_LOOKUP, slot_keys[0], random_pointer());

        // each update decides on the slot that the one ahead of it patches at S5
        record_accepts();
        void'(send(OP_INSERT, new_keys[0], 48'h2_0000 + 48'(variant)));
        void'(send(OP_INSERT, new_keys[1], 48'h2_1000 + 48'(variant)));
        void'(send(OP_DELETE, new_keys[0], 48'h2_0000 + 48'(variant)));
        void'(send(OP_INSERT, new_keys[1], 48'h2_1000 + 48'(variant)));
        void'(send(OP_DELETE, slot_keys[other], slot_pointers[other]));
        void'(send(OP_INSERT, new_keys[0], 48'h2_2000 + 48'(variant)));
        void'(send(OP_INSERT, slot_keys[other], slot_pointers[other]));
        void'(send(OP_DELETE, new_keys[1], 48'h2_1000 + 48'(variant)));
        void'(send(OP_INSERT, slot_keys[other], slot_pointers[other]));
        expect_back_to_back(9, "updates on a bucket with one empty slot", 2000, 2);
        for (int k = 0; k < 8; k++)
          void'(send(OP_LOOKUP, slot_keys[k], random_pointer()));
        void'(send(OP_LOOKUP, new_keys[0], random_pointer()));
        void'(send(OP_LOOKUP, new_keys[1], random_pointer()));
        wait_quiet();
      end

      step("an update in each cycle around the install of a fill, at every slot");
      for (int variant = 0; variant < 256; variant++) begin
        int offset;
        int hole;
        bit [28:0] index;
        bit [63:0] slot_keys [8];
        bit [47:0] slot_pointers [8];
        bit [63:0] new_key;
        bucket_t preset;
        offset = variant / 16;
        hole = variant % 8;
        index = 29'(768 + variant);
        preset = '0;
        for (int k = 0; k < 8; k++) begin
          slot_keys[k] = key_in(index);
          slot_pointers[k] = (k == hole && variant % 16 < 8) ? 48'd0 : 48'h3_0000 + 48'(16 * variant + k);
          preset[64 * k +: 64] = {table_model::remainder_of(slot_keys[k]), slot_pointers[k]};
        end
        memory.poke(30'(index), preset);
        table_model::reload_line(30'(index), preset);
        new_key = key_in(index);
        memory.hold_read(30'(index));
        // the miss fills the empty slot or empties a full one, and the insert behind it then finds the
        // bucket full or takes that slot
        if (variant % 16 < 8)
          void'(send(OP_INSERT, slot_keys[hole], 48'h4_0000 + 48'(variant)));
        else
          void'(send(OP_DELETE, slot_keys[hole], slot_pointers[hole]));
        // the fill is due before its release, so it returns at once, and the sixteen offsets then place
        // the insert in every stage behind the install
        wait_read_issued(30'(index));
        cycles(310);
        memory.release_read(30'(index));
        cycles(offset);
        void'(send(OP_INSERT, new_key, 48'h5_0000 + 48'(variant)));
        wait_quiet();
        single(OP_LOOKUP, new_key, random_pointer());
      end
      // the later cases expect their sets empty
      flush_cache();

      step("a miss evicts a dirty line, which is asked for in the next cycle while its write-back waits");
      for (int variant = 0; variant < 2; variant++) begin
        int set;
        set = 150 + variant;
        key_a = key_in(29'(set));
        key_b = key_in(29'(set + 256));
        key_c = key_in(29'(set + 512));
        single(OP_INSERT, key_a, 48'h1500 + 48'(variant));
        single(OP_INSERT, key_b, 48'h1510 + 48'(variant));
        memory.hold_write(line_of(key_a));
        memory.hold_write(line_of(key_b));
        record_accepts();
        void'(send(OP_LOOKUP, key_c, random_pointer()));
        void'(send((variant != 0) ? OP_INSERT : OP_LOOKUP, key_a, 48'h1520 + 48'(variant)));
        void'(send((variant != 0) ? OP_INSERT : OP_LOOKUP, key_b, 48'h1530 + 48'(variant)));
        expect_back_to_back(3, "a miss and requests on its victim");
        // The memory fails any read of a line whose write is outstanding, so a refill of the
        // victim before its write-back's response is caught here.
        cycles(700);
        if (memory.write_waiting(line_of(key_a)) == memory.write_waiting(line_of(key_b)))
          fail("expected exactly one dirty victim's write-back to wait");
        memory.release_write(line_of(key_a));
        memory.release_write(line_of(key_b));
        wait_quiet();
        single(OP_LOOKUP, key_a, random_pointer());
        single(OP_LOOKUP, key_b, random_pointer());
        single(OP_LOOKUP, key_c, random_pointer());
      end

      step("a dirty victim whose way still sends the last one, and back-to-back dirty misses, with W held");
      key_a = key_in(29'd180);
      key_b = key_in(29'd436);
      key_c = key_in(29'd692);
      key_d = key_in(29'd948);
      single(OP_INSERT, key_a, 48'h1800);
      single(OP_INSERT, key_b, 48'h1801);
      memory.write_data_hold = 1'b1;
      single(OP_LOOKUP, key_c, random_pointer());
      single(OP_INSERT, key_c, 48'h1802);
      single(OP_LOOKUP, key_b, random_pointer());
      void'(send(OP_LOOKUP, key_d, random_pointer()));
      cycles(500);
      memory.write_data_hold = 1'b0;
      wait_quiet();
      for (int s = 0; s < 12; s++) begin
        set_keys.push_back(key_in(29'(160 + s)));
        set_keys.push_back(key_in(29'(160 + s + 256)));
        set_keys.push_back(key_in(29'(160 + s + 512)));
      end
      for (int k = 0; k < 24; k++)
        void'(send(OP_INSERT, set_keys[(k / 2) * 3 + k % 2], 48'h1900 + 48'(k)));
      wait_quiet();
      memory.write_data_hold = 1'b1;
      record_accepts();
      for (int s = 0; s < 12; s++)
        void'(send(OP_LOOKUP, set_keys[s * 3 + 2], random_pointer()));
      // Each of them keeps its entry until W moves, so only the first few must go back to back.
      expect_back_to_back(4, "dirty misses on twelve sets");
      cycles(600);
      memory.write_data_hold = 1'b0;
      wait_quiet();
      foreach (set_keys[k])
        void'(send(OP_LOOKUP, set_keys[k], random_pointer()));
      void'(send(OP_LOOKUP, key_a, random_pointer()));
      void'(send(OP_LOOKUP, key_b, random_pointer()));
      void'(send(OP_LOOKUP, key_c, random_pointer()));
      void'(send(OP_LOOKUP, key_d, random_pointer()));
      wait_quiet();

      step("a miss takes a victim, then an insert to the victim line and a third miss on the set");
      for (int dirty = 0; dirty < 2; dirty++) begin
        int set;
        set = 60 + dirty;
        key_a = key_in(29'(set));
        key_b = key_in(29'(set + 256));
        key_c = key_in(29'(set + 512));
        key_d = key_in(29'(set + 768));
        if (dirty != 0) begin
          single(OP_INSERT, key_a, random_pointer());
          single(OP_INSERT, key_b, random_pointer());
        end
        else begin
          single(OP_LOOKUP, key_a, random_pointer());
          single(OP_LOOKUP, key_b, random_pointer());
        end
        void'(send(OP_LOOKUP, key_c, random_pointer()));
        void'(send(OP_INSERT, key_a, 48'h0a0a));
        void'(send(OP_INSERT, key_b, 48'h0b0b));
        void'(send(OP_LOOKUP, key_d, random_pointer()));
        void'(send(OP_INSERT, key_c, 48'h0c0c));
        void'(send(OP_LOOKUP, key_a, random_pointer()));
        wait_quiet();
        cycles(400);
        for (int k = 0; k < 3; k++) begin
          single(OP_LOOKUP, key_a, random_pointer());
          single(OP_LOOKUP, key_b, random_pointer());
          single(OP_LOOKUP, key_c, random_pointer());
          single(OP_LOOKUP, key_d, random_pointer());
        end
      end

      step("a burst of replays with rsp_ready held low, and hits behind them");
      key_l = key_in(29'd100);
      key_m = key_in(29'd101);
      single(OP_LOOKUP, key_m, random_pointer());
      memory.hold_read(line_of(key_l));
      for (int k = 0; k < 14; k++)
        void'(send((k % 3 == 1) ? OP_INSERT : OP_LOOKUP, key_l, 48'h5000 + 48'(k)));
      wait_read_issued(line_of(key_l));
      cycles(40);
      ready_hold_low = 1'b1;
      memory.release_read(line_of(key_l));
      for (int k = 0; k < 24; k++)
        void'(send(OP_LOOKUP, key_m, random_pointer()));
      earlier = answered_count;
      cycles(800);
      if (answered_count != earlier)
        fail("a response was taken while rsp_ready was low");
      ready_hold_low = 1'b0;
      wait_quiet();

      step("back-to-back hits into a response queue that rsp_ready drains slowly");
      for (int k = 0; k < 3; k++) begin
        ready_hold_low = 1'b1;
        for (int j = 0; j < 40; j++)
          void'(send(OP_LOOKUP, key_m, random_pointer()));
        cycles(60);
        ready_hold_low = 1'b0;
        ready_percent = 10 + 20 * k;
        wait_quiet();
        ready_percent = 100;
      end

      step("the tracker full of parked requests on lines whose fills are held");
      for (int k = 0; k < 6; k++) begin
        keys.push_back(key_in(29'(200 + k)));
        memory.hold_read(line_of(keys[k]));
      end
      for (int k = 0; k < 48; k++)
        void'(send((k % 4 == 2) ? OP_INSERT : OP_LOOKUP, keys[k % 6], 48'h6000 + 48'(k)));
      saw_ready_low = 1'b0;
      for (int k = 0; k < 1500; k++) begin
        @(posedge clk);
        if (req_valid && !req_ready)
          saw_ready_low = 1'b1;
      end
      if (!saw_ready_low)
        fail("req_ready never fell with the tracker full");
      if (pending.size() == 0)
        fail("48 requests parked on six held fills were all accepted");
      memory.release_all();
      wait_quiet();

      step("flush with traffic, and a request on a line whose flush write-back is held");
      build_pool(64, 2, 1024);
      random_traffic(400, 20);
      wait_quiet();
      // the insert must dirty the line, so its bucket needs an empty slot
      key_a = pool_keys[0];
      for (int k = 1; k < pool_keys.size() && table_model::occupied(table_model::bucket_at(line_of(key_a))) == 8; k++)
        key_a = pool_keys[k];
      single(OP_INSERT, key_a, 48'h7777);
      memory.hold_write(line_of(key_a));
      fills_before = fill_reads_done;
      reg_write(REG_COMMAND, COMMAND_FLUSH);
      expect_status_bits(32'h1 << STATUS_FLUSH_BUSY | 32'h1 << STATUS_CACHE_EMPTY, 32'h1 << STATUS_FLUSH_BUSY);
      wait_write_held(line_of(key_a));
      expect_status_bits(32'h1 << STATUS_FLUSH_BUSY | 32'h1 << STATUS_CACHE_EMPTY, 32'h1 << STATUS_FLUSH_BUSY);
      void'(send(OP_LOOKUP, key_a, random_pointer()));
      void'(send(OP_DELETE, key_a, 48'h7777));
      void'(send(OP_LOOKUP, key_a, random_pointer()));
      traffic_lookup_percent = 40;
      traffic_on = 1'b1;
      cycles(600);
      memory.release_write(line_of(key_a));
      wait_status(STATUS_FLUSH_BUSY, 1'b0);
      traffic_on = 1'b0;
      wait_quiet();
      read_status(status);
      if (fill_reads_done == fills_before)
        fail("no line was installed during the flush");
      if (status[STATUS_CACHE_EMPTY])
        fail("CACHE_EMPTY set after a flush that installed lines");
      flush_cache();
      expect_status_bits(32'h1 << STATUS_CACHE_EMPTY, 32'h1 << STATUS_CACHE_EMPTY);

      step("a request on a dirty line in every cycle of its flush, with the write answered late");
      for (int variant = 0; variant < 3; variant++) begin
        bucket_pool(29'(190 + variant));
        for (int k = 0; k < 8; k++)
          void'(send(OP_INSERT, key_in(29'(186 + 256 * (k % 4) + k / 4)), 48'h1a00 + 48'(k)));
        void'(send(OP_INSERT, pool_keys[0], pool_pointers[0]));
        wait_quiet();
        if (variant != 2)
          memory.hold_write(line_of(pool_keys[0]));
        traffic_depth = 2;
        traffic_lookup_percent = 50;
        traffic_on = 1'b1;
        reg_write(REG_COMMAND, COMMAND_FLUSH);
        cycles(150 + 150 * variant);
        memory.release_write(line_of(pool_keys[0]));
        cycles(300);
        traffic_on = 1'b0;
        wait_status(STATUS_FLUSH_BUSY, 1'b0);
        wait_quiet();
      end
      traffic_depth = 4;

      step("a flush with W held while the mover starts and probes lines of the flushed ways");
      flush_cache();
      set_keys.delete();
      for (int j = 0; j < 16; j++) begin
        set_keys.push_back(key_in(29'(256 + j)));
        set_keys.push_back(key_in(29'(j)));
        void'(send(OP_INSERT, set_keys[2 * j], 48'h1b00 + 48'(j)));
      end
      wait_quiet();
      memory.write_data_hold = 1'b1;
      reg_write(REG_COMMAND, COMMAND_FLUSH);
      for (int j = 0; j < 16; j++)
        void'(send(OP_LOOKUP, set_keys[2 * j + 1], random_pointer()));
      cycles(700);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      cycles(1500);
      memory.write_data_hold = 1'b0;
      wait_status(STATUS_FLUSH_BUSY, 1'b0);
      wait_quiet();
      foreach (set_keys[k])
        void'(send(OP_LOOKUP, set_keys[k], random_pointer()));
      wait_quiet();
      stop_mover();
      reg_read(REG_CURSOR, value);
      if (value < 32'd16)
        fail($sformatf("cursor %0d after the mover ran past the flushed sets", value));
      check_counters();
      check_dram();

      step("lookups that hit run at full rate beside a held fill of another line of their set");
      for (int variant = 0; variant < 2; variant++) begin
        int waited;
        key_a = key_in(29'(230 + variant));
        key_b = key_in(29'(486 + variant));
        key_c = key_in(29'(742 + variant));
        // the line of key_b is the next victim of the set, so the miss leaves key_a in its way
        if (variant == 0) begin
          single(OP_LOOKUP, key_b, random_pointer());
          single(OP_INSERT, key_a, 48'h2300);
        end
        else begin
          single(OP_INSERT, key_a, 48'h2301);
          single(OP_LOOKUP, key_b, random_pointer());
          single(OP_LOOKUP, key_a, random_pointer());
        end
        memory.hold_read(line_of(key_c));
        void'(send((variant != 0) ? OP_INSERT : OP_LOOKUP, key_c, 48'h2310 + 48'(variant)));
        wait_read_issued(line_of(key_c));
        measuring_latency = 1'b1;
        worst_latency = 0;
        record_accepts();
        for (int k = 0; k < 64; k++)
          void'(send(OP_LOOKUP, key_a, random_pointer()));
        expect_back_to_back(64, "lookups that hit beside a held fill");
        waited = 0;
        while (table_model::outstanding_count() > 1) begin
          @(negedge clk);
          waited++;
          if (waited > 50)
            fail("lookups that hit are still unanswered while a fill of their set is held");
        end
        measuring_latency = 1'b0;
        if (worst_latency > 8)
          fail($sformatf("hit latency %0d cycles beside a held fill", worst_latency));
        memory.release_read(line_of(key_c));
        wait_quiet();
        single(OP_LOOKUP, key_a, random_pointer());
        single(OP_LOOKUP, key_b, random_pointer());
        single(OP_LOOKUP, key_c, random_pointer());
      end

      // TRACKER_ENTRIES is found from PARKS: with one fill held, the insert waits for it in one entry and every
      // other entry takes a lookup parked behind it, and each of them is counted once
      step("a miss, a hit and a miss on two sets with two tracker entries free");
      key_l = key_in(29'd220);
      memory.hold_read(line_of(key_l));
      reg_read(REG_PARKS, parks_before);
      void'(send(OP_INSERT, key_l, 48'h2200));
      for (int k = 0; k < 40; k++)
        void'(send(OP_LOOKUP, key_l, random_pointer()));
      cycles(300);
      reg_read(REG_PARKS, value);
      entries = int'(value - parks_before);
      if (entries < 8 || entries > 32)
        fail($sformatf("%0d tracker entries seen from the waiting requests", entries));
      memory.release_read(line_of(key_l));
      wait_quiet();

      key_m = key_in(29'd221);
      key_a = key_in(29'd222);
      key_b = key_in(29'd478);
      key_c = key_in(29'd734);
      key_d = key_in(29'd223);
      single(OP_LOOKUP, key_b, random_pointer());
      single(OP_INSERT, key_a, 48'h2220);
      memory.hold_read(line_of(key_m));
      reg_read(REG_PARKS, parks_before);
      void'(send(OP_INSERT, key_m, 48'h2210));
      for (int k = 0; k < entries - 3; k++)
        void'(send((k % 3 == 1) ? OP_INSERT : OP_LOOKUP, key_m, 48'h2211 + 48'(k)));
      earlier = cycle;
      do begin
        cycles(20);
        reg_read(REG_PARKS, value);
        if (cycle - earlier > 2000)
          fail($sformatf("%0d parks for an insert on a held fill and %0d requests behind it", value - parks_before,
                         entries - 3));
      end while (value - parks_before < 32'(entries - 2));
      target = accepted_count;
      miss_id = send(OP_INSERT, key_c, 48'h2230);
      hit_id = send(OP_LOOKUP, key_a, random_pointer());
      other_id = send(OP_INSERT, key_d, 48'h2240);
      earlier = cycle;
      while (accepted_count < target + 2 || table_model::is_outstanding(hit_id)) begin
        @(negedge clk);
        if (cycle - earlier > 100)
          fail("a lookup that hits waits with two tracker entries free");
      end
      while (accepted_count < target + 3 || table_model::is_outstanding(miss_id) ||
             table_model::is_outstanding(other_id)) begin
        @(negedge clk);
        if (cycle - earlier > 3000)
          fail("two misses with two tracker entries free are not answered while another fill is held");
      end
      memory.release_read(line_of(key_m));
      wait_quiet();
      single(OP_LOOKUP, key_m, random_pointer());
      single(OP_LOOKUP, key_a, random_pointer());
      single(OP_LOOKUP, key_c, random_pointer());
      single(OP_LOOKUP, key_d, random_pointer());
      check_dram();

      step("ten inserts on six lines of one set, with a 20-cycle memory");
      crowded_set(20);

      step("the same with a 300-cycle memory");
      crowded_set(300);

      step("eight requests on six lines of one set, with memories of 15 to 25 cycles");
      for (int latency = 15; latency <= 25; latency++)
        parked_hits(latency);
    endtask

    static task test_resize();
      bit [63:0] saved_keys [$];
      bit [47:0] saved_pointers [$];
      bit [63:0] key;
      bit [63:0] key_next;
      bit [63:0] fill_keys [$];
      bit [31:0] value;
      bit [28:0] bucket;
      int offset;

      start_core(8, 8, 30'h000, 30'h200);
      build_pool(256, 2, 256);
      random_traffic(600, 20);
      wait_quiet();

      step("first resize under traffic, and its commit");
      start_resize();
      expect_status_bits(32'h7f & ~(32'h1 << STATUS_DRAINED | 32'h1 << STATUS_CACHE_EMPTY | 32'h1 << STATUS_MOVER_BUSY),
                         32'h1 << STATUS_RESIZE_ACTIVE);
      reg_write(REG_SLOT_GAP, 32'd4);
      traffic_lookup_percent = 50;
      traffic_on = 1'b1;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      commit_resize();
      cycles(200);
      traffic_on = 1'b0;
      wait_quiet();
      reg_expect(REG_GEOMETRY, geometry(9, 8));
      reg_expect(REG_OLD_BASE, 32'h200);
      reg_expect(REG_CURSOR, 32'd0);
      reg_expect(REG_MOVED, 32'd256);
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE, 32'd0);
      stop_mover();
      check_dram();

      step("second resize: the new array moves, the cache is empty");
      reg_write(REG_NEW_BASE, 32'h400);
      table_model::new_base = 30'h400;

      step("a miss just ahead of the mover: the probe of bucket 0 waits behind the insert's fill");
      key = key_in(29'd0);
      key_next = key_in(29'd1, 1'b1);
      memory.hold_read(line_of(key));
      memory.hold_read(line_of(key_next));
      start_resize();
      void'(send(OP_INSERT, key, 48'h00ab_cdef));
      void'(send(OP_INSERT, key_next, 48'h00ab_cdf0));
      wait_read_issued(line_of(key));
      void'(send(OP_LOOKUP, key, random_pointer()));
      for (int i = 8; i < 48; i++)
        memory.hold_pair(30'h400 | 30'(i), 30'h400 | 30'(i + 512));
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      cycles(300);
      memory.release_read(line_of(key));
      memory.release_read(line_of(key_next));
      wait_quiet();
      wait_pair_held(30'h400 | 30'd8);
      wait_cursor(32'd8);
      cycles(400);
      reg_expect(REG_CURSOR, 32'd8);
      single(OP_LOOKUP, key, random_pointer());
      single(OP_LOOKUP, key_next, random_pointer());

      step("parked inserts fill the tracker in the mover window, then the cursor steps with dirty victims");
      single(OP_INSERT, key_in(29'd264), 48'h0264);
      for (int k = 0; k < 40; k++) begin
        if (k < 6)
          fill_keys.push_back(key_in(29'd8, k[0]));
        void'(send((k < 6) ? OP_INSERT : OP_LOOKUP, fill_keys[k % 6], 48'h0800 + 48'(k % 6)));
      end
      cycles(600);
      if (pending.size() == 0)
        fail("40 requests parked in the mover window were all accepted");
      memory.release_pair(30'h400 | 30'd8);
      wait_quiet();
      wait_cursor(32'd9);

      step("insert then lookup of one key, on each cycle offset around a cursor step");
      for (int k = 0; k < 24; k++) begin
        bucket = 29'(9 + k);
        offset = k - 8;
        key = key_in(bucket, k[0]);
        wait_pair_held(30'h400 | 30'(bucket));
        wait_cursor(32'(bucket));
        if (offset < 0) begin
          void'(send(OP_INSERT, key, 48'h0900 + 48'(k)));
          void'(send(OP_LOOKUP, key, random_pointer()));
          cycles(-offset);
        end
        memory.release_pair(30'h400 | 30'(bucket));
        if (offset >= 0) begin
          cycles(offset);
          void'(send(OP_INSERT, key, 48'h0900 + 48'(k)));
          void'(send(OP_LOOKUP, key, random_pointer()));
        end
        wait_quiet();
        single(OP_LOOKUP, key, random_pointer());
      end

      step("misses and parks fill the tracker on one bucket as the mover comes to probe it");
      saved_keys = pool_keys;
      saved_pointers = pool_pointers;
      bucket_pool(29'd70);
      memory.hold_read(line_of(pool_keys[0]));
      for (int k = 0; k < 40; k++)
        void'(send((k % 3 == 1) ? OP_INSERT : OP_LOOKUP, pool_keys[k % 3], pool_pointers[k % 3]));
      cycles(300);
      if (pending.size() == 0)
        fail("40 requests on one bucket whose fill is held were all accepted");
      for (int i = 33; i < 39; i++) begin
        wait_pair_held(30'h400 | 30'(i));
        memory.release_pair(30'h400 | 30'(i));
      end
      wait_cursor(32'd39);
      cycles(300);
      memory.release_read(line_of(pool_keys[0]));
      wait_quiet();

      step("requests and replays on a bucket in every cycle around its cursor step");
      traffic_depth = 2;
      traffic_lookup_percent = 50;
      for (int k = 0; k < 8; k++) begin
        bucket = 29'(39 + k);
        bucket_pool(bucket);
        wait_pair_held(30'h400 | 30'(bucket));
        wait_cursor(32'(bucket));
        traffic_on = 1'b1;
        cycles(3 * k);
        memory.release_pair(30'h400 | 30'(bucket));
        cycles(40);
        traffic_on = 1'b0;
        wait_quiet();
      end
      wait_cursor(32'd47);
      pool_keys = saved_keys;
      pool_pointers = saved_pointers;
      traffic_depth = 4;

      step("the rest of the resize under traffic, and its commit");
      memory.release_all();
      traffic_on = 1'b1;
      commit_resize();
      traffic_on = 1'b0;
      wait_quiet();
      reg_expect(REG_GEOMETRY, geometry(10, 8));
      reg_expect(REG_OLD_BASE, 32'h400);
      reg_expect(REG_MOVED, 32'd768);
      random_traffic(300, 50);
      stop_mover();
      check_counters();
      check_dram();

      step("lookups of the cached bucket at the cursor in every cycle, beside a held fill of its set, while the mover runs");
      reg_write(REG_NEW_BASE, 32'h800);
      table_model::new_base = 30'h800;
      reg_write(REG_SLOT_GAP, 32'd16);
      start_resize();
      key = key_in(29'd0);
      key_next = key_in(29'd256);
      single(OP_INSERT, key, 48'h0a00);
      memory.hold_read(line_of(key_next));
      void'(send(OP_LOOKUP, key_next, random_pointer()));
      wait_read_issued(line_of(key_next));
      hot_bucket(key, 32'd0);
      memory.release_read(line_of(key_next));
      wait_quiet();
      commit_resize();
      stop_mover();
      check_counters();
      check_dram();

      step("commits while requests flow in every cycle, with a 30-cycle memory");
      commit_under_traffic();
    endtask

    static task test_registers();
      bit [31:0] value;
      bit error;
      bit [63:0] key;
      bit [11:0] unmapped [5];
      int unsigned sizes [5];
      int unsigned cursor_sizes [3];

      sizes = '{9, 13, 17, 22, 28};
      cursor_sizes = '{8, 13, 28};
      wait_walk_done();

      step("reset values");
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CTRL, 32'd0);
      reg_expect(REG_COMMAND, 32'd0);
      reg_expect(REG_STATUS, 32'h6, 32'h7f);
      reg_write_refused(REG_COMMAND, 32'd0);
      reg_write_refused(REG_COMMAND, COMMAND_FLUSH | COMMAND_RESIZE_START);
      reg_expect(REG_STATUS, 32'h6, 32'h7f);
      reg_expect(REG_ERROR, 32'd0);
      reg_expect(REG_GEOMETRY, 32'h0808);
      reg_expect(REG_OLD_BASE, 32'd0);
      reg_expect(REG_NEW_BASE, 32'd0);
      reg_expect(REG_CURSOR, 32'd0);
      reg_expect(REG_SLOT_GAP, 32'd16);
      for (bit [11:0] address = REG_LOOKUPS; address <= REG_AXI_ERRORS; address += 4)
        reg_expect(address, 32'd0);
      reg_expect(12'h003, ID_VALUE);

      // A CTRL write takes effect in the core before its acknowledge crosses back to pclk, so req_ready
      // must already follow ENABLE when the write completes. Nothing else is offered here to start the pipeline.
      step("ENABLE set and cleared with no request offered");
      for (int k = 0; k < 2; k++) begin
        bit wanted;
        wanted = (k == 0);
        if (pending.size() != 0 || req_valid)
          fail("a request is offered at an ENABLE write");
        reg_write(REG_CTRL, wanted ? CTRL_ENABLE : 32'd0);
        for (int c = 0; c < 8; c++) begin
          @(negedge clk);
          if (req_ready != wanted)
            fail($sformatf("req_ready %0d in cycle %0d after a write of ENABLE %0d completed", req_ready, c, wanted));
        end

        // an unknown opcode runs the pipeline and changes nothing, so ENABLE is cleared with req_ready high
        if (wanted) begin
          single(3'd5, key_in(29'd9), random_pointer());
          cycles(20);
        end
      end

      step("read-only and unmapped registers");
      reg_write_refused(REG_ID, 32'h0);
      reg_write_refused(REG_STATUS, 32'hffff_ffff);
      reg_write_refused(REG_LOOKUPS, 32'h5);
      reg_write_refused(REG_AXI_ERRORS, 32'h5);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_LOOKUPS, 32'd0);
      unmapped = '{12'h028, 12'h0fc, 12'h124, 12'h200, 12'hffc};
      foreach (unmapped[k]) begin
        apb_access(1'b0, unmapped[k], 32'd0, 4'h0, value, error);
        if (!error || value != 32'd0)
          fail($sformatf("read of unmapped %h gave %h with PSLVERR %0d", unmapped[k], value, error));
        apb_access(1'b1, unmapped[k], 32'h1234_5678, 4'hf, value, error);
        if (!error)
          fail($sformatf("write to unmapped %h accepted", unmapped[k]));
      end

      step("bases aligned to their arrays and the cursor at most 2^N");
      foreach (sizes[s]) begin
        int unsigned n;
        bit [31:0] old_array;
        bit [31:0] new_array;
        n = sizes[s];
        old_array = 32'd1 << n;
        new_array = 32'd1 << (n + 1);
        reg_write(REG_GEOMETRY, geometry(n, 0));
        strobed_write(REG_OLD_BASE, old_array, 4'hf, 1'b0, old_array);
        strobed_write(REG_NEW_BASE, new_array, 4'hf, 1'b0, new_array);
        for (int i = 0; i < int'(n); i++)
          strobed_write(REG_OLD_BASE, 32'd1 << i, 4'hf, 1'b1, old_array);
        for (int i = 0; i <= int'(n); i++)
          strobed_write(REG_NEW_BASE, 32'd1 << i, 4'hf, 1'b1, new_array);
        strobed_write(REG_OLD_BASE, 32'h3fff_ffff & ~(old_array - 1), 4'hf, 1'b0, 32'h3fff_ffff & ~(old_array - 1));
        strobed_write(REG_NEW_BASE, 32'h3fff_ffff & ~(new_array - 1), 4'hf, 1'b0, 32'h3fff_ffff & ~(new_array - 1));
      end
      foreach (cursor_sizes[s]) begin
        bit [31:0] limit;
        limit = 32'd1 << cursor_sizes[s];
        reg_write(REG_GEOMETRY, geometry(cursor_sizes[s], 0));
        strobed_write(REG_CURSOR, limit, 4'hf, 1'b0, limit);
        strobed_write(REG_CURSOR, limit + 1, 4'hf, 1'b1, limit);
        strobed_write(REG_CURSOR, 32'h1fff_ffff, 4'hf, 1'b1, limit);
        strobed_write(REG_CURSOR, limit - 1, 4'hf, 1'b0, limit - 1);
      end
      reg_write(REG_CURSOR, 32'd0);
      reg_write(REG_OLD_BASE, 32'd0);
      reg_write(REG_NEW_BASE, 32'd0);
      reg_write(REG_GEOMETRY, 32'h0808);

      step("byte strobes");
      apb_access(1'b1, REG_SLOT_GAP, 32'h55, 4'h0, value, error);
      reg_expect(REG_SLOT_GAP, 32'd16);
      apb_access(1'b1, REG_SLOT_GAP, 32'h55, 4'h1, value, error);
      reg_expect(REG_SLOT_GAP, 32'h55);

      // at N = 8 the alignment is judged on the merged value, so bytes outside the strobes do not count
      strobed_write(REG_OLD_BASE, 32'h3fff_ffff, 4'h2, 1'b0, 32'h0000_ff00);
      strobed_write(REG_OLD_BASE, 32'h3fff_ffff, 4'h8, 1'b0, 32'h3f00_ff00);
      strobed_write(REG_OLD_BASE, 32'h3fff_ffff, 4'h1, 1'b1, 32'h3f00_ff00);
      strobed_write(REG_OLD_BASE, 32'h00ab_00ff, 4'h4, 1'b0, 32'h3fab_ff00);
      strobed_write(REG_NEW_BASE, 32'h3fff_ffff, 4'h2, 1'b1, 32'h0000_0000);
      strobed_write(REG_NEW_BASE, 32'h0000_feff, 4'h2, 1'b0, 32'h0000_fe00);
      strobed_write(REG_NEW_BASE, 32'h0000_0100, 4'h3, 1'b1, 32'h0000_fe00);
      reg_write(REG_OLD_BASE, 32'h0);
      reg_write(REG_NEW_BASE, 32'h0);
      reg_write_refused(REG_SLOT_GAP, 32'd0);
      reg_expect(REG_SLOT_GAP, 32'h55);
      reg_write(REG_SLOT_GAP, 32'd255);
      reg_expect(REG_SLOT_GAP, 32'd255);
      reg_write(REG_SLOT_GAP, 32'd16);

      step("geometry bounds");
      reg_write_refused(REG_GEOMETRY, geometry(7, 0));
      reg_write_refused(REG_GEOMETRY, geometry(29, 0));
      reg_write_refused(REG_GEOMETRY, geometry(20, 17));
      reg_write_refused(REG_GEOMETRY, geometry(8, 9));
      reg_expect(REG_GEOMETRY, 32'h0808);
      reg_write(REG_GEOMETRY, geometry(8, 0));
      reg_expect(REG_GEOMETRY, geometry(8, 0));

      step("refused resize starts: N - B = 16, N = 28, and a second start");
      reg_write(REG_GEOMETRY, geometry(16, 0));
      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_START);
      reg_expect(REG_ERROR, 32'h1 << ERROR_RESIZE_REFUSED);
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE, 32'd0);
      reg_write(REG_ERROR, 32'd0);
      reg_expect(REG_ERROR, 32'h1 << ERROR_RESIZE_REFUSED);
      reg_write(REG_ERROR, 32'h1 << ERROR_RESIZE_REFUSED);
      reg_expect(REG_ERROR, 32'd0);
      reg_write(REG_GEOMETRY, geometry(28, 16));
      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_START);
      reg_expect(REG_ERROR, 32'h1 << ERROR_RESIZE_REFUSED);
      reg_write(REG_ERROR, 32'h1f);
      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_COMMIT);

      step("accepted at the bounds: N = 27 with N - B = 15, then N - B = 15 at N = 15");
      reg_write(REG_GEOMETRY, geometry(27, 12));
      reg_write(REG_NEW_BASE, 32'h1000_0000);
      reg_write(REG_COMMAND, COMMAND_RESIZE_START);
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE | 32'h1 << STATUS_RESIZE_DONE, 32'h1 << STATUS_RESIZE_ACTIVE);
      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_START);
      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_COMMIT);
      reg_expect(REG_ERROR, 32'h1 << ERROR_RESIZE_REFUSED);
      pulse_reset(1'b1, 1'b0);
      wait_walk_done();
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE, 32'd0);
      reg_expect(REG_GEOMETRY, 32'h0808);
      reg_expect(REG_NEW_BASE, 32'd0);
      reg_expect(REG_ERROR, 32'd0);
      reg_write(REG_GEOMETRY, geometry(15, 0));
      reg_write(REG_NEW_BASE, 32'h0001_0000);
      reg_write(REG_COMMAND, COMMAND_RESIZE_START);
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE, 32'h1 << STATUS_RESIZE_ACTIVE);
      pulse_reset(1'b1, 1'b0);
      wait_walk_done();

      step("a restored cursor at the end of the old array: the resize is done at once and commits");
      reg_write(REG_GEOMETRY, geometry(8, 8));
      reg_write(REG_NEW_BASE, 32'h200);
      reg_write(REG_CURSOR, 32'd256);
      reg_expect(REG_CURSOR, 32'd256);
      reg_write(REG_COMMAND, COMMAND_RESIZE_START);
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE | 32'h1 << STATUS_RESIZE_DONE,
                         32'h1 << STATUS_RESIZE_ACTIVE | 32'h1 << STATUS_RESIZE_DONE);
      reg_write(REG_COMMAND, COMMAND_RESIZE_COMMIT);
      reg_expect(REG_GEOMETRY, geometry(9, 8));
      reg_expect(REG_OLD_BASE, 32'h200);
      reg_expect(REG_CURSOR, 32'd0);
      expect_status_bits(32'h1 << STATUS_RESIZE_ACTIVE | 32'h1 << STATUS_RESIZE_DONE, 32'd0);
      table_model::configure(9, 8, 30'h200, 30'h200);

      step("guarded writes: mover running");
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      reg_write_refused(REG_GEOMETRY, geometry(9, 8));
      reg_write_refused(REG_OLD_BASE, 32'h200);
      reg_write_refused(REG_COMMAND, COMMAND_FLUSH);
      reg_write(REG_CTRL, CTRL_ENABLE);

      step("not drained: a fill outstanding");
      key = key_in(29'd7);
      memory.hold_read(line_of(key));
      void'(send(OP_INSERT, key, 48'h77));
      wait_read_issued(line_of(key));
      expect_status_bits(32'h1 << STATUS_DRAINED, 32'd0);
      reg_write_refused(REG_GEOMETRY, geometry(9, 8));
      reg_write_refused(REG_NEW_BASE, 32'h400);
      reg_write_refused(REG_CURSOR, 32'd1);
      memory.release_read(line_of(key));
      wait_quiet();
      wait_status(STATUS_DRAINED, 1'b1);

      step("drained, but the cache holds a line");
      expect_status_bits(32'h1 << STATUS_CACHE_EMPTY, 32'd0);
      reg_write_refused(REG_GEOMETRY, geometry(9, 8));
      reg_write_refused(REG_OLD_BASE, 32'h200);
      reg_write_refused(REG_NEW_BASE, 32'h400);
      reg_write_refused(REG_CURSOR, 32'd1);
      flush_cache();
      expect_status_bits(32'h1 << STATUS_CACHE_EMPTY, 32'h1 << STATUS_CACHE_EMPTY);
      reg_write(REG_NEW_BASE, 32'h400);
      table_model::new_base = 30'h400;

      step("mover stopped but still busy with a bucket whose write is held");
      memory.hold_pair(30'h400, 30'h600);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      wait_pair_held(30'h400);
      reg_write(REG_CTRL, CTRL_ENABLE);
      pclk_cycles(20);
      expect_status_bits(32'h1 << STATUS_MOVER_BUSY, 32'h1 << STATUS_MOVER_BUSY);
      reg_write_refused(REG_CURSOR, 32'd0);
      reg_write_refused(REG_GEOMETRY, geometry(9, 8));
      reg_write_refused(REG_COMMAND, COMMAND_FLUSH);
      memory.release_all();
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_read(REG_CURSOR, value);
      if (value == 32'd0 || value > 32'd512)
        fail($sformatf("cursor %0d after the mover stopped", value));
      reg_expect(REG_MOVED, value);
      flush_cache();
      reg_write(REG_CURSOR, value);
      reg_expect(REG_CURSOR, value);

      step("counters clear with rst_n, and rst_n alone answers APB with PSLVERR");
      single(OP_LOOKUP, key, random_pointer());
      reg_expect(REG_LOOKUPS, 32'd1);
      fork
        pulse_reset(1'b1, 1'b0, 400.0);
      join_none
      #100.0;
      apb_access(1'b0, REG_ID, 32'd0, 4'h0, value, error);
      if (!error || value != 32'd0)
        fail("an APB read during rst_n did not give PSLVERR and 0");
      apb_access(1'b1, REG_CTRL, CTRL_ENABLE, 4'hf, value, error);
      if (!error)
        fail("an APB write during rst_n was accepted");
      wait (rst_n);
      wait_walk_done();
      reg_expect(REG_CTRL, 32'd0);
      reg_expect(REG_LOOKUPS, 32'd0);
      reg_expect(REG_CURSOR, 32'd0);
    endtask

    static task test_errors();
      bit [63:0] key;
      bit [63:0] key_v;
      bit [63:0] key_w;
      bit [63:0] key_x;
      bit [31:0] value;
      bit [31:0] cursor;
      bit [1:0] kinds [2];
      longint mark;
      longint target;

      kinds = '{SLVERR, DECERR};
      start_core(10, 8, 30'h000, 30'h800);

      step("fill errors answer every request waiting on the line with ERROR");
      for (int e = 0; e < 2; e++) begin
        key = key_in(29'(10 + e));
        memory.inject_read_error(line_of(key), 1'b0, kinds[e], 1'(e));
        table_model::error_line[line_of(key)] = 1'b1;
        void'(send(OP_INSERT, key, 48'h1111));
        void'(send(OP_LOOKUP, key, random_pointer()));
        void'(send(OP_INSERT, key, 48'h2222));
        void'(send(OP_DELETE, key, 48'h1111));
        wait_quiet();
        table_model::error_line.delete(line_of(key));
        reg_expect(REG_ERROR, 32'h1 << ERROR_FILL);
        reg_expect(REG_AXI_ERRORS, 32'(axi_errors));
        reg_write(REG_ERROR, 32'h1 << ERROR_FILL);
        single(OP_LOOKUP, key, random_pointer());
        single(OP_INSERT, key, 48'h3333);
        single(OP_LOOKUP, key, random_pointer());
      end
      require_statuses(8'b1000_0000);

      step("write-back errors: a dirty victim, then a flush");
      for (int e = 0; e < 2; e++) begin
        key_v = key_in(29'(20 + e));
        key_w = key_in(29'(20 + e + 256));
        key_x = key_in(29'(20 + e + 512));
        single(OP_INSERT, key_v, 48'h4444);
        single(OP_INSERT, key_w, 48'h5555);
        memory.inject_write_error(line_of(key_v), 1'b0, kinds[e]);
        memory.inject_write_error(line_of(key_w), 1'b0, kinds[e]);
        failed_write_lines.delete();
        single(OP_LOOKUP, key_x, random_pointer());
        wait_memory_idle();
        if (failed_write_lines.size() != 1)
          fail($sformatf("%0d failed write-backs, expected one victim", failed_write_lines.size()));
        foreach (failed_write_lines[k])
          table_model::reload_line(failed_write_lines[k], memory.peek(failed_write_lines[k]));
        reg_expect(REG_ERROR, 32'h1 << ERROR_WRITEBACK);
        reg_write(REG_ERROR, 32'h1 << ERROR_WRITEBACK);
        failed_write_lines.delete();
        flush_cache();
        wait_memory_idle();
        if (failed_write_lines.size() != 1)
          fail($sformatf("%0d failed flush write-backs, expected one", failed_write_lines.size()));
        foreach (failed_write_lines[k])
          table_model::reload_line(failed_write_lines[k], memory.peek(failed_write_lines[k]));
        reg_expect(REG_ERROR, 32'h1 << ERROR_WRITEBACK);
        reg_expect(REG_AXI_ERRORS, 32'(axi_errors));
        reg_write(REG_ERROR, 32'h1f);
        single(OP_LOOKUP, key_v, random_pointer());
        single(OP_LOOKUP, key_w, random_pointer());
        single(OP_LOOKUP, key_x, random_pointer());
      end
      check_dram();

      step("mover read and write errors stop the mover at the bucket, whose requests answer ERROR; rst_n and a restore finish the job");
      worst_error_answer = -1;
      for (int e = 0; e < 4; e++)
        mover_error_case(e);

      step("a fill error and a mover read error on one line");
      fill_and_mover_error();

      step("ERROR answers while fills return and other entries replay");
      error_answers_with_installs();

      step("lookups of the cursor's bucket, claimed behind a fill, after an error on the bucket above");
      claimed_bucket_lookups();

      step("a probe refused at the error leaves its bucket unstarted");
      probe_after_stop(1'b0);

      step("a probe in the pipeline at the error is accepted after it, and its read ends the last mover transfer");
      probe_after_stop(1'b1);
      step("requests on a stopped bucket wait for a tracker entry held by a flush write-back");
      requests_without_entry();

      step("after the stop, writes of the guarded registers are refused until rst_n");
      guarded_writes_after_stop();

      step("a dirty line taken by the probe of a bucket above the saved cursor is lost at the recovery");
      dirty_line_at_recovery();
      print_figure("mover_error_answer_cycles", real'(worst_error_answer));
      require_statuses(8'b1000_0000);

      step("a fill error on a miss that took a victim way, then requests on its set");
      pulse_reset(1'b1, 1'b0);
      start_core(10, 8, 30'h000, 30'h800);
      for (int e = 0; e < 2; e++) begin
        longint fills_before;
        key_w = key_in(29'(240 + e));
        key_v = key_in(29'(496 + e));
        key_x = key_in(29'(752 + e));
        single(OP_LOOKUP, key_w, random_pointer());
        single(OP_INSERT, key_v, 48'h2400 + 48'(e));
        memory.inject_read_error(line_of(key_x), 1'b0, kinds[e], 1'(e));
        table_model::error_line[line_of(key_x)] = 1'b1;
        void'(send((e != 0) ? OP_INSERT : OP_LOOKUP, key_x, 48'h2410 + 48'(e)));
        cycles(2);
        void'(send(OP_LOOKUP, key_v, random_pointer()));
        wait_quiet();
        table_model::error_line.delete(line_of(key_x));
        reg_expect(REG_ERROR, 32'h1 << ERROR_FILL);
        reg_write(REG_ERROR, 32'h1 << ERROR_FILL);
        single(OP_LOOKUP, key_v, random_pointer());
        fills_before = fill_reads;
        single(OP_LOOKUP, key_x, random_pointer());
        if (fill_reads != fills_before + 1)
          fail($sformatf("%0d fills for a lookup of the line whose fill failed", fill_reads - fills_before));
        single(OP_LOOKUP, key_w, random_pointer());
      end
      reg_expect(REG_AXI_ERRORS, 32'(axi_errors));
      check_dram();
    endtask

    // A mover error on bucket b of a resize at N = 8, with requests held on b, traffic on far buckets while the
    // answers go out, then rst_n and a restore. Case 0 and 1 fail the read of b, and case 2 and 3 a destination
    // write. In case 0 the read of b - 1 is still out at the error, so b - 1 stops too. Case 1 pulses rst_n
    // during the answers. In case 2 the buckets from b - 21 up wait for the upper write of b - 21 and pass after
    // the stop. In case 3 the probe of b takes its dirty line, and the resize runs to the end after the restore.
    static task mover_error_case(input int e);
      bit write_error;
      bit [1:0] kind;
      bit [28:0] bucket;
      bit [28:0] below;
      bit [29:0] failed_line;
      bit [31:0] cursor_reached;
      bit [31:0] cursor_final;
      bit [31:0] cursor;
      bit [63:0] key_low;
      bit [63:0] key_high;
      bit [63:0] dirty_key;
      bit [12:0] held [$];
      bit [12:0] held_below [$];
      bit [12:0] later [$];
      bit aligned;
      longint mark;
      longint target;
      int waited;

      write_error = (e >= 2);
      kind = e[0] ? DECERR : SLVERR;
      bucket = 29'(20 + 7 * e);
      below = bucket - ((e == 2) ? 29'd21 : 29'd1);
      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      build_pool(64, 2, 256);
      random_traffic(200, 30);
      wait_quiet();
      flush_cache();

      // far buckets, cached before the resize, carry the traffic while the answers go out
      for (int k = pool_keys.size() - 1; k >= 0; k--)
        if (table_model::old_index(pool_keys[k]) < 29'd96) begin
          pool_keys.delete(k);
          pool_pointers.delete(k);
        end
      foreach (pool_keys[k])
        void'(send(OP_LOOKUP, pool_keys[k], random_pointer()));
      wait_quiet();
      if (e == 3) begin
        dirty_key = key_in(bucket, 1'b1);
        single(OP_INSERT, dirty_key, 48'h9d00);
      end

      // error and holds
      if (write_error) begin
        failed_line = 30'h200 | 30'(bucket) | ((e == 3) ? 30'h100 : 30'h000);
        memory.inject_write_error(failed_line, 1'b1, kind);
        memory.hold_write(failed_line);
      end
      else begin
        failed_line = 30'(bucket);
        memory.inject_read_error(failed_line, 1'b1, kind, 1'(e));
        memory.hold_read(failed_line);
      end
      if (e == 0)
        memory.hold_read(30'(below));
      if (e == 2)
        memory.hold_write(30'h300 | 30'(below));
      cursor_reached = (e == 0 || e == 2) ? 32'(below) : 32'(bucket);
      cursor_final = (e == 0) ? 32'(below) : 32'(bucket);

      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      wait_cursor(cursor_reached);
      if (write_error)
        wait_write_held(failed_line);
      else
        wait_read_issued(failed_line);
      if (e == 2) begin
        wait_write_held(30'h300 | 30'(below));
        waited = 0;
        for (int i = 1; i < 21; i++)
          while (!table_model::is_split(below + 29'(i))) begin
            @(negedge clk);
            waited++;
            if (waited > 20000)
              fail($sformatf("bucket %0d not moved while the cursor waits below it", below + 29'(i)));
          end
      end

      // requests held in the window before the error
      table_model::stopped_line[30'(bucket)] = 1'b1;
      if (e == 0)
        table_model::stopped_line[30'(below)] = 1'b1;
      start_watching();
      key_low = key_in(bucket, 1'b0);
      key_high = key_in(bucket, 1'b1);
      mark = answered_count;
      target = accepted_count;
      held.push_back(send(OP_INSERT, key_low, 48'h9a00 + 48'(e)));
      if (e != 2)
        held.push_back(send(OP_LOOKUP, key_low, random_pointer()));
      if (write_error)
        held.push_back(send(OP_INSERT, key_high, 48'd0));
      held.push_back(send(OP_DELETE, key_high, 48'h9b00));
      if (e == 0) begin
        held_below.push_back(send(OP_INSERT, key_in(below, 1'b1), 48'h9c00));
        held_below.push_back(send(OP_LOOKUP, key_in(below, 1'b0), random_pointer()));
      end
      wait_until_accepted(target + held.size() + held_below.size());
      cycles(40);
      if (answered_count != mark)
        fail("a request held in the mover window was answered before the error");

      // the error response arrives while requests on the bucket are accepted back to back
      mover_error_cycle = -1;
      if (write_error) begin
        held.push_back(send(OP_LOOKUP, key_high, random_pointer()));
        held.push_back(send(OP_LOOKUP, key_low, random_pointer()));
        wait_until_accepted(target + held.size() + held_below.size() - 1);
        memory.release_write(failed_line);
      end
      else begin
        memory.release_read(failed_line);
        waited = 0;
        while (!(m_axi_rvalid && m_axi_rready && m_axi_rid[5] && !m_axi_rlast && memory.read_active &&
                 memory.read_current.line == failed_line)) begin
          @(negedge clk);
          waited++;
          if (waited > 2000)
            fail($sformatf("the failing read of line %h never started", failed_line));
        end
      end
      waited = 0;
      while (mover_error_cycle < 0 || cycle < mover_error_cycle + 2) begin
        if (pending.size() < 2)
          held.push_back(send(OP_LOOKUP, held.size() % 2 == 0 ? key_low : key_high, random_pointer()));
        @(negedge clk);
        waited++;
        if (waited > 40)
          fail("no mover error response after its release");
      end
      traffic_lookup_percent = 60;
      traffic_on = 1'b1;

      if (e == 1) begin
        // rst_n once the first answer is out, so the others are dropped with the rest of the engine
        waited = 0;
        while (!answer_cycle_of.exists(held[0])) begin
          @(negedge clk);
          waited++;
          if (waited > error_answer_bound(1))
            fail("no ERROR answer after the mover error");
        end
        cycles(3);
        if (!table_model::is_outstanding(held[held.size() - 1]))
          fail("every request on the failed bucket was answered before rst_n");
        traffic_on = 1'b0;
        pulse_reset(1'b1, 1'b0);
        pending.delete();
        watching = 1'b0;
        cursor = cursor_final;
      end
      else begin
        wait_answered(held, "requests held on the failed bucket");
        cycles(40);
        traffic_on = 1'b0;
        waited = 0;
        while (pending.size() > 0 || table_model::outstanding_count() > ((e == 0) ? held_below.size() : 0)) begin
          @(negedge clk);
          waited++;
          if (waited > 20000)
            fail("traffic on far buckets not answered during the ERROR answers");
        end
        aligned = 1'b0;
        foreach (held[k])
          if (accept_cycle_of[held[k]] == mover_error_cycle)
            aligned = 1'b1;
        if (!aligned)
          fail($sformatf("no request on the failed bucket was accepted in the error's cycle %0d", mover_error_cycle));
        check_held(held, mover_error_cycle, "failed bucket");

        // Requests accepted later on the stopped bucket, enough of them to take every tracker entry while the
        // first are answered.
        for (int k = 0; k < 24; k++)
          later.push_back(send((k % 3 == 1) ? OP_INSERT : (k % 3 == 2) ? OP_DELETE : OP_LOOKUP,
                               k[0] ? key_high : key_low, 48'h9e00 + 48'(k)));
        wait_answered(later, "requests accepted after the answers");
        check_held(later, mover_error_cycle, "accepted later");

        if (e == 0) begin
          // b - 1 comes to rest loaded and unsplit, and its requests answer ERROR once the mover settles
          memory.release_read(30'(below));
          wait_answered(held_below, "requests held on the bucket below");
          check_held(held_below, mover_response_cycle, "bucket below");
        end
        if (e == 2) begin
          // The cursor passes these buckets one a cycle as the mover comes to rest, so none may answer ERROR.
          // The last four pass more than TRACKER_ENTRIES cycles after the first.
          target = accepted_count;
          held_below.push_back(send(OP_LOOKUP, key_in(below, 1'b0), random_pointer()));
          for (int i = 0; i < 8; i++) begin
            held_below.push_back(send(OP_LOOKUP, key_in(bucket - 29'd4 + 29'(i % 4), i[0]), random_pointer()));
            if (i % 3 == 0)
              held_below.push_back(send(OP_INSERT, key_in(bucket - 29'd4 + 29'(i % 4), 1'b1), 48'h9c00 + 48'(i)));
          end
          wait_until_accepted(target + held_below.size());
          cycles(40);
          if (table_model::outstanding_count() != held_below.size())
            fail("a request on a bucket waiting for the cursor was answered early");

          // the other transfers in flight at the stop end first, so the mover comes to rest as the cursor moves
          waited = 0;
          while (memory.reads.size() > 0 || memory.read_active || memory.write_addresses.size() > 0 ||
                 memory.responses.size() + (memory.response_active ? 1 : 0) > 1) begin
            @(negedge clk);
            waited++;
            if (waited > 20000)
              fail("mover transfers still outstanding after the stop");
          end
          cycles(20);
          memory.release_write(30'h300 | 30'(below));
          wait_answered(held_below, "requests on the buckets that pass after the stop");
        end
        watching = 1'b0;

        // status, counters and cursor as before
        wait_error_bit(write_error ? ERROR_MOVER_WRITE : ERROR_MOVER_READ);
        reg_expect(REG_ERROR, 32'h1 << (write_error ? ERROR_MOVER_WRITE : ERROR_MOVER_READ));
        reg_expect(REG_AXI_ERRORS, 32'(axi_errors));
        if (axi_errors != 1)
          fail($sformatf("%0d AXI errors counted by the bench, expected one", axi_errors));
        wait_status(STATUS_MOVER_BUSY, 1'b0);
        reg_read(REG_CURSOR, cursor);
        if (cursor != cursor_final)
          fail($sformatf("cursor %0d after the error on bucket %0d, expected %0d", cursor, bucket, cursor_final));

        // buckets the mover has passed, and buckets it has not reached, still answer
        for (int i = 0; i < 8; i++) begin
          single(OP_LOOKUP, key_in(29'(i % cursor)), random_pointer());
          single(OP_INSERT, key_in(29'(200 + i)), 48'h9900 + 48'(i));
        end
        reg_write(REG_CTRL, CTRL_ENABLE);
        cycles(500);
        reg_expect(REG_CURSOR, cursor);
        reg_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_MOVER_BUSY);
        pulse_reset(1'b1, 1'b0);
      end

      // restore from the saved cursor
      wait_walk_done();
      reg_write(REG_GEOMETRY, geometry(8, 8));
      reg_write(REG_OLD_BASE, 32'h000);
      reg_write(REG_NEW_BASE, 32'h200);
      reg_write(REG_CURSOR, cursor);
      table_model::configure(8, 8, 30'h000, 30'h200);
      start_resize(29'(cursor));
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      single(OP_INSERT, key_low, 48'h9f00);
      single(OP_LOOKUP, key_low, random_pointer());
      if (e == 3) begin
        // the dirty line that the probe took was never written, so its insert is gone
        single(OP_LOOKUP, dirty_key, random_pointer());
        traffic_on = 1'b1;
        commit_resize();
        traffic_on = 1'b0;
        stop_mover();
        check_dram();
      end
    endtask

    // The probe of bucket 0 finds the fill of an insert outstanding, so it claims the bucket, and later requests
    // park in the window behind the fill. The fill fails, the probe then goes ahead and its read fails too.
    static task fill_and_mover_error();
      bit [63:0] key;
      bit [63:0] key_other;
      bit [12:0] held [$];
      bit [12:0] later [$];
      longint target;

      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      key = key_in(29'd0, 1'b0);
      key_other = key_in(29'd0, 1'b1);
      memory.inject_read_error(30'h000, 1'b0, SLVERR, 1'b1);
      memory.hold_read(30'h000);
      table_model::error_line[30'h000] = 1'b1;
      table_model::stopped_line[30'h000] = 1'b1;
      start_watching();
      held.push_back(send(OP_INSERT, key, 48'h7100));
      wait_read_issued(30'h000);
      memory.inject_read_error(30'h000, 1'b1, DECERR, 1'b0);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      cycles(60);
      target = accepted_count;
      held.push_back(send(OP_LOOKUP, key, random_pointer()));
      held.push_back(send(OP_INSERT, key_other, 48'h7200));
      held.push_back(send(OP_DELETE, key, 48'h7100));
      wait_until_accepted(target + 3);
      cycles(20);
      if (table_model::outstanding_count() != 4)
        fail("a request on the line of the held fill was answered early");
      memory.release_read(30'h000);
      wait_error_bit(ERROR_MOVER_READ);
      wait_answered(held, "requests behind the failed fill and the failed mover read");
      check_held(held, mover_error_cycle, "fill and mover read");
      later.push_back(send(OP_LOOKUP, key_other, random_pointer()));
      wait_answered(later, "request accepted after both errors");
      check_held(later, mover_error_cycle, "accepted after both errors");
      watching = 1'b0;
      reg_expect(REG_ERROR, (32'h1 << ERROR_FILL) | (32'h1 << ERROR_MOVER_READ));
      reg_expect(REG_AXI_ERRORS, 32'd2);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_expect(REG_CURSOR, 32'd0);
    endtask

    // A failed mover read on bucket b while fills of other lines return and other entries replay. Inserts on
    // sets 210 to 213 miss, and their fills return right behind the error response, the fill of 211 with an
    // error. Both ways of set 200 wait for held fills, so four lookups of other lines of that set find no
    // victim and replay in every free array slot until those fills return after the ERROR answers. Every one
    // of these entries is below the requests held on b and on b + 1, which the mover had already read, so
    // without their priority the installs and replays would be offered ahead of the ERROR answers. Then, with
    // rsp_ready low, requests on b, b + 1 and b + 2 wait for a full response queue together. A dirty line in
    // way 0 of b's set must survive the answers.
    static task error_answers_with_installs();
      bit [28:0] bucket;
      bit [63:0] key;
      bit [63:0] dirty_key;
      bit [29:0] set_lines [$];
      bit [29:0] spare_lines [$];
      bit [29:0] fill_lines [$];
      bit [12:0] held [$];
      bit [12:0] set_fills [$];
      bit [12:0] spares [$];
      bit [12:0] set_lookups [$];
      bit [12:0] fills [$];
      bit [12:0] held_above [$];
      bit [12:0] later [$];
      bit [63:0] above_keys [$];
      longint target;
      longint first_answer;
      longint last_answer;
      int returned;
      int installs;
      int waited;
      int quiet_cycles;

      pulse_reset(1'b1, 1'b0);
      start_core(11, 8, 30'h000, 30'h1000);
      bucket = 29'd6;
      memory.inject_read_error(30'(bucket), 1'b1, SLVERR, 1'b1);
      memory.hold_read(30'(bucket));
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      wait_cursor(32'(bucket));
      wait_read_issued(30'(bucket));
      dirty_key = key_in(bucket + 29'd256);
      single(OP_INSERT, dirty_key, 48'h6300);

      // the mover finishes the rest of its window, so that it comes to rest right after the error
      waited = 0;
      quiet_cycles = 0;
      while (quiet_cycles < 50) begin
        int mover_reads;
        mover_reads = 0;
        foreach (memory.reads[k])
          if (memory.reads[k].id[5])
            mover_reads++;
        if (mover_reads == 1 && !memory.read_active && memory.write_addresses.size() == 0 &&
            memory.responses.size() == 0 && !memory.response_active)
          quiet_cycles++;
        else
          quiet_cycles = 0;
        @(negedge clk);
        waited++;
        if (waited > 20000)
          fail("the mover still moves buckets of its window");
      end

      // Inserts on sets 220 to 223 keep the entries that the lookups of set 200 take later, because those
      // lookups would leave no array slot for the requests on b.
      start_watching();
      target = accepted_count;
      for (int t = 0; t < 2; t++) begin
        key = key_in(29'(200 + 256 * t));
        set_lines.push_back(line_of(key));
        memory.hold_read(line_of(key));
        set_fills.push_back(send(OP_INSERT, key, 48'h6000 + 48'(t)));
      end
      for (int i = 0; i < 4; i++) begin
        key = key_in(29'(220 + i));
        spare_lines.push_back(line_of(key));
        memory.hold_read(line_of(key));
        spares.push_back(send(OP_INSERT, key, 48'h6010 + 48'(i)));
      end
      for (int s = 210; s < 214; s++) begin
        key = key_in(29'(s));
        fill_lines.push_back(line_of(key));
        memory.hold_read(line_of(key));
        fills.push_back(send(OP_INSERT, key, 48'h6100 + 48'(s)));
        if (s == 211) begin
          memory.inject_read_error(line_of(key), 1'b0, DECERR, 1'b0);
          table_model::error_line[line_of(key)] = 1'b1;
        end
      end
      wait_until_accepted(target + set_fills.size() + spares.size() + fills.size());
      foreach (set_lines[k])
        wait_read_issued(set_lines[k]);
      foreach (spare_lines[k])
        wait_read_issued(spare_lines[k]);
      foreach (fill_lines[k])
        wait_read_issued(fill_lines[k]);

      // Requests held in the window on b and b + 1, in the entries above. The mover has split the buckets above
      // b but cannot pass them, so the model already routes their keys to the destination lines.
      table_model::stopped_line[30'(bucket)] = 1'b1;
      for (int i = 1; i < 3; i++) begin
        above_keys.push_back(key_in(bucket + 29'(i)));
        table_model::stopped_line[line_of(above_keys[i - 1])] = 1'b1;
        table_model::stopped_line[table_model::new_line(table_model::new_index(above_keys[i - 1]))] = 1'b1;
      end
      target = accepted_count;
      for (int k = 0; k < 4; k++) begin
        held.push_back(send((k % 3 == 0) ? OP_INSERT : (k % 3 == 1) ? OP_LOOKUP : OP_DELETE, key_in(bucket, k[0]),
                            48'h6200 + 48'(k)));
        if (k < 2)
          held_above.push_back(send((k == 0) ? OP_INSERT : OP_LOOKUP, above_keys[0], 48'h6210));
      end
      wait_until_accepted(target + held.size() + held_above.size());
      cycles(320);

      // the lookups without a victim take the entries of the inserts on sets 220 to 223
      foreach (spare_lines[k])
        memory.release_read(spare_lines[k]);
      wait_answered(spares, "inserts on sets 220 to 223");
      target = accepted_count;
      for (int t = 2; t < 6; t++)
        set_lookups.push_back(send(OP_LOOKUP, key_in(29'(200 + 256 * t)), random_pointer()));
      wait_until_accepted(target + set_lookups.size());
      cycles(20);
      foreach (held[k])
        if (answer_cycle_of.exists(held[k]))
          fail("a request held in the mover window was answered before the error");
      foreach (held_above[k])
        if (answer_cycle_of.exists(held_above[k]))
          fail("a request held in the mover window was answered before the error");

      // The failing read was issued first, so the fills of sets 210 to 213, due by now, return right behind
      // its error response. Set 200 follows once b is answered, or 200 cycles on.
      mover_error_cycle = -1;
      memory.release_read(30'(bucket));
      foreach (fill_lines[k])
        memory.release_read(fill_lines[k]);
      waited = 0;
      while (!answer_cycle_of.exists(held[held.size() - 1]) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      foreach (set_lines[k])
        memory.release_read(set_lines[k]);
      wait_answered(held, "requests held on the failed bucket");
      wait_answered(held_above, "requests held on the bucket above");
      wait_answered(fills, "inserts on sets 210 to 213");
      wait_answered(set_fills, "fills on set 200");
      wait_answered(set_lookups, "lookups that waited for a victim");
      check_held(held, mover_error_cycle, "failed bucket with fills");
      check_held(held_above, mover_response_cycle, "bucket above");

      // fills returned, and lookups replayed, in the cycles of the ERROR answers
      first_answer = answer_cycle_of[held[0]];
      last_answer = answer_cycle_of[held[held.size() - 1]];
      returned = 0;
      foreach (fill_data_cycles[k])
        if (fill_data_cycles[k] > mover_error_cycle && fill_data_cycles[k] < first_answer)
          returned++;
      installs = 0;
      foreach (fills[k])
        if (answer_cycle_of[fills[k]] > first_answer && answer_cycle_of[fills[k]] < last_answer)
          installs++;
      $display("failed bucket with fills: %0d fills returned before the first ERROR answer, %0d installs between them",
               returned, installs);
      if (returned == 0 || installs == 0)
        fail("no fill returned before the first ERROR answer, or no install was answered between them");
      foreach (set_lookups[k])
        if (answer_cycle_of[set_lookups[k]] < last_answer)
          fail($sformatf("lookup id %0d without a victim answered before the last ERROR answer", set_lookups[k]));

      // With rsp_ready low the response queue fills, and then the next request on each of b, b + 1 and b + 2
      // is ready to answer at once. Only their order within a bucket is fixed.
      ready_hold_low = 1'b1;
      for (int k = 0; k < 12; k++)
        later.push_back(send((k % 3 == 0) ? OP_INSERT : OP_LOOKUP,
                             (k % 3 == 0) ? key_in(bucket, k[0]) : above_keys[(k % 3) - 1], 48'h6400 + 48'(k)));
      cycles(200);
      ready_hold_low = 1'b0;
      wait_answered(later, "requests answered behind a full response queue");
      watching = 1'b0;
      single(OP_LOOKUP, dirty_key, random_pointer());
      reg_expect(REG_ERROR, (32'h1 << ERROR_FILL) | (32'h1 << ERROR_MOVER_READ));
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_expect(REG_CURSOR, 32'(bucket));
    endtask

    // A lookup of the cursor's bucket c misses and the probe of c is refused behind its fill, which claims c. The
    // fill returns and the lookup hits. The probe of c is then issued again and takes the line, and the mover
    // reads c + 1, which fails while the low destination write of c is held, so c stops in flight. Lookups of c
    // accepted after the error answer ERROR, counted from the response of that write, and lookups of a bucket
    // that the cursor has passed and of one that the mover has not reached answer as before.
    static task claimed_bucket_lookups();
      bit [28:0] bucket;
      bit [29:0] line;
      bit [29:0] low_line;
      bit [63:0] key;
      bit [63:0] key_passed;
      bit [63:0] key_far;
      bit [12:0] first [$];
      bit [12:0] held [$];
      bit [12:0] others [$];
      int waited;
      int quiet_cycles;

      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      bucket = 29'd5;
      line = 30'(bucket);
      low_line = 30'h200 | 30'(bucket);
      key = key_in(bucket, 1'b0);
      key_passed = key_in(29'd2, 1'b1);
      key_far = key_in(29'd100, 1'b0);
      single(OP_INSERT, key, 48'h8100);
      single(OP_INSERT, key_passed, 48'h8200);
      single(OP_INSERT, key_far, 48'h8300);
      flush_cache();

      // the lookup's fill is held while the cursor reaches c and the probe of c is refused behind it
      memory.hold_read(line);
      memory.hold_write(low_line);
      memory.inject_read_error(line + 30'd1, 1'b1, SLVERR, 1'b0);
      memory.hold_read(line + 30'd1);
      start_watching();
      first.push_back(send(OP_LOOKUP, key, random_pointer()));
      wait_read_issued(line);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      wait_cursor(32'(bucket));
      cycles(100);
      if (!table_model::is_outstanding(first[0]))
        fail("the lookup of the claimed bucket was answered before its fill returned");
      memory.release_read(line);
      wait_answered(first, "lookup whose fill the probe was refused behind", 2000);

      // the mover comes to rest with only the low write of c and the read of c + 1 outstanding
      wait_write_held(low_line);
      wait_read_issued(line + 30'd1);
      waited = 0;
      quiet_cycles = 0;
      while (quiet_cycles < 50) begin
        if (memory.reads.size() == 1 && !memory.read_active && memory.write_addresses.size() == 0 &&
            memory.responses.size() == 1 && !memory.response_active)
          quiet_cycles++;
        else
          quiet_cycles = 0;
        @(negedge clk);
        waited++;
        if (waited > 20000)
          fail("the mover still moves the buckets above the claimed one");
      end

      // the error on c + 1, then lookups of c and of other buckets
      mover_error_cycle = -1;
      memory.release_read(line + 30'd1);
      waited = 0;
      while (mover_error_cycle < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 40)
          fail("no mover error response after its release");
      end
      table_model::stopped_line[line] = 1'b1;
      held.push_back(send(OP_LOOKUP, key, random_pointer()));
      others.push_back(send(OP_LOOKUP, key_passed, random_pointer()));
      held.push_back(send(OP_LOOKUP, key_in(bucket, 1'b1), random_pointer()));
      others.push_back(send(OP_LOOKUP, key_far, random_pointer()));
      held.push_back(send(OP_LOOKUP, key, random_pointer()));
      wait_answered(others, "lookups of the passed and the unreached bucket", 2000);
      cycles(20);
      memory.release_write(low_line);
      wait_answered(held, "lookups of the claimed bucket after the error");
      check_held(held, mover_response_cycle, "claimed bucket");
      watching = 1'b0;

      reg_expect(REG_ERROR, 32'h1 << ERROR_MOVER_READ);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_expect(REG_CURSOR, 32'(bucket));
    endtask

    // The read of bucket b fails while the probe of b + 1 is refused behind the write-back of its dirty line. If the
    // error response comes first, b + 1 is left unstarted and its lookups answer as usual once the write is answered.
    // If the write response comes just before it, the mover is still probing the buckets above when the error
    // arrives, and a probe in the pipeline then is still accepted, so its read goes out after the error. The reads
    // above b are held, and the lookups of the bucket read last answer ERROR only after the response of that read,
    // within the bound counted from it.
    static task probe_after_stop(input bit write_first);
      bit [28:0] bucket;
      bit [29:0] line;
      bit [29:0] above;
      bit [29:0] last_line;
      bit [12:0] held [$];
      int waited;

      pulse_reset(1'b1, 1'b0);
      start_core(10, 8, 30'h000, 30'h800);
      bucket = 29'd20;
      line = 30'(bucket);
      above = line + 30'd1;

      // the dirty line of b + 1 is evicted by two misses in its set, and its write-back is held
      single(OP_INSERT, key_in(bucket + 29'd1), 48'h8400);
      single(OP_LOOKUP, key_in(bucket + 29'd257), random_pointer());
      memory.hold_write(above);
      void'(send(OP_LOOKUP, key_in(bucket + 29'd513), random_pointer()));
      wait_write_held(above);
      wait_quiet();

      // the cursor waits at b for its failing read, and no bucket above is read
      memory.inject_read_error(line, 1'b1, SLVERR, 1'b1);
      for (int i = 0; i <= 32; i++)
        memory.hold_read(line + 30'(i));
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      wait_cursor(32'(bucket));
      wait_read_issued(line);
      cycles(50);
      if (memory.read_waiting(above))
        fail("the bucket above was read while its write-back was held");

      // the write response and the error response, eight cycles apart
      mover_error_cycle = -1;
      if (write_first) begin
        memory.release_write(above);
        cycles(8);
      end
      memory.release_read(line);
      waited = 0;
      while (mover_error_cycle < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 40)
          fail("no mover error response after its release");
      end

      if (!write_first) begin
        // no probe is issued after the stop, so the bucket above stays unstarted
        cycles(8);
        memory.release_write(above);
        cycles(100);
        if (mover_read_cycle > mover_error_cycle)
          fail("a mover read was issued after the error while the probe of the bucket above was refused");
        memory.release_read(above);
        for (int k = 0; k < 3; k++)
          void'(send(OP_LOOKUP, key_in(bucket + 29'd1, k[0]), random_pointer()));
        wait_quiet();
        reg_expect(REG_ERROR, 32'h1 << ERROR_MOVER_READ);
        wait_status(STATUS_MOVER_BUSY, 1'b0);
        reg_expect(REG_CURSOR, 32'(bucket));
        return;
      end

      cycles(40);
      if (mover_read_cycle <= mover_error_cycle)
        fail("no mover read was issued after the error");
      last_line = mover_read_line;
      $display("probe after stop: error at cycle %0d, read of line %h issued at cycle %0d", mover_error_cycle,
               last_line, mover_read_cycle);

      // the other reads end first
      for (int i = 1; i <= 32; i++)
        if (line + 30'(i) != last_line)
          memory.release_read(line + 30'(i));
      waited = 0;
      while (memory.read_active || memory.reads.size() != 1) begin
        @(negedge clk);
        waited++;
        if (waited > 2000)
          fail("mover reads of the buckets above still outstanding");
      end

      // lookups of the bucket read last wait for the response of that read
      table_model::stopped_line[last_line] = 1'b1;
      start_watching();
      for (int k = 0; k < 3; k++)
        held.push_back(send(OP_LOOKUP, key_in(29'(last_line), k[0]), random_pointer()));
      wait_until_accepted(accepted_count + 3);
      cycles(100);
      foreach (held[k])
        if (answer_cycle_of.exists(held[k]))
          fail("a lookup was answered ERROR before the response of the last mover read");
      memory.release_read(last_line);
      wait_answered(held, "lookups of the bucket read after the error");
      check_held(held, mover_response_cycle, "bucket read after the error");
      watching = 1'b0;

      reg_expect(REG_ERROR, 32'h1 << ERROR_MOVER_READ);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_expect(REG_CURSOR, 32'(bucket));
    endtask

    // The read of bucket 20 fails while the buckets below it are in flight, so they stop too and the cursor stays
    // at or below 20. Before the resize, inserts leave the lines of buckets 100 to 119 dirty.
    static task stop_with_dirty_lines(output bit [63:0] dirty_keys [$], output bit [28:0] stopped);
      bit [31:0] cursor;
      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      dirty_keys.delete();
      for (int i = 0; i < 20; i++) begin
        dirty_keys.push_back(key_in(29'(100 + i)));
        single(OP_INSERT, dirty_keys[i], 48'h5100 + 48'(i));
      end
      memory.inject_read_error(30'd20, 1'b1, SLVERR, 1'b1);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      wait_error_bit(ERROR_MOVER_READ);
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_read(REG_CURSOR, cursor);
      if (cursor > 32'd20)
        fail($sformatf("cursor %0d after the error on bucket 20", cursor));
      stopped = 29'(cursor);
      table_model::stopped_line[30'(stopped)] = 1'b1;
    endtask

    // Flush write-backs hold every tracker entry while requests on the stopped bucket arrive, so those wait in the
    // request stage. The write-backs are answered one at a time, and the flush's next steps take the entries that
    // the first responses free, because by then the flush has waited longer than MOVER_SLOT_GAP.
    static task requests_without_entry();
      bit [63:0] dirty_keys [$];
      bit [12:0] later [$];
      bit [28:0] stopped;
      int held;
      int waited;
      int worst;

      stop_with_dirty_lines(dirty_keys, stopped);
      foreach (dirty_keys[k])
        memory.hold_write(line_of(dirty_keys[k]));
      start_watching();
      reg_write(REG_COMMAND, COMMAND_FLUSH);
      waited = 0;
      do begin
        held = 0;
        foreach (dirty_keys[k])
          if (memory.write_waiting(line_of(dirty_keys[k])))
            held++;
        @(negedge clk);
        waited++;
        if (waited > 20000)
          fail("flush write-backs not held");
      end while (held < 16);

      later.push_back(send(OP_LOOKUP, key_in(stopped), random_pointer()));
      later.push_back(send(OP_INSERT, key_in(stopped, 1'b1), 48'h5200));
      cycles(200);
      foreach (later[k])
        if (answer_cycle_of.exists(later[k]))
          fail("a request was answered while every tracker entry was held");
      foreach (dirty_keys[k]) begin
        memory.release_write(line_of(dirty_keys[k]));
        cycles(60);
      end
      wait_answered(later, "requests that waited for a tracker entry");
      check_admitted(later, mover_error_cycle, "accepted while every entry was held", worst);
      print_figure("mover_error_freed_entry_cycles", real'(worst));
      watching = 1'b0;
      wait_status(STATUS_FLUSH_BUSY, 1'b0);
    endtask

    // Once a flush has emptied the engine after the stop, the guard of GEOMETRY, the bases and CURSOR would be open,
    // but the stop keeps them refused until rst_n, and an insert on the stopped bucket still answers ERROR.
    static task guarded_writes_after_stop();
      bit [63:0] dirty_keys [$];
      bit [28:0] stopped;

      stop_with_dirty_lines(dirty_keys, stopped);
      flush_cache();
      wait_quiet();
      wait_memory_idle();
      expect_status_bits((32'h1 << STATUS_DRAINED) | (32'h1 << STATUS_CACHE_EMPTY) | (32'h1 << STATUS_MOVER_BUSY),
                         (32'h1 << STATUS_DRAINED) | (32'h1 << STATUS_CACHE_EMPTY));
      reg_write_refused(REG_CURSOR, 32'(stopped));
      reg_write_refused(REG_GEOMETRY, geometry(8, 8));
      reg_write_refused(REG_OLD_BASE, 32'h000);
      reg_write_refused(REG_NEW_BASE, 32'h200);
      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_START);
      reg_expect(REG_CURSOR, 32'(stopped));
      start_watching();
      single(OP_INSERT, key_in(stopped), 48'h5300);
      single(OP_LOOKUP, key_in(stopped, 1'b1), random_pointer());
      watching = 1'b0;
      if (answer_status_of.size() != 2)
        fail($sformatf("%0d answers on the stopped bucket, expected 2", answer_status_of.size()));
      foreach (answer_status_of[id])
        if (answer_status_of[id] != ST_ERROR)
          fail($sformatf("id %0d on the stopped bucket answered with status %0d after the refused writes", id,
                         answer_status_of[id]));
      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      reg_write(REG_CURSOR, 32'(stopped));
    endtask

    // An insert leaves the line of bucket 21 dirty, and the read of bucket 20 is held while the probe of 21 takes
    // that line and the mover splits it. The read of 20 then fails and the cursor stays at 20. A flush before rst_n
    // saves the dirty line of bucket 100, which no probe reached. After the restore from 20 the insert on 21 is
    // gone, before and after the mover splits 21 again from its line in DRAM.
    static task dirty_line_at_recovery();
      bit [63:0] key;
      bit [63:0] key_far;
      bit [31:0] cursor;
      bit [12:0] ids [$];
      int waited;

      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      key = key_in(29'd21);
      key_far = key_in(29'd100);
      single(OP_INSERT, key, 48'h5400);
      single(OP_INSERT, key_far, 48'h5500);
      memory.inject_read_error(30'd20, 1'b1, SLVERR, 1'b1);
      memory.hold_read(30'd20);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      waited = 0;
      while (!table_model::is_split(29'd21)) begin
        @(negedge clk);
        waited++;
        if (waited > 20000)
          fail("bucket 21 not split while the read of 20 is held");
      end
      if (!bucket_holds(memory.peek(30'h215), 48'h5400))
        fail("the split of bucket 21 did not write the insert to its destination line");
      memory.release_read(30'd20);
      wait_error_bit(ERROR_MOVER_READ);
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_read(REG_CURSOR, cursor);
      if (cursor != 32'd20)
        fail($sformatf("cursor %0d after the error on bucket 20, expected 20", cursor));
      flush_cache();
      wait_memory_idle();
      if (bucket_holds(memory.peek(30'd21), 48'h5400))
        fail("the dirty line of bucket 21 was written back after the probe took it");

      // restore
      pulse_reset(1'b1, 1'b0);
      wait_walk_done();
      reg_write(REG_GEOMETRY, geometry(8, 8));
      reg_write(REG_OLD_BASE, 32'h000);
      reg_write(REG_NEW_BASE, 32'h200);
      reg_write(REG_CURSOR, cursor);
      table_model::configure(8, 8, 30'h000, 30'h200);
      start_resize(29'(cursor));
      reg_write(REG_CTRL, CTRL_ENABLE);
      start_watching();
      ids.push_back(send(OP_LOOKUP, key, random_pointer()));
      ids.push_back(send(OP_LOOKUP, key_far, random_pointer()));
      wait_answered(ids, "lookups after the restore");
      if (answer_status_of[ids[0]] != ST_NOT_FOUND || answer_status_of[ids[1]] != ST_HIT)
        fail($sformatf("after the restore the insert on bucket 21 answers %0d and the one on bucket 100 %0d",
                       answer_status_of[ids[0]], answer_status_of[ids[1]]));

      // the mover splits 21 again, and the lookup now uses the destination line
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      do
        reg_read(REG_CURSOR, cursor);
      while (cursor <= 32'd21);
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      ids.delete();
      ids.push_back(send(OP_LOOKUP, key, random_pointer()));
      wait_answered(ids, "lookup after bucket 21 is split again");
      if (answer_status_of[ids[0]] != ST_NOT_FOUND)
        fail($sformatf("after the second split the insert on bucket 21 answers %0d", answer_status_of[ids[0]]));
      if (bucket_holds(memory.peek(30'h215), 48'h5400))
        fail("the second split of bucket 21 left the insert in its destination line");
      watching = 1'b0;
    endtask

    // rst_n alone: traffic, a resize, each cycle of a request and of AXI bursts
    static task test_resets_core();
      bit [63:0] key;
      bit [63:0] key_v;
      bit [63:0] key_w;
      bit [63:0] key_x;
      bit [31:0] value;
      bit [31:0] cursor;
      bit error;
      longint target;
      longint mark;

      start_core(10, 8, 30'h000, 30'h800);
      build_pool(48, 3, 1024);

      step("mid-traffic, with a request held at the pins across the reset");
      set_backpressure(15);
      traffic_on = 1'b1;
      cycles(3000);
      pulse_reset(1'b1, 1'b0);
      if (!req_valid)
        fail("no request was waiting at the end of rst_n");
      mark = accepted_count;
      wait_walk_done();
      if (accepted_count != mark)
        fail("a request was accepted before ENABLE was set again");
      reg_expect(REG_GEOMETRY, 32'h0808);
      reg_expect(REG_CTRL, 32'd0);
      reg_write(REG_GEOMETRY, geometry(10, 8));
      reg_write(REG_NEW_BASE, 32'h800);
      table_model::configure(10, 8, 30'h000, 30'h800);
      reg_write(REG_CTRL, CTRL_ENABLE);
      cycles(2000);
      traffic_on = 1'b0;
      set_backpressure(0);
      wait_quiet();
      check_dram();

      step("mid-resize, with the cursor saved and restored");
      for (int variant = 0; variant < 2; variant++) begin
        pulse_reset(1'b1, 1'b0);
        start_core(8, 8, 30'h000, 30'h200);
        build_pool(96, 2, 256);
        random_traffic(300, 20);
        wait_quiet();
        start_resize();
        if (variant == 1)
          memory.hold_pair(30'h200 | 30'd120, 30'h200 | 30'd376);
        traffic_on = 1'b1;
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
        do
          reg_read(REG_CURSOR, cursor);
        while (cursor < 32'd100);
        // the second variant stops the mover with a bucket in flight, which must still pass
        if (variant == 1)
          wait_pair_held(30'h200 | 30'd120);
        reg_write(REG_CTRL, CTRL_ENABLE);
        if (variant == 1) begin
          pclk_cycles(30);
          expect_status_bits(32'h1 << STATUS_MOVER_BUSY, 32'h1 << STATUS_MOVER_BUSY);
          reg_read(REG_CURSOR, cursor);
          if (cursor > 32'd120)
            fail($sformatf("cursor %0d passed bucket 120 whose writes are held", cursor));
          memory.release_all();
        end
        wait_status(STATUS_MOVER_BUSY, 1'b0);
        reg_read(REG_CURSOR, cursor);
        if (variant == 1 && cursor <= 32'd120)
          fail($sformatf("cursor %0d after the stopped mover finished bucket 120", cursor));
        cycles(400);
        reg_expect(REG_CURSOR, cursor);
        pulse_reset(1'b1, 1'b0);
        wait_walk_done();
        reg_write(REG_GEOMETRY, geometry(8, 8));
        reg_write(REG_NEW_BASE, 32'h200);
        reg_write(REG_CURSOR, cursor);
        table_model::configure(8, 8, 30'h000, 30'h200);
        start_resize(29'(cursor));
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
        commit_resize();
        traffic_on = 1'b0;
        stop_mover();
        check_dram();
      end

      step("requests offered from the first cycle after rst_n, with a resize to restore first");
      pulse_reset(1'b1, 1'b0);
      start_core(8, 8, 30'h000, 30'h200);
      key = key_in(29'd3, 1'b0);
      key_v = key_in(29'd3, 1'b1);
      start_resize();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      do
        reg_read(REG_CURSOR, cursor);
      while (cursor < 32'd8);
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_MOVER_BUSY, 1'b0);
      reg_read(REG_CURSOR, cursor);
      single(OP_INSERT, key, 48'h3131);
      single(OP_INSERT, key_v, 48'h3232);
      flush_cache();
      wait_memory_idle();
      mark = accepted_count;
      fork
        pulse_reset(1'b1, 1'b0);
      join_none
      #20.0;
      void'(send(OP_LOOKUP, key, random_pointer()));
      void'(send(OP_INSERT, key, 48'h3333));
      void'(send(OP_LOOKUP, key_v, random_pointer()));
      void'(send(OP_DELETE, key_v, 48'h3232));
      wait (rst_n);
      wait_walk_done();
      reg_write(REG_GEOMETRY, geometry(8, 8));
      reg_write(REG_NEW_BASE, 32'h200);
      reg_write(REG_CURSOR, cursor);
      table_model::configure(8, 8, 30'h000, 30'h200);
      start_resize(29'(cursor));
      pclk_cycles(4);
      if (accepted_count != mark || !req_valid)
        fail("a request was accepted after rst_n before ENABLE was set");
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_quiet();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      commit_resize();
      stop_mover();
      check_dram();

      step("in each cycle of a request's life, from the cycle before acceptance to its response");
      for (int offset = -1; offset < 10; offset++) begin
        pulse_reset(1'b1, 1'b0);
        start_core(10, 8, 30'h000, 30'h800);
        key = key_in(29'(400 + offset + 1));
        single(OP_INSERT, key, 48'h4242);
        target = accepted_count + 1;
        void'(send(OP_LOOKUP, key, random_pointer()));
        if (offset < 0) begin
          while (!req_valid)
            @(negedge clk);
        end
        else begin
          wait_until_accepted(target);
          cycles(offset);
        end
        #(real'(random_below(400)) / 1000.0);
        pulse_reset(1'b1, 1'b0);
        pending.delete();
        req_valid = 1'b0;
        start_core(10, 8, 30'h000, 30'h800);
        single(OP_LOOKUP, key, random_pointer());
      end

      step("in each cycle of a fill's read burst");
      for (int k = 0; k < 8; k++) begin
        int offsets [8];
        offsets = '{0, 1, 2, 298, 299, 300, 301, 302};
        pulse_reset(1'b1, 1'b0);
        start_core(10, 8, 30'h000, 30'h800);
        key = key_in(29'(500 + k));
        mark = last_ar_cycle;
        void'(send(OP_INSERT, key, 48'h5151));
        while (last_ar_cycle == mark)
          @(negedge clk);
        cycles(offsets[k] - int'(cycle - last_ar_cycle));
        #(real'(random_below(400)) / 1000.0);
        pulse_reset(1'b1, 1'b0);
        pending.delete();
        req_valid = 1'b0;
        start_core(10, 8, 30'h000, 30'h800);
        single(OP_LOOKUP, key, random_pointer());
      end

      step("in each cycle of a write-back burst");
      for (int k = 0; k < 8; k++) begin
        int offsets [8];
        offsets = '{0, 1, 2, 3, 4, 298, 299, 300};
        pulse_reset(1'b1, 1'b0);
        start_core(10, 8, 30'h000, 30'h800);
        key_v = key_in(29'(600 + k));
        key_w = key_in(29'(600 + k - 256));
        key_x = key_in(29'(600 + k - 512));
        single(OP_INSERT, key_v, 48'h6161);
        single(OP_INSERT, key_w, 48'h6262);
        mark = last_aw_cycle;
        void'(send(OP_LOOKUP, key_x, random_pointer()));
        while (last_aw_cycle == mark)
          @(negedge clk);
        cycles(offsets[k] - int'(cycle - last_aw_cycle));
        #(real'(random_below(400)) / 1000.0);
        pulse_reset(1'b1, 1'b0);
        pending.delete();
        req_valid = 1'b0;
        start_core(10, 8, 30'h000, 30'h800);
        single(OP_LOOKUP, key_v, random_pointer());
        single(OP_LOOKUP, key_w, random_pointer());
        single(OP_LOOKUP, key_x, random_pointer());
      end

      step("an APB access in the first cycle after rst_n ends may meet the core still in reset");
      for (int k = 0; k < 2; k++) begin
        bit completed;
        bit [31:0] gap;
        fork
          begin
            pulse_reset(1'b1, 1'b0);
          end
        join_none
        #40.0;
        wait (rst_n);
        apb.transfer(1'(k), (k != 0) ? REG_SLOT_GAP : REG_ID, 32'd7, 4'hf, value, error, completed);
        if (!completed)
          fail("APB transfer after rst_n abandoned");
        if (k == 0 && !error && value != ID_VALUE)
          fail($sformatf("ID read right after rst_n gave %h", value));
        wait_walk_done();
        reg_read(REG_SLOT_GAP, gap);
        if (k == 1 && gap != (error ? 32'd16 : 32'd7))
          fail($sformatf("SLOT_GAP %0d after a write right after rst_n with PSLVERR %0d", gap, error));
      end
    endtask

    // presetn alone, both resets, resets in each cycle of an APB transfer
    static task test_resets_apb();
      bit [31:0] value;
      bit [31:0] gap;
      bit error;
      bit completed;
      real apb_latency [2];
      int core_latency [2];

      start_core(10, 8, 30'h000, 30'h800);
      build_pool(48, 3, 1024);
      traffic_on = 1'b1;
      cycles(3000);

      step("presetn alone in each cycle of a write, with traffic on the core throughout");
      for (int k = 0; k < 8; k++) begin
        bit [31:0] earlier;
        bit [31:0] written;
        longint answered_before;
        reg_read(REG_SLOT_GAP, earlier);
        written = 32'(20 + k);
        fork
          begin
            bit [31:0] unused;
            bit unused_error;
            bit unused_done;
            apb.transfer(1'b1, REG_SLOT_GAP, written, 4'hf, unused, unused_error, unused_done);
          end
        join_none
        pclk_cycles(k);
        #(real'(random_below(9000)) / 1000.0);
        answered_before = answered_count;
        pulse_reset(1'b0, 1'b1);
        if (answered_count == answered_before)
          fail("no responses during presetn");
        pclk_cycles(2);
        reg_read(REG_SLOT_GAP, gap);
        if (gap != earlier && gap != written)
          fail($sformatf("SLOT_GAP %0d after presetn, expected %0d or %0d", gap, earlier, written));
        reg_write(REG_SLOT_GAP, 32'(40 + k));
        reg_expect(REG_SLOT_GAP, 32'(40 + k));
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_GEOMETRY, geometry(10, 8));
        reg_expect(REG_CTRL, CTRL_ENABLE);
      end

      step("an APB access in the first cycle after presetn ends");
      for (int k = 0; k < 2; k++) begin
        fork
          pulse_reset(1'b0, 1'b1);
        join_none
        #20.0;
        wait (presetn);
        apb.transfer(1'(k), (k != 0) ? REG_SLOT_GAP : REG_ID, 32'd9, 4'hf, value, error, completed);
        if (!completed || error)
          fail("APB transfer in the first cycle after presetn failed");
        if (k == 0 && value != ID_VALUE)
          fail($sformatf("ID read right after presetn gave %h", value));
        if (k == 1)
          reg_expect(REG_SLOT_GAP, 32'd9);
      end
      traffic_on = 1'b0;
      wait_quiet();

      // the ninth case has no transfer in flight, and the last completed write must not come back
      step("rst_n alone and both resets, in each cycle of a write");
      for (int both = 0; both < 2; both++)
        for (int k = 0; k < 9; k++) begin
          bit [31:0] written;
          written = 32'(60 + k);
          if (k == 8) begin
            reg_write(REG_SLOT_GAP, written);
            pclk_cycles(3);
          end
          else begin
            fork
              begin
                bit [31:0] unused;
                bit unused_error;
                bit unused_done;
                apb.transfer(1'b1, REG_SLOT_GAP, written, 4'hf, unused, unused_error, unused_done);
              end
            join_none
            pclk_cycles(k);
            #(real'(random_below(9000)) / 1000.0);
          end
          pulse_reset(1'b1, 1'(both));
          start_core(10, 8, 30'h000, 30'h800);
          reg_read(REG_SLOT_GAP, gap);
          if (gap != 32'd16 && (k == 8 || gap != written))
            fail($sformatf("SLOT_GAP %0d after a reset in cycle %0d of a write of %0d", gap, k, written));
          reg_expect(REG_ID, ID_VALUE);
          reg_write(REG_SLOT_GAP, 32'd33);
          reg_expect(REG_SLOT_GAP, 32'd33);
        end

      step("test_mode bypasses both reset synchronizers");
      for (int mode = 0; mode < 2; mode++) begin
        test_mode = 1'(mode);
        apb_latency[mode] = 0.0;
        // release just after a pclk edge, so that the synchronizer delays the slave by a cycle
        for (int k = 0; k < 4; k++) begin
          real released;
          away_from_edges();
          presetn = 1'b0;
          #(RESET_NS + real'(random_below(10000)) / 1000.0);
          @(posedge pclk);
          #0.5;
          presetn = 1'b1;
          released = now_ns();
          apb.transfer(1'b0, REG_ID, 32'd0, 4'h0, value, error, completed);
          if (!completed || error || value != ID_VALUE)
            fail($sformatf("ID read right after presetn in test_mode %0d failed", mode));
          apb_latency[mode] += now_ns() - released;
        end
        fork
          pulse_reset(1'b1, 1'b0);
        join_none
        #20.0;
        wait (rst_n);
        core_latency[mode] = 0;
        while (!m_axi_bready) begin
          @(posedge clk);
          #0.01;
          core_latency[mode]++;
        end
        start_core(10, 8, 30'h000, 30'h800);
      end
      test_mode = 1'b0;
      if (apb_latency[1] >= apb_latency[0])
        fail($sformatf("APB reads after presetn took %0.1f ns in test_mode and %0.1f ns without", apb_latency[1] / 4.0,
                       apb_latency[0] / 4.0));
      if (core_latency[1] >= core_latency[0])
        fail($sformatf("bready rose %0d edges after rst_n in test_mode and %0d without", core_latency[1],
                       core_latency[0]));

      step("both resets at the minimum length, mid-traffic, at a random phase");
      traffic_on = 1'b1;
      cycles(1500);
      #(real'(random_below(10000)) / 1000.0);
      pulse_reset(1'b1, 1'b1);
      start_core(10, 8, 30'h000, 30'h800);
      cycles(1500);
      traffic_on = 1'b0;
      wait_quiet();
      check_dram();
    endtask

    // The first lookup of the key misses, and later ones park behind the entries of its line.
    static task test_resize_hot();
      bit [63:0] key;
      start_core(10, 8, 30'h000, 30'h800);
      build_pool(64, 2, 1024);
      random_traffic(300, 30);
      wait_quiet();
      flush_cache();

      step("lookups of a bucket at the cursor that is not cached, in every cycle, while the mover runs");
      start_resize();
      key = key_in(29'd0);
      hot_bucket(key, 32'd0);
      wait_quiet();
      commit_resize();
      stop_mover();
      check_counters();
      check_dram();
    endtask

    static task test_random();
      int unsigned n;
      int unsigned b;
      bit [29:0] old_array;
      bit [29:0] new_array;

      n = 8 + random_below(2);
      b = random_below(int'(n) + 1);
      old_array = 30'(random_below(64)) << (n + 2);
      new_array = old_array + (30'd1 << (n + 1));
      $display("geometry N %0d B %0d, old array %h, new array %h", n, b, old_array, new_array);
      start_core(n, b, old_array, new_array);
      build_pool(96, 3, 32'd1 << n);

      set_backpressure(20 + random_below(20));
      random_traffic(700, 40);
      start_resize();
      reg_write(REG_SLOT_GAP, 32'(1 + random_below(32)));
      traffic_lookup_percent = 40;
      traffic_percent = 12;
      traffic_on = 1'b1;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
      cycles(1000);
      ready_hold_low = 1'b1;
      cycles(300);
      ready_hold_low = 1'b0;
      commit_resize();
      stop_mover();
      reg_write(REG_COMMAND, COMMAND_FLUSH);
      cycles(500);
      wait_status(STATUS_FLUSH_BUSY, 1'b0);
      traffic_on = 1'b0;
      random_traffic(400, 40);
      wait_quiet();
      set_backpressure(0);
      check_counters();
      check_dram();
    endtask

  endclass

  // core clock from +period_ns
  initial begin
    real period_ns;
    clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_origin_ps = 1000;
    #1.0;
    forever begin
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  // APB clock at 10 ns, with a phase that the seed moves
  initial begin
    int phase_seed;
    pclk = 1'b0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_origin_ps = 1000 + ((phase_seed * 7919 + 3301) % 9973);
    #(pclk_origin_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  always @(negedge clk) begin
    if (request_taken) begin
      request_taken = 1'b0;
      req_valid = 1'b0;
    end
    if (!req_valid && pending.size() > 0 && !(offer_gap_percent > 0 && bench::random_below(100) < offer_gap_percent)) begin
      req_data = pending.pop_front();
      req_valid = 1'b1;
    end
    rsp_ready = !ready_hold_low && (ready_percent >= 100 || bench::random_below(100) < ready_percent);
  end

  always @(posedge clk) begin
    cycle++;

    // handshake outputs stay low while rst_n is asserted
    if (checks_on && !rst_n && (req_ready || rsp_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready ||
                                m_axi_arvalid || m_axi_rready))
      bench::fail_now($sformatf("core handshake outputs high during rst_n: req_ready %0d rsp_valid %0d awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d",
                                req_ready, rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready));

    // response rules
    if (checks_on && rst_n && response_waiting && (!rsp_valid || rsp_data != response_before))
      bench::fail_now("rsp_valid or rsp_data changed before rsp_ready");
    response_waiting = rst_n && rsp_valid && !rsp_ready;
    response_before = rsp_data;

    if (rsp_valid && !response_seen) begin
      response_seen = 1'b1;
      response_first_cycle = cycle;
    end

    if (req_valid && req_ready) begin
      request_t request;
      string message;
      request = req_data;
      if (!rst_n)
        bench::fail_now("request accepted during rst_n");
      if (!table_model::accept(request, cycle, message))
        bench::fail_now(message);
      if (tracing && table_model::outstanding[request.id].order_key == trace_line)
        $display("trace %0d accept id %0d op %0d digest %h ptr %h expect %0d %h", cycle, request.id, request.op,
                 request.digest, request.ptr, table_model::outstanding[request.id].status,
                 table_model::outstanding[request.id].ptr);
      if (watching)
        accept_cycle_of[request.id] = cycle;
      accepted_count++;
      accepted_ops[request.op]++;
      if (recording_accepts)
        accept_cycles.push_back(cycle);
      request_taken = 1'b1;
    end

    if (rsp_valid && rsp_ready) begin
      response_t response;
      longint accepted_at;
      string message;
      response = rsp_data;
      if (tracing && table_model::outstanding.exists(response.id) &&
          table_model::outstanding[response.id].order_key == trace_line)
        $display("trace %0d answer id %0d status %0d ptr %h", cycle, response.id, response.status, response.ptr);
      if (!table_model::respond(response, accepted_at, message))
        bench::fail_now(message);
      if (measuring_latency && response.status == ST_HIT && int'(response_first_cycle - 1 - accepted_at) > worst_latency)
        worst_latency = int'(response_first_cycle - 1 - accepted_at);
      if (watching) begin
        answer_cycle_of[response.id] = cycle;
        answer_status_of[response.id] = response.status;
        if (response.status == ST_ERROR)
          error_answer_cycles.push_back(cycle);
      end
      answered_count++;
      status_seen[response.status]++;
      response_seen = 1'b0;
    end

    // AXI accounting
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      bit [29:0] line;
      line = m_axi_araddr[35:6];
      if (tracing && line == trace_line)
        $display("trace %0d read line %h id %0d", cycle, line, m_axi_arid);
      last_ar_cycle = cycle;
      if (m_axi_arid[5]) begin
        mover_read_cycle = cycle;
        mover_read_line = line;
      end
      if (m_axi_arid[5] && !(table_model::resize_active && bench::in_table(line, 1'b0)))
        bench::fail_now($sformatf("mover read line %h outside the old array (%s)", line, bench::table_text()));
      if (!m_axi_arid[5] && !bench::in_table(line, table_model::resize_active))
        bench::fail_now($sformatf("fill of line %h on ID %0d outside the table (%s)", line, m_axi_arid,
                                  bench::table_text()));
      if (!m_axi_arid[5])
        fill_reads++;
    end
    if (rst_n && m_axi_awvalid && m_axi_awready) begin
      write_line_of_id[m_axi_awid] = m_axi_awaddr[35:6];
      if (tracing && m_axi_awaddr[35:6] == trace_line)
        $display("trace %0d write line %h id %0d", cycle, m_axi_awaddr[35:6], m_axi_awid);
      last_aw_cycle = cycle;
      if (!m_axi_awid[5] && !bench::in_table(m_axi_awaddr[35:6], table_model::resize_active))
        bench::fail_now($sformatf("write-back of line %h on ID %0d outside the table (%s)", m_axi_awaddr[35:6],
                                  m_axi_awid, bench::table_text()));
      if (m_axi_awid[5] && !(table_model::resize_active &&
                             bench::in_array(m_axi_awaddr[35:6], table_model::new_base, table_model::n_bits + 1)))
        bench::fail_now($sformatf("mover write of line %h outside the new array (%s)", m_axi_awaddr[35:6],
                                  bench::table_text()));
      if (!m_axi_awid[5])
        writebacks++;
      if (watching && !m_axi_awid[5])
        writeback_addresses.push_back('{cycle: cycle, entry: m_axi_awid[4:0]});
    end
    if (rst_n && m_axi_bvalid && m_axi_bready) begin
      bit [29:0] line;
      line = write_line_of_id[m_axi_bid];
      if (watching && !m_axi_bid[5])
        writeback_responses.push_back('{cycle: cycle, entry: m_axi_bid[4:0]});
      if (m_axi_bresp != 2'b00) begin
        axi_errors++;
        failed_write_lines.push_back(line);
      end
      if (m_axi_bid[5]) begin
        mover_response_cycle = cycle;
        if (m_axi_bresp != 2'b00)
          mover_error_cycle = cycle;
        mover_writes++;
        if (m_axi_bresp == 2'b00)
          bench::note_mover_write(line);
      end
    end
    if (rst_n && m_axi_rvalid && m_axi_rready) begin
      if (m_axi_rresp != 2'b00)
        read_burst_error = 1'b1;
      if (m_axi_rlast) begin
        if (m_axi_rid[5]) begin
          mover_response_cycle = cycle;
          if (read_burst_error)
            mover_error_cycle = cycle;
        end
        if (read_burst_error)
          axi_errors++;
        else if (!m_axi_rid[5])
          fill_reads_done++;
        if (watching && !m_axi_rid[5])
          fill_data_cycles.push_back(cycle);
        read_burst_error = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (checks_on && !rst_n && (req_ready || rsp_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready ||
                                m_axi_arvalid || m_axi_rready))
      bench::fail_now($sformatf("core handshake outputs high during rst_n: req_ready %0d rsp_valid %0d awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d",
                                req_ready, rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready));
  end

  // main

  initial begin : main
    longint limit_ns;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    tracing = $value$plusargs("trace_line=%h", trace_line);
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    if (!table_model::crc_check_value_ok())
      bench::fail("CRC-32C check value of 123456789 is not E3069283");
    limit_ns = 4000000;
    void'($value$plusargs("limit_ns=%d", limit_ns));

    fork
      begin
        #(real'(limit_ns));
        bench::fail("watchdog");
      end
      bench::traffic_loop();
    join_none

    // both resets from time zero, at the minimum length once both clocks run
    rst_n = 1'b0;
    presetn = 1'b0;
    bench::clear_core_accounting();
    // From a random start a reset flop may clear only at its first clock edge, so the outputs are
    // judged from the second edge of each clock on.
    fork
      begin
        repeat (2) @(posedge clk);
        #0.05;
        checks_on = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        #0.05;
        apb.checks_on = 1'b1;
      end
    join_none
    #((pclk_origin_ps > clk_origin_ps ? pclk_origin_ps : clk_origin_ps) / 1000.0);
    #(RESET_NS);
    @(negedge clk);
    bench::away_from_edges();
    rst_n = 1'b1;
    presetn = 1'b1;

    case (test_name)
      "workload": bench::test_workload();
      "ops": bench::test_ops();
      "cache": bench::test_cache();
      "resize": bench::test_resize();
      "registers": bench::test_registers();
      "errors": bench::test_errors();
      "resets_core": bench::test_resets_core();
      "resets_apb": bench::test_resets_apb();
      "random": bench::test_random();
      "resize_hot": bench::test_resize_hot();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase

    bench::wait_quiet();
    $display("requests %0d, responses %0d, cycles %0d", accepted_count, answered_count, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
