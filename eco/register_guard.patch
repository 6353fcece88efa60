diff --git a/doc/interface.rst b/doc/interface.rst
index a32da5f..cc9c500 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -248,6 +248,8 @@ A request that waits in the mover window on a stopped bucket is answered ERROR w
 
 With ``rsp_ready`` held high, a request held on a stopped bucket is answered within T(k) = TRACKER_ENTRIES + 9 + 12k cycles of the later of the error response and its own acceptance, where k is the number of ERROR answers that the engine gives in that time, its own included. The error response is the handshake of the last beat of the failed read burst, or of the failed write response. For a bucket that stopped in flight, T(k) counts instead from the handshake of the last mover response of any transfer that the mover issued, including the read of a probe accepted after the error, plus one cycle for each bucket that the cursor passes after it. The memory decides when that response comes, so the engine does not bound the time from the error to it. A probe accepted shortly before or after the error that hits in the cache copies the bucket into the move queue instead of reading it. That copy has no response on the memory port, and if it ends after the last mover response, the count starts when it ends. With one stopped bucket and no other ERROR answers, k is the number of requests on the bucket that are unanswered at that time, itself included, and when all 16 tracker entries of the default size hold requests on the bucket, the last of them is answered within T(16) = 217 cycles. An older request on the bucket that completes as usual delays the answers behind it by its own time, which T(k) does not include. For a request accepted after the error response, T(k) also assumes that no install or other replay is taken while it waits to enter the pipeline, because every replay goes ahead of a new request there.
 
+The request stage admits a request only while a tracker entry is free for it. A request that is accepted while every entry is held therefore waits there, and its T(k) counts from 8 cycles after the entry that it takes is freed, in place of its acceptance. An entry is free at the latest once the request that it holds has been answered and its write-back, if it has one, has had its write response on ID ``{1'b0, e}``. Waiting requests take the freed entries in acceptance order. A flush step that has waited ``MOVER_SLOT_GAP`` cycles goes ahead of a waiting request, and if it writes back a dirty line, it takes the freed entry. The write-back's address on that entry's ID then comes before the request is answered, and the request takes the next entry that is freed. The 8 cycles are 2 for the registered count of free entries and 6 for one flush step that is taken first and writes nothing back. The memory decides when the write responses come, so while every entry is held the engine does not bound the time from acceptance to the answer.
+
 .. list-table:: Answer time after a mover error
    :header-rows: 1
 
@@ -268,7 +270,11 @@ With ``rsp_ready`` held high, a request held on a stopped bucket is answered wit
 
 An entry with its error bit set is offered ahead of installs and of other replays, lowest entry first. Installs and other replays therefore wait only while ERROR answers are offered, and they delay an answer only as in the fifth step. A request that the last pipeline stage leaves waiting with its error bit set and nothing to wait for takes this priority one cycle after it becomes eligible, so one install or replay can be offered ahead of it. The terms add up to TRACKER_ENTRIES + 7 + 12k cycles from the error response for the k-th answer. A request accepted later takes 6 cycles from acceptance to its tracker entry in place of the first term, which accounts for the other 2 cycles of T(k). An ERROR answer on another bucket, including one behind a failed fill, is offered first if its entry is lower and delays the request by at most 4 cycles, which is why k counts every ERROR answer. Replays have the first priority in arbitration, so new requests do not delay them, and with ``rsp_ready`` high the response queue always has room.
 
-Recovery is by ``rst_n``: software saves ``CURSOR``, pulses ``rst_n``, and restores the resize as below, and the mover then starts again from the saved cursor. A request that is not yet answered when ``rst_n`` is asserted is lost without a response. A dirty line that the mover's probe took from the cache for the failed bucket is lost too, because the reset empties the cache and the line was not written to DRAM.
+The stop lasts until ``rst_n``. ``RESIZE_START`` is refused while the resize is active, ``RESIZE_COMMIT`` needs a cursor that can no longer be reached, and writes of ``GEOMETRY``, the bases and ``CURSOR`` are refused with ``PSLVERR`` even after a flush has set ``DRAINED`` and ``CACHE_EMPTY``. No register write can therefore open a stopped bucket to requests again.
+
+Recovery is by ``rst_n``: software saves ``CURSOR``, pulses ``rst_n``, and restores the resize as below, and the mover then starts again from the saved cursor. A request that is not yet answered when ``rst_n`` is asserted is lost without a response.
+
+When the probe of a bucket hits in the cache, the mover takes the line and invalidates it without a write-back, because the split writes its content to the destination lines. For every bucket at or above the saved cursor, the failed bucket included, the updates that such a line held and DRAM did not are lost at the reset. The mover may already have written the split of the bucket, but after the restore the bucket is served from its old line in DRAM, and the mover later splits that line again over the destination lines. Buckets below the saved cursor were passed, and their destination lines hold every update. Before the reset, software can clear ``MOVER_RUN`` and write ``FLUSH`` once ``MOVER_BUSY`` has fallen, which writes back the dirty lines still in the cache. Nothing recovers the lines that the probes took, and their updates come back only if software repeats the inserts and deletes on those buckets after the restore.
 
 APB4 register file
 ------------------
@@ -332,7 +338,7 @@ The APB4 slave runs on ``pclk``. ``apb_paddr`` is a byte address and the low two
      - ``MOVER_SLOT_GAP``
      - RW
      - 16
-     - [7:0] cycles that a waiting mover probe lets requests go first, 1 to 255. A write of 0 is refused.
+     - [7:0] cycles that a waiting mover probe or flush step lets requests go first, 1 to 255. A write of 0 is refused.
    * - 0x100
      - ``LOOKUPS``
      - RO
@@ -383,7 +389,7 @@ The counters are 32 bits, wrap at 2^32 and are cleared by ``rst_n``.
 
 After ``rst_n``, ``STATUS`` reads only ``WALK_BUSY`` as 1 until the tag walk ends. ``WALK_BUSY`` then falls and ``DRAINED`` and ``CACHE_EMPTY`` rise.
 
-``GEOMETRY``, ``OLD_BASE``, ``NEW_BASE`` and ``CURSOR`` are guarded. A write to one of them is accepted only while ``STATUS.DRAINED`` and ``STATUS.CACHE_EMPTY`` are 1, ``CTRL.MOVER_RUN`` is 0 and ``STATUS.MOVER_BUSY`` is 0. A ``GEOMETRY`` write with ``N`` outside 8 to 28, ``B`` above 16 or ``B`` above ``N`` is refused. A ``CURSOR`` write above 2^N is refused. An ``OLD_BASE`` whose bits below N are not 0, or a ``NEW_BASE`` whose bits below N+1 are not 0, is refused, where N is the value that ``GEOMETRY`` holds at the write. Software must therefore write ``GEOMETRY`` before the bases. ``DRAINED`` means that no request is in the engine, no tracker entry is held and no AXI transfer is outstanding. ``CACHE_EMPTY`` is set when the tag walk or a flush ends and cleared when a line is installed.
+``GEOMETRY``, ``OLD_BASE``, ``NEW_BASE`` and ``CURSOR`` are guarded. A write to one of them is accepted only while ``STATUS.DRAINED`` and ``STATUS.CACHE_EMPTY`` are 1, ``CTRL.MOVER_RUN`` is 0 and ``STATUS.MOVER_BUSY`` is 0, and no mover error has stopped the mover since ``rst_n``. A ``GEOMETRY`` write with ``N`` outside 8 to 28, ``B`` above 16 or ``B`` above ``N`` is refused. A ``CURSOR`` write above 2^N is refused. An ``OLD_BASE`` whose bits below N are not 0, or a ``NEW_BASE`` whose bits below N+1 are not 0, is refused, where N is the value that ``GEOMETRY`` holds at the write. Software must therefore write ``GEOMETRY`` before the bases. ``DRAINED`` means that no request is in the engine, no tracker entry is held and no AXI transfer is outstanding. ``CACHE_EMPTY`` is set when the tag walk or a flush ends and cleared when a line is installed.
 
 ``FLUSH`` is accepted only while the mover is stopped (``MOVER_RUN`` and ``MOVER_BUSY`` both 0). It writes all dirty lines back to DRAM and invalidates all lines. ``FLUSH_BUSY`` is 1 from the accepted write until the last write-back's response. Traffic may continue during a flush, and lines that it brings in stay valid. ``CACHE_EMPTY`` is therefore set at the end only if no line was installed during the flush.
 
diff --git a/rtl/hix.sv b/rtl/hix.sv
index 24ab18e..514b244 100644
--- a/rtl/hix.sv
+++ b/rtl/hix.sv
@@ -473,6 +473,7 @@ module hix
     logic [255:0] move_wr_data;
     logic         move_wr_last;
     logic         mover_busy;
+    logic         mover_stopped;
     logic         mover_active;
     logic         ev_moved;
     logic         ev_mover_read_error;
@@ -499,6 +500,7 @@ module hix
         .pass_now             (pass_now),
         .pass_line            (pass_line),
         .mover_busy           (mover_busy),
+        .stopped              (mover_stopped),
         .busy                 (mover_active),
         .scan_slot            (scan_slot),
         .scan_slot_failed     (scan_slot_failed),
@@ -651,6 +653,7 @@ module hix
         .st_flush_busy        (flush_busy),
         .st_resize_active     (resize_active),
         .st_mover_busy        (mover_busy),
+        .st_mover_stopped     (mover_stopped),
         .st_cursor            (cursor),
         .ev_fill_error        (ev_fill_error),
         .ev_writeback_error   (ev_writeback_error),
diff --git a/rtl/hix_mover.sv b/rtl/hix_mover.sv
index f06e3af..53a8ba6 100644
--- a/rtl/hix_mover.sv
+++ b/rtl/hix_mover.sv
@@ -25,6 +25,7 @@ module hix_mover
     output logic              pass_now,
     output logic [29:0]       pass_line,
     output logic              mover_busy,
+    output logic              stopped,
     output logic              busy,
     input  logic [4:0]        scan_slot,
     output logic              scan_slot_failed,
@@ -95,7 +96,6 @@ module hix_mover
     logic                       write_response;
     logic                       slot_failing;
     logic [28:0]                issue;
-    logic                       stopped;
     logic [28:0]                bucket_limit;
 
     assign bucket_limit = 29'd1 << cfg_n;
diff --git a/rtl/hix_regs.sv b/rtl/hix_regs.sv
index 88ad2af..42c8414 100644
--- a/rtl/hix_regs.sv
+++ b/rtl/hix_regs.sv
@@ -43,6 +43,7 @@ module hix_regs (
     input  logic        st_flush_busy,
     input  logic        st_resize_active,
     input  logic        st_mover_busy,
+    input  logic        st_mover_stopped,
     input  logic [28:0] st_cursor,
 
     // events
@@ -371,7 +372,9 @@ module hix_regs (
     logic start_refused;
 
     assign resize_done = st_resize_active && st_cursor == (29'd1 << cfg_n);
-    assign guard_open = st_drained && st_cache_empty && !cfg_mover_run && !st_mover_busy;
+    // A mover error keeps the guard shut until rst_n. A cursor write would otherwise reopen the window of a
+    // stopped bucket, and requests on it would be served again.
+    assign guard_open = st_drained && st_cache_empty && !cfg_mover_run && !st_mover_busy && !st_mover_stopped;
     assign geometry_legal = n_next >= 5'd8 && n_next <= 5'd28 && b_next <= 5'd16 && b_next <= n_next;
     assign command_single = command == 3'b001 || command == 3'b010 || command == 3'b100;
     assign flush_allowed = !cfg_mover_run && !st_mover_busy;
diff --git a/tb/hix_tb.sv b/tb/hix_tb.sv
index 965970c..614f6cb 100644
--- a/tb/hix_tb.sv
+++ b/tb/hix_tb.sv
@@ -57,6 +57,9 @@ module hix_tb;
   localparam int ERROR_ANSWER_BASE = 25;
   localparam int ERROR_ANSWER_STEP = 12;
 
+  // from a freed tracker entry to the request that waited for it, counted like its acceptance
+  localparam int FREED_ENTRY_CYCLES = 8;
+
   // ports of the engine
   logic clk;
   logic rst_n;
@@ -217,6 +220,15 @@ module hix_tb;
   longint fill_data_cycles [$];
   int worst_error_answer = -1;
 
+  // write-backs on tracker IDs, for requests that wait for a free entry
+  typedef struct packed {
+    longint cycle;
+    bit [4:0] entry;
+  } entry_event_t;
+
+  entry_event_t writeback_addresses [$];
+  entry_event_t writeback_responses [$];
+
   // key pool for background traffic: at most three keys and two pointers a key in one old bucket,
   // so a bucket never fills during a resize and both legal insert orders give the same status
 
@@ -775,12 +787,30 @@ module hix_tb;
       return ERROR_ANSWER_BASE + answers * ERROR_ANSWER_STEP;
     endfunction
 
+    static function bit bucket_holds(input bit [511:0] bucket, input bit [47:0] pointer);
+      for (int slot = 0; slot < 8; slot++)
+        if (bucket[64 * slot +: 48] == pointer)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    static function int error_answers_between(input longint from, input longint answer);
+      int answers;
+      answers = 0;
+      foreach (error_answer_cycles[j])
+        if (error_answer_cycles[j] > from && error_answer_cycles[j] <= answer)
+          answers++;
+      return answers;
+    endfunction
+
     static task start_watching();
       accept_cycle_of.delete();
       answer_cycle_of.delete();
       answer_status_of.delete();
       error_answer_cycles.delete();
       fill_data_cycles.delete();
+      writeback_addresses.delete();
+      writeback_responses.delete();
       watching = 1'b1;
     endtask
 
@@ -825,10 +855,7 @@ module hix_tb;
         if (answer_status_of[ids[k]] != ST_ERROR)
           fail($sformatf("%s: id %0d answered with status %0d", what, ids[k], answer_status_of[ids[k]]));
         from = (accept_cycle_of[ids[k]] > start) ? accept_cycle_of[ids[k]] : start;
-        answers = 0;
-        foreach (error_answer_cycles[j])
-          if (error_answer_cycles[j] > from && error_answer_cycles[j] <= answer)
-            answers++;
+        answers = error_answers_between(from, answer);
         if (answer - from > longint'(error_answer_bound(answers)))
           fail($sformatf("%s: request %0d of %0d answered %0d cycles after cycle %0d, with %0d ERROR answers, bound %0d",
                          what, k + 1, ids.size(), answer - from, from, answers, error_answer_bound(answers)));
@@ -845,6 +872,76 @@ module hix_tb;
         worst_error_answer = int'(last_held - start);
     endtask
 
+    // Requests on a stopped bucket that found every tracker entry held. Each takes the first entry freed after its
+    // acceptance, by the write response of a write-back or by the answer of an earlier request of the group, that
+    // no flush write-back takes first, which shows as a new write-back address on the entry's ID before the
+    // request is answered. The bound counts from FREED_ENTRY_CYCLES after that cycle.
+    static task check_admitted(input bit [12:0] ids [$], input longint start, input string what, output int worst);
+      entry_event_t freed_events [$];
+      bit event_used [$];
+      bit [4:0] entry_of [$];
+      longint answer;
+      longint accepted;
+      longint from;
+      int picked;
+      int answers;
+      bit reused;
+      worst = 0;
+      foreach (writeback_responses[j]) begin
+        freed_events.push_back(writeback_responses[j]);
+        event_used.push_back(1'b0);
+      end
+      foreach (ids[k]) begin
+        if (!answer_cycle_of.exists(ids[k]) || !accept_cycle_of.exists(ids[k]))
+          fail($sformatf("%s: id %0d has no recorded acceptance or answer", what, ids[k]));
+        entry_of.push_back('0);
+      end
+      for (int k = 0; k < ids.size(); k++) begin
+        answer = answer_cycle_of[ids[k]];
+        accepted = accept_cycle_of[ids[k]];
+        if (k > 0 && answer <= answer_cycle_of[ids[k - 1]])
+          fail($sformatf("%s: id %0d answered at cycle %0d, not after id %0d at %0d", what, ids[k], answer,
+                         ids[k - 1], answer_cycle_of[ids[k - 1]]));
+        if (answer_status_of[ids[k]] != ST_ERROR)
+          fail($sformatf("%s: id %0d answered with status %0d", what, ids[k], answer_status_of[ids[k]]));
+
+        // the entry that this request takes
+        picked = -1;
+        foreach (freed_events[j]) begin
+          if (event_used[j] || freed_events[j].cycle < accepted || freed_events[j].cycle >= answer)
+            continue;
+          reused = 1'b0;
+          foreach (writeback_addresses[i])
+            if (writeback_addresses[i].entry == freed_events[j].entry &&
+                writeback_addresses[i].cycle > freed_events[j].cycle && writeback_addresses[i].cycle < answer)
+              reused = 1'b1;
+          if (!reused && (picked < 0 || freed_events[j].cycle < freed_events[picked].cycle))
+            picked = j;
+        end
+        if (picked < 0)
+          fail($sformatf("%s: no tracker entry was freed for id %0d before its answer", what, ids[k]));
+        event_used[picked] = 1'b1;
+        entry_of[k] = freed_events[picked].entry;
+        freed_events.push_back('{cycle: answer, entry: entry_of[k]});
+        event_used.push_back(1'b0);
+
+        from = freed_events[picked].cycle + FREED_ENTRY_CYCLES;
+        if (accepted > from)
+          from = accepted;
+        if (start > from)
+          from = start;
+        answers = error_answers_between(from, answer);
+        $display("%s: id %0d accepted at cycle %0d, entry %0d freed at %0d, answered %0d cycles after the count starts",
+                 what, ids[k], accepted, entry_of[k], freed_events[picked].cycle, answer - from);
+        if (answer - from > longint'(error_answer_bound(answers)))
+          fail($sformatf("%s: request %0d of %0d answered %0d cycles after cycle %0d, with %0d ERROR answers, bound %0d",
+                         what, k + 1, ids.size(), answer - from, from, answers, error_answer_bound(answers)));
+        if (int'(answer - from) > worst)
+          worst = int'(answer - from);
+      end
+      $display("%s: %0d requests, worst %0d cycles", what, ids.size(), worst);
+    endtask
+
     // figures
 
     static task step(input string text);
@@ -2119,6 +2216,14 @@ module hix_tb;
 
       step("a probe in the pipeline at the error is accepted after it, and its read ends the last mover transfer");
       probe_after_stop(1'b1);
+      step("requests on a stopped bucket wait for a tracker entry held by a flush write-back");
+      requests_without_entry();
+
+      step("after the stop, writes of the guarded registers are refused until rst_n");
+      guarded_writes_after_stop();
+
+      step("a dirty line taken by the probe of a bucket above the saved cursor is lost at the recovery");
+      dirty_line_at_recovery();
       print_figure("mover_error_answer_cycles", real'(worst_error_answer));
       require_statuses(8'b1000_0000);
 
@@ -2857,6 +2962,185 @@ module hix_tb;
       reg_expect(REG_CURSOR, 32'(bucket));
     endtask
 
+    // The read of bucket 20 fails while the buckets below it are in flight, so they stop too and the cursor stays
+    // at or below 20. Before the resize, inserts leave the lines of buckets 100 to 119 dirty.
+    static task stop_with_dirty_lines(output bit [63:0] dirty_keys [$], output bit [28:0] stopped);
+      bit [31:0] cursor;
+      pulse_reset(1'b1, 1'b0);
+      start_core(8, 8, 30'h000, 30'h200);
+      dirty_keys.delete();
+      for (int i = 0; i < 20; i++) begin
+        dirty_keys.push_back(key_in(29'(100 + i)));
+        single(OP_INSERT, dirty_keys[i], 48'h5100 + 48'(i));
+      end
+      memory.inject_read_error(30'd20, 1'b1, SLVERR, 1'b1);
+      start_resize();
+      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
+      wait_error_bit(ERROR_MOVER_READ);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      wait_status(STATUS_MOVER_BUSY, 1'b0);
+      reg_read(REG_CURSOR, cursor);
+      if (cursor > 32'd20)
+        fail($sformatf("cursor %0d after the error on bucket 20", cursor));
+      stopped = 29'(cursor);
+      table_model::stopped_line[30'(stopped)] = 1'b1;
+    endtask
+
+    // Flush write-backs hold every tracker entry while requests on the stopped bucket arrive, so those wait in the
+    // request stage. The write-backs are answered one at a time, and the flush's next steps take the entries that
+    // the first responses free, because by then the flush has waited longer than MOVER_SLOT_GAP.
+    static task requests_without_entry();
+      bit [63:0] dirty_keys [$];
+      bit [12:0] later [$];
+      bit [28:0] stopped;
+      int held;
+      int waited;
+      int worst;
+
+      stop_with_dirty_lines(dirty_keys, stopped);
+      foreach (dirty_keys[k])
+        memory.hold_write(line_of(dirty_keys[k]));
+      start_watching();
+      reg_write(REG_COMMAND, COMMAND_FLUSH);
+      waited = 0;
+      do begin
+        held = 0;
+        foreach (dirty_keys[k])
+          if (memory.write_waiting(line_of(dirty_keys[k])))
+            held++;
+        @(negedge clk);
+        waited++;
+        if (waited > 20000)
+          fail("flush write-backs not held");
+      end while (held < 16);
+
+      later.push_back(send(OP_LOOKUP, key_in(stopped), random_pointer()));
+      later.push_back(send(OP_INSERT, key_in(stopped, 1'b1), 48'h5200));
+      cycles(200);
+      foreach (later[k])
+        if (answer_cycle_of.exists(later[k]))
+          fail("a request was answered while every tracker entry was held");
+      foreach (dirty_keys[k]) begin
+        memory.release_write(line_of(dirty_keys[k]));
+        cycles(60);
+      end
+      wait_answered(later, "requests that waited for a tracker entry");
+      check_admitted(later, mover_error_cycle, "accepted while every entry was held", worst);
+      print_figure("mover_error_freed_entry_cycles", real'(worst));
+      watching = 1'b0;
+      wait_status(STATUS_FLUSH_BUSY, 1'b0);
+    endtask
+
+    // Once a flush has emptied the engine after the stop, the guard of GEOMETRY, the bases and CURSOR would be open,
+    // but the stop keeps them refused until rst_n, and an insert on the stopped bucket still answers ERROR.
+    static task guarded_writes_after_stop();
+      bit [63:0] dirty_keys [$];
+      bit [28:0] stopped;
+
+      stop_with_dirty_lines(dirty_keys, stopped);
+      flush_cache();
+      wait_quiet();
+      wait_memory_idle();
+      expect_status_bits((32'h1 << STATUS_DRAINED) | (32'h1 << STATUS_CACHE_EMPTY) | (32'h1 << STATUS_MOVER_BUSY),
+                         (32'h1 << STATUS_DRAINED) | (32'h1 << STATUS_CACHE_EMPTY));
+      reg_write_refused(REG_CURSOR, 32'(stopped));
+      reg_write_refused(REG_GEOMETRY, geometry(8, 8));
+      reg_write_refused(REG_OLD_BASE, 32'h000);
+      reg_write_refused(REG_NEW_BASE, 32'h200);
+      reg_write_refused(REG_COMMAND, COMMAND_RESIZE_START);
+      reg_expect(REG_CURSOR, 32'(stopped));
+      start_watching();
+      single(OP_INSERT, key_in(stopped), 48'h5300);
+      single(OP_LOOKUP, key_in(stopped, 1'b1), random_pointer());
+      watching = 1'b0;
+      if (answer_status_of.size() != 2)
+        fail($sformatf("%0d answers on the stopped bucket, expected 2", answer_status_of.size()));
+      foreach (answer_status_of[id])
+        if (answer_status_of[id] != ST_ERROR)
+          fail($sformatf("id %0d on the stopped bucket answered with status %0d after the refused writes", id,
+                         answer_status_of[id]));
+      pulse_reset(1'b1, 1'b0);
+      start_core(8, 8, 30'h000, 30'h200);
+      reg_write(REG_CURSOR, 32'(stopped));
+    endtask
+
+    // An insert leaves the line of bucket 21 dirty, and the read of bucket 20 is held while the probe of 21 takes
+    // that line and the mover splits it. The read of 20 then fails and the cursor stays at 20. A flush before rst_n
+    // saves the dirty line of bucket 100, which no probe reached. After the restore from 20 the insert on 21 is
+    // gone, before and after the mover splits 21 again from its line in DRAM.
+    static task dirty_line_at_recovery();
+      bit [63:0] key;
+      bit [63:0] key_far;
+      bit [31:0] cursor;
+      bit [12:0] ids [$];
+      int waited;
+
+      pulse_reset(1'b1, 1'b0);
+      start_core(8, 8, 30'h000, 30'h200);
+      key = key_in(29'd21);
+      key_far = key_in(29'd100);
+      single(OP_INSERT, key, 48'h5400);
+      single(OP_INSERT, key_far, 48'h5500);
+      memory.inject_read_error(30'd20, 1'b1, SLVERR, 1'b1);
+      memory.hold_read(30'd20);
+      start_resize();
+      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
+      waited = 0;
+      while (!table_model::is_split(29'd21)) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 20000)
+          fail("bucket 21 not split while the read of 20 is held");
+      end
+      if (!bucket_holds(memory.peek(30'h215), 48'h5400))
+        fail("the split of bucket 21 did not write the insert to its destination line");
+      memory.release_read(30'd20);
+      wait_error_bit(ERROR_MOVER_READ);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      wait_status(STATUS_MOVER_BUSY, 1'b0);
+      reg_read(REG_CURSOR, cursor);
+      if (cursor != 32'd20)
+        fail($sformatf("cursor %0d after the error on bucket 20, expected 20", cursor));
+      flush_cache();
+      wait_memory_idle();
+      if (bucket_holds(memory.peek(30'd21), 48'h5400))
+        fail("the dirty line of bucket 21 was written back after the probe took it");
+
+      // restore
+      pulse_reset(1'b1, 1'b0);
+      wait_walk_done();
+      reg_write(REG_GEOMETRY, geometry(8, 8));
+      reg_write(REG_OLD_BASE, 32'h000);
+      reg_write(REG_NEW_BASE, 32'h200);
+      reg_write(REG_CURSOR, cursor);
+      table_model::configure(8, 8, 30'h000, 30'h200);
+      start_resize(29'(cursor));
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      start_watching();
+      ids.push_back(send(OP_LOOKUP, key, random_pointer()));
+      ids.push_back(send(OP_LOOKUP, key_far, random_pointer()));
+      wait_answered(ids, "lookups after the restore");
+      if (answer_status_of[ids[0]] != ST_NOT_FOUND || answer_status_of[ids[1]] != ST_HIT)
+        fail($sformatf("after the restore the insert on bucket 21 answers %0d and the one on bucket 100 %0d",
+                       answer_status_of[ids[0]], answer_status_of[ids[1]]));
+
+      // the mover splits 21 again, and the lookup now uses the destination line
+      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_MOVER_RUN);
+      do
+        reg_read(REG_CURSOR, cursor);
+      while (cursor <= 32'd21);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      wait_status(STATUS_MOVER_BUSY, 1'b0);
+      ids.delete();
+      ids.push_back(send(OP_LOOKUP, key, random_pointer()));
+      wait_answered(ids, "lookup after bucket 21 is split again");
+      if (answer_status_of[ids[0]] != ST_NOT_FOUND)
+        fail($sformatf("after the second split the insert on bucket 21 answers %0d", answer_status_of[ids[0]]));
+      if (bucket_holds(memory.peek(30'h215), 48'h5400))
+        fail("the second split of bucket 21 left the insert in its destination line");
+      watching = 1'b0;
+    endtask
+
     // rst_n alone: traffic, a resize, each cycle of a request and of AXI bursts
     static task test_resets_core();
       bit [63:0] key;
@@ -3434,10 +3718,14 @@ module hix_tb;
         bench::fail_now($sformatf("write-back of line %h outside the table", m_axi_awaddr[35:6]));
       if (!m_axi_awid[5])
         writebacks++;
+      if (watching && !m_axi_awid[5])
+        writeback_addresses.push_back('{cycle: cycle, entry: m_axi_awid[4:0]});
     end
     if (rst_n && m_axi_bvalid && m_axi_bready) begin
       bit [29:0] line;
       line = write_line_of_id[m_axi_bid];
+      if (watching && !m_axi_bid[5])
+        writeback_responses.push_back('{cycle: cycle, entry: m_axi_bid[4:0]});
       if (m_axi_bresp != 2'b00) begin
         axi_errors++;
         failed_write_lines.push_back(line);
