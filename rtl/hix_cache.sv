module hix_cache
    import hix_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // from the request stage
    input  logic                   s1_read,
    input  logic [7:0]             s1_set,
    input  logic                   s2_valid,
    input  op_t                    s2_route,

    // geometry and resize state
    input  logic                   resize_active,
    input  logic [28:0]            cursor,
    input  logic                   epoch,
    input  logic [28:0]            probe_head,
    input  logic                   head_claimed,
    input  logic                   pass_now,

    // tracker check, S4 match and S5 bypass
    output logic [29:0]            s4_match_line,
    output logic [1:0][29:0]       s4_way_line,
    input  logic [MAX_ENTRIES-1:0] match_entries,
    input  logic [1:0]             match_ways,
    output logic [29:0]            s5_match_line,
    output logic [1:0][29:0]       s5_way_line,
    input  logic                   bypass_line,
    input  logic [1:0]             bypass_ways,
    input  logic [4:0]             bypass_entry,
    input  logic [MAX_ENTRIES-1:0] stable_entries,
    input  logic [MAX_ENTRIES-1:0] window_entries,
    input  logic [4:0]             free_entry,
    output logic                   track_valid,
    output logic                   track_may_allocate,
    output track_t                 track,

    // fill data into the transfer registers
    input  logic                   fill_valid,
    input  logic                   fill_way,
    input  logic [4:0]             fill_entry,
    input  logic [255:0]           fill_data,
    input  logic                   fill_error,
    output logic                   fill_ready,
    output logic                   fill_done,
    output logic [4:0]             fill_done_entry,
    output logic                   fill_done_error,

    // transfer registers out of the canyons
    output logic [1:0]             xfer_valid,
    output logic [1:0]             xfer_mover,
    output logic [1:0][4:0]        xfer_tag,
    output logic [1:0][29:0]       xfer_line,
    output logic [1:0][1:0]        xfer_index,
    output logic [1:0][127:0]      xfer_data,
    input  logic [1:0]             xfer_pop,

    // mover probes
    output logic                   probe_done,
    output logic                   probe_accept,
    output logic                   probe_hit,
    output logic [28:0]            probe_bucket,

    // flush walk
    input  logic                   cmd_flush,
    output logic                   flush_valid,
    output logic [7:0]             flush_set,
    output logic                   flush_way,
    input  logic                   flush_take,
    output logic                   flush_walking,

    // response into the queue
    output logic                   s6_valid,
    output logic [63:0]            s6_data,

    // admission and status
    output logic [2:0]             late_entry_ops,
    output logic [2:0]             late_answer_ops,
    output logic                   walk_busy,
    output logic                   cache_empty,
    output logic                   busy,
    output logic                   ev_hit,
    output logic                   ev_miss,
    output logic                   ev_park
);

    localparam logic [1:0] XFER_IDLE = 2'd0;
    localparam logic [1:0] XFER_OUT = 2'd1;
    localparam logic [1:0] XFER_IN = 2'd2;
    localparam logic [1:0] XFER_FULL = 2'd3;

    // write-data and tag write registers, always the last value written to their set
    logic [1:0][511:0] write_data;
    logic [1:0][24:0]  write_tag;
    logic [1:0]        write_data_valid;
    logic [1:0][7:0]   write_data_set;
    logic [1:0]        write_tag_valid;
    logic [1:0][7:0]   write_tag_set;
    logic [1:0]        data_load;
    logic [1:0]        tag_load;
    logic [1:0][511:0] data_next;
    logic [1:0][24:0]  tag_next;
    logic [7:0]        load_set;
    logic [7:0]        perform_slot;
    logic              install;
    logic              patch;
    logic              hit_way;

    // transfer registers
    logic [1:0][511:0] xfer;
    logic [1:0][1:0]   xfer_state;
    logic [1:0][1:0]   xfer_count;
    logic [1:0]        xfer_error;
    logic [1:0]        xfer_capture;
    logic [1:0]        xfer_capture_mover;
    logic [4:0]        xfer_capture_tag;
    logic [29:0]       xfer_capture_line;

    // tag walk after reset
    logic       walk_active;
    logic [7:0] walk_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_active <= 1'b1;
            walk_set <= '0;
        end else if (walk_active) begin
            walk_set <= walk_set + 8'd1;
            if (walk_set == 8'd255) begin
                walk_active <= 1'b0;
            end
        end
    end

    assign walk_busy = walk_active;

    // write slot, reserved five slots after the read of a held operation
    logic       write_slot;
    logic [1:0] write_slot_data;
    logic [1:0] write_slot_tag;
    logic [7:0] write_slot_set;

    // macro input registers at the canyon mouths
    logic [1:0]      data_ce;
    logic [1:0]      data_we;
    logic [1:0]      tag_ce;
    logic [1:0]      tag_we;
    logic [1:0][7:0] macro_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_ce <= '0;
            data_we <= '0;
            tag_ce <= '0;
            tag_we <= '0;
            macro_addr <= '0;
        end else if (walk_active) begin
            data_ce <= '0;
            data_we <= '0;
            tag_ce <= 2'b11;
            tag_we <= 2'b11;
            macro_addr <= {walk_set, walk_set};
        end else if (write_slot) begin
            data_ce <= write_slot_data;
            data_we <= write_slot_data;
            tag_ce <= write_slot_tag;
            tag_we <= write_slot_tag;
            macro_addr <= {write_slot_set, write_slot_set};
        end else begin
            data_ce <= {2{s1_read}};
            data_we <= '0;
            tag_ce <= {2{s1_read}};
            tag_we <= '0;
            macro_addr <= {s1_set, s1_set};
        end
    end

    // the reserved slot keeps every read away from a write
    assert property (@(posedge clk) disable iff (!rst_n) !(write_slot && s1_read));

    // macros
    logic [1:0][511:0] data_out;
    logic [1:0][33:0]  tag_out;

    for (genvar w = 0; w < 2; w++) begin : g_way
        for (genvar k = 0; k < 2; k++) begin : g_half
            hix_sram_data u_data (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (data_ce[w]),
                .we      (data_we[w]),
                .addr    (macro_addr[w]),
                .wdata   (write_data[w][256*k +: 256]),
                .rdata   (data_out[w][256*k +: 256])
            );
        end

        hix_sram_tag u_tag (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (tag_ce[w]),
            .we      (tag_we[w]),
            .addr    (macro_addr[w]),
            .wdata   ({9'd0, write_tag[w]}),
            .rdata   (tag_out[w])
        );
    end

    // stage registers
    logic c3_valid;
    op_t  c3;
    logic c4_valid;
    op_t  c4;
    logic c5_valid;
    op_t  c5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c3_valid <= 1'b0;
            c4_valid <= 1'b0;
            c5_valid <= 1'b0;
        end else begin
            c3_valid <= s2_valid;
            c4_valid <= c3_valid;
            c5_valid <= c4_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            c3 <= s2_route;
        end
    end

    // S3: stale route seen before S4, so the match uses the destination line
    logic        c3_stale;
    logic [29:0] c3_match_line;

    assign c3_stale = c3.kind == KIND_REQUEST && c3.routed_old
                      && (c3.bucket < cursor || (pass_now && c3.bucket == cursor) || c3.epoch != epoch);
    assign c3_match_line = c3_stale ? c3.destination : c3.line;

    logic [29:0] c4_match_line;
    logic        c4_stale;

    always_ff @(posedge clk) begin
        if (c3_valid) begin
            c4 <= c3;
            c4_match_line <= c3_match_line;
            c4_stale <= c3_stale;
        end
    end

    // forwarding selects, from the write registers as they stand at each stage; the S3 selects are registered
    // in S2 from the set read there, so that the capture and its compares start from flops
    logic [1:0][7:0] data_set_after;
    logic [1:0]      data_valid_after;
    logic [1:0][7:0] tag_set_after;
    logic [1:0]      tag_valid_after;
    logic [1:0]      forward3;
    logic [1:0]      forward_tag3;
    logic [1:0][7:0] forward4;
    logic [1:0]      forward_tag4;
    logic [1:0]      forward5;

    logic [1:0]      install3;
    logic [1:0]      install_ahead;
    logic [1:0]      install4;
    logic            forward_match4;
    logic            forward_exact4;
    logic            forward_empty4;

    logic [7:0]      set2;

    always_ff @(posedge clk) begin
        if (s1_read) begin
            set2 <= s1_set;
        end
    end

    for (genvar w = 0; w < 2; w++) begin : g_forward
        assign install4[w] = c4.kind == KIND_INSTALL && c4.way == 1'(w);
        assign data_set_after[w] = data_load[w] ? load_set : write_data_set[w];
        assign data_valid_after[w] = data_load[w] || write_data_valid[w];
        assign tag_set_after[w] = tag_load[w] ? load_set : write_tag_set[w];
        assign tag_valid_after[w] = tag_load[w] || write_tag_valid[w];
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            for (int w = 0; w < 2; w++) begin
                install3[w] <= s2_route.kind == KIND_INSTALL && s2_route.way == 1'(w);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward3 <= '0;
            forward_tag3 <= '0;
            install_ahead <= '0;
        end else begin
            for (int w = 0; w < 2; w++) begin
                forward3[w] <= data_load[w] ? load_set == set2 : write_data_valid[w] && write_data_set[w] == set2;
                forward_tag3[w] <= tag_load[w] ? load_set == set2 : write_tag_valid[w] && write_tag_set[w] == set2;
                install_ahead[w] <= c4_valid && c4.kind == KIND_INSTALL && !c4.error && c4.way == 1'(w)
                                    && c4.line[7:0] == set2;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward4 <= '0;
            forward_tag4 <= '0;
            forward5 <= '0;
        end else begin
            for (int w = 0; w < 2; w++) begin
                for (int k = 0; k < 8; k++) begin
                    forward4[w][k] <= c3_valid && !install3[w] && c5_valid && patch && hit_way == 1'(w)
                                      && load_set == c3.line[7:0] && perform_slot[k];
                end
                forward_tag4[w] <= c3_valid && tag_valid_after[w] && tag_set_after[w] == c3.line[7:0];
                forward5[w] <= c4_valid && !install4[w] && data_valid_after[w] && data_set_after[w] == c4.line[7:0];
            end
        end
    end

    // S3 capture of the macro outputs in the canyons, with the slot compares made on the captured bucket. An
    // install, and an operation two behind an install of its set, takes the transfer register here, which holds
    // the filled bucket until the install has passed S5. The only other change that S3 cannot see is the slot
    // patched at S5 in the same cycle, for which S4 takes compares made here against the new slot.
    logic [1:0][511:0] capture;
    logic [1:0][511:0] read_data;
    logic [1:0][24:0]  read_tag;
    logic [1:0][7:0]   remainder_equal4;
    logic [1:0][7:0]   pointer_equal4;
    logic [1:0][7:0]   empty4;

    logic [1:0][24:0] tag_word_out;

    assign tag_word_out[0] = tag_out[0][24:0];
    assign tag_word_out[1] = tag_out[1][24:0];

    for (genvar w = 0; w < 2; w++) begin : g_capture
        assign capture[w] = (install3[w] || install_ahead[w]) ? xfer[w] : forward3[w] ? write_data[w] : data_out[w];
    end

    always_ff @(posedge clk) begin
        if (c3_valid) begin
            for (int w = 0; w < 2; w++) begin
                read_data[w] <= capture[w];
                read_tag[w] <= forward_tag3[w] ? write_tag[w] : tag_word_out[w];
                for (int k = 0; k < 8; k++) begin
                    remainder_equal4[w][k] <= capture[w][64*k+48 +: 16] == c3.remainder;
                    pointer_equal4[w][k] <= capture[w][64*k +: 48] == c3.request.ptr;
                    empty4[w][k] <= capture[w][64*k +: 48] == 48'd0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (c3_valid) begin
            forward_match4 <= c5.request.op == OP_INSERT && c5.remainder == c3.remainder;
            forward_exact4 <= c5.request.op == OP_INSERT && c5.remainder == c3.remainder
                              && c5.request.ptr == c3.request.ptr;
            forward_empty4 <= c5.request.op != OP_INSERT;
        end
    end

    // S4 tag words
    logic [1:0][24:0] tag4;

    for (genvar w = 0; w < 2; w++) begin : g_tag4
        assign tag4[w] = forward_tag4[w] ? write_tag[w] : read_tag[w];
    end

    // S4 compares in each canyon
    logic [1:0]       any_match4;
    logic [1:0]       multi_match4;
    logic [1:0][47:0] match_ptr4;
    logic [1:0][7:0]  first_exact4;
    logic [1:0]       any_exact4;
    logic [1:0][7:0]  first_empty4;
    logic [1:0]       any_empty4;
    logic [1:0]       hit4;
    logic [1:0]       pending_hit4;

    for (genvar w = 0; w < 2; w++) begin : g_compare
        logic [7:0]       match;
        logic [7:0]       exact;
        logic [7:0]       empty;
        logic [7:0][47:0] slot_ptr;

        // exact ignores the empty test, because only inserts and deletes with a pointer other than 0 use it
        for (genvar k = 0; k < 8; k++) begin : g_slot
            assign slot_ptr[k] = forward4[w][k] ? write_data[w][64*k +: 48] : read_data[w][64*k +: 48];
            assign empty[k] = forward4[w][k] ? forward_empty4 : empty4[w][k];
            assign match[k] = forward4[w][k] ? forward_match4 : !empty4[w][k] && remainder_equal4[w][k];
            assign exact[k] = forward4[w][k] ? forward_exact4 : remainder_equal4[w][k] && pointer_equal4[w][k];
        end

        // lowest set bit by prefix or, kept flat for depth
        logic [7:0] exact_below;
        logic [7:0] empty_below;

        for (genvar k = 0; k < 8; k++) begin : g_below
            assign exact_below[k] = (exact & ((8'd1 << k) - 8'd1)) != 8'd0;
            assign empty_below[k] = (empty & ((8'd1 << k) - 8'd1)) != 8'd0;
        end

        assign first_exact4[w] = exact & ~exact_below;
        assign any_exact4[w] = exact != 8'd0;
        assign first_empty4[w] = empty & ~empty_below;
        assign any_empty4[w] = empty != 8'd0;

        // lowest matching pointer and a second match, by a tree of pairs
        logic [3:0]       match_pair;
        logic [3:0][47:0] ptr_pair;
        logic [1:0]       match_quad;
        logic [1:0][47:0] ptr_quad;

        for (genvar j = 0; j < 4; j++) begin : g_pair
            assign match_pair[j] = match[2*j] || match[2*j+1];
            assign ptr_pair[j] = match[2*j] ? slot_ptr[2*j] : slot_ptr[2*j+1];
        end

        for (genvar j = 0; j < 2; j++) begin : g_quad
            assign match_quad[j] = match_pair[2*j] || match_pair[2*j+1];
            assign ptr_quad[j] = match_pair[2*j] ? ptr_pair[2*j] : ptr_pair[2*j+1];
        end

        assign any_match4[w] = match_quad != 2'b00;
        assign match_ptr4[w] = match_quad[0] ? ptr_quad[0] : ptr_quad[1];
        assign multi_match4[w] = (match[0] && match[1]) || (match[2] && match[3]) || (match[4] && match[5])
                               || (match[6] && match[7]) || (match_pair[0] && match_pair[1])
                               || (match_pair[2] && match_pair[3]) || (match_quad[0] && match_quad[1]);

        assign hit4[w] = c4.kind == KIND_INSTALL ? c4.way == 1'(w)
                       : tag4[w][TAG_VALID] && !tag4[w][TAG_PENDING] && tag4[w][21:0] == c4.line[29:8];
        assign pending_hit4[w] = c4.kind != KIND_INSTALL && tag4[w][TAG_VALID] && tag4[w][TAG_PENDING]
                               && tag4[w][21:0] == c4.line[29:8];
        assign s4_way_line[w] = {tag4[w][21:0], c4.line[7:0]};
    end

    assign s4_match_line = c4_match_line;

    // lru bit per set, 1 names way 1 as the next victim
    logic [255:0] lru;
    logic         lru_write;
    logic         lru_value;
    logic         lru_last_write;
    logic [7:0]   lru_last_set;
    logic         lru_last_value;

    // the bits are written one cycle after the decision, from the registers that also bypass S4 and S5
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lru <= '0;
        end else if (lru_last_write) begin
            lru[lru_last_set] <= lru_last_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lru_last_write <= 1'b0;
            lru_last_set <= '0;
            lru_last_value <= 1'b0;
        end else begin
            lru_last_write <= lru_write;
            lru_last_set <= c5.line[7:0];
            lru_last_value <= lru_value;
        end
    end

    // S5 compares against the cursor and the probe head are made at S4. The cursor can pass one bucket in
    // between. The probe head and its claim change only at the S5 of a probe, which is held, so no operation
    // is in S5 next.
    assert property (@(posedge clk) disable iff (!rst_n) probe_done |=> !c5_valid);

    // S5 registers
    logic [29:0]            c5_match_line;
    logic                   c5_stale;
    logic                   c5_routed_old;
    logic                   c5_window_bucket;
    logic                   c5_at_head;
    logic [1:0]             any_match5;
    logic [1:0]             multi_match5;
    logic [1:0][47:0]       match_ptr5;
    logic [1:0][7:0]        first_exact5;
    logic [1:0]             any_exact5;
    logic [1:0][7:0]        first_empty5;
    logic [1:0]             any_empty5;
    logic [1:0]             hit5;
    logic [1:0]             pending_hit5;
    logic [1:0][24:0]       tag5;
    logic [1:0][29:0]       way_line5;
    logic [MAX_ENTRIES-1:0] match_entries5;
    logic [1:0]             match_ways5;
    logic                   lru5_read;

    always_ff @(posedge clk) begin
        if (c4_valid) begin
            c5 <= c4;
            c5_match_line <= c4_match_line;
            c5_stale <= c4_stale || c4.bucket < cursor || (pass_now && c4.bucket == cursor);
            c5_routed_old <= c4.kind == KIND_REQUEST && c4.routed_old;
            c5_window_bucket <= c4.bucket < probe_head || (head_claimed && c4.bucket == probe_head);
            c5_at_head <= c4.bucket == probe_head;
            any_match5 <= any_match4;
            multi_match5 <= multi_match4;
            match_ptr5 <= match_ptr4;
            first_exact5 <= first_exact4;
            any_exact5 <= any_exact4;
            first_empty5 <= first_empty4;
            any_empty5 <= any_empty4;
            hit5 <= hit4;
            pending_hit5 <= pending_hit4;
            tag5 <= tag4;
            way_line5 <= s4_way_line;
            match_entries5 <= match_entries;
            match_ways5 <= match_ways;
            lru5_read <= (lru_last_write && lru_last_set == c4.line[7:0]) ? lru_last_value : lru[c4.line[7:0]];
        end
    end

    assign s5_match_line = c5_match_line;
    assign s5_way_line = way_line5;

    // S5 bucket, still in the read flops because the slot after a held operation reads nothing
    logic [1:0][511:0] bucket5;

    for (genvar w = 0; w < 2; w++) begin : g_bucket5
        assign bucket5[w] = forward5[w] ? write_data[w] : read_data[w];
    end

    // S5 common terms
    logic                   lru5;
    logic [MAX_ENTRIES-1:0] wait_mask;
    logic                   tracked;
    logic                   probe_tracked;
    logic [1:0]             way_tracked;
    logic                   hit_any;
    logic                   pending_any;
    logic                   stale;
    logic                   in_window;
    logic                   legal;
    logic                   update;
    logic [1:0]             candidate;
    logic                   victim;
    logic                   victim_found;
    logic                   victim_dirty;
    logic                   victim_ready;
    logic [29:0]            victim_line;
    logic [1:0]             xfer_idle;
    logic                   probe_expected;

    assign lru5 = (lru_last_write && lru_last_set == c5.line[7:0]) ? lru_last_value : lru5_read;
    assign wait_mask = (match_entries5 & stable_entries)
                     | (bypass_line ? MAX_ENTRIES'(1) << bypass_entry : '0);
    assign tracked = (match_entries5 & stable_entries) != '0 || bypass_line;

    // A probe waits for the entries older than its claim, and not for the requests parked in the window behind
    // it. An entry allocated in the previous cycle refuses it once more.
    assign probe_tracked = (match_entries5 & stable_entries & ~window_entries) != '0 || bypass_line;
    assign hit_any = hit5 != 2'b00;
    assign hit_way = c5.kind == KIND_INSTALL ? c5.way : !hit5[0];
    assign pending_any = pending_hit5 != 2'b00;
    assign stale = c5_routed_old && (c5_stale || c5.epoch != epoch);
    assign in_window = c5_routed_old && !stale && resize_active && c5_window_bucket;
    assign legal = c5.request.op == OP_LOOKUP
                   || ((c5.request.op == OP_INSERT || c5.request.op == OP_DELETE) && c5.request.ptr != 48'd0);
    assign update = legal && c5.request.op != OP_LOOKUP;
    assign probe_expected = c5_at_head;
    assign probe_bucket = c5.bucket;

    // The probe of a window bucket has taken its line or never cached it, so a request can hit in the window only
    // on the claimed head. With no claim during a stop, no lookup then hits on a stopped bucket.
    assert property (@(posedge clk) disable iff (!rst_n)
                     c5_valid && in_window && hit_any |-> c5_at_head && head_claimed);

    for (genvar w = 0; w < 2; w++) begin : g_victim
        assign xfer_idle[w] = xfer_state[w] == XFER_IDLE;
        assign way_tracked[w] = tag5[w][TAG_VALID] && (match_ways5[w] || bypass_ways[w]);
        assign candidate[w] = !tag5[w][TAG_PENDING] && !way_tracked[w];
    end

    always_comb begin
        if (candidate[0] && !tag5[0][TAG_VALID]) begin
            victim = 1'b0;
        end else if (candidate[1] && !tag5[1][TAG_VALID]) begin
            victim = 1'b1;
        end else if (candidate == 2'b11) begin
            victim = lru5;
        end else begin
            victim = !candidate[0];
        end
    end

    logic [24:0] victim_tag;
    logic [24:0] flush_tag;

    assign victim_tag = victim ? tag5[1] : tag5[0];
    assign flush_tag = c5.way ? tag5[1] : tag5[0];
    assign victim_found = candidate != 2'b00;
    assign victim_dirty = victim_tag[TAG_VALID] && victim_tag[TAG_DIRTY];
    assign victim_ready = !victim_dirty || xfer_idle[victim];
    assign victim_line = {victim_tag[21:0], c5.line[7:0]};

    // operation on the hit way
    logic [2:0]  perform_status;
    logic [47:0] perform_ptr;
    logic        perform_modify;

    always_comb begin
        perform_status = ST_INVALID;
        perform_ptr = c5.request.ptr;
        perform_modify = 1'b0;
        perform_slot = '0;
        if (!legal) begin
            perform_status = ST_INVALID;
        end else if (c5.request.op == OP_LOOKUP) begin
            if (!any_match5[hit_way]) begin
                perform_status = ST_NOT_FOUND;
            end else begin
                perform_status = multi_match5[hit_way] ? ST_HIT_MULTI : ST_HIT;
                perform_ptr = match_ptr5[hit_way];
            end
        end else if (c5.request.op == OP_INSERT) begin
            if (any_exact5[hit_way]) begin
                perform_status = ST_EXISTS;
            end else if (any_empty5[hit_way]) begin
                perform_status = ST_OK;
                perform_modify = 1'b1;
                perform_slot = first_empty5[hit_way];
            end else begin
                perform_status = ST_FULL;
            end
        end else begin
            if (any_exact5[hit_way]) begin
                perform_status = ST_OK;
                perform_modify = 1'b1;
                perform_slot = first_exact5[hit_way];
            end else begin
                perform_status = ST_NOT_FOUND;
            end
        end
    end

    // only requests and flush steps take a new entry, which the tracker loads ahead of the decision
    assign track_may_allocate = c5_valid && (c5.kind == KIND_REQUEST || c5.kind == KIND_FLUSH);

    // S5 decision
    logic        respond;
    logic [2:0]  respond_status;
    logic [47:0] respond_ptr;
    logic        flush_result;
    logic        flush_advance;

    always_comb begin
        respond = 1'b0;
        respond_status = ST_INVALID;
        respond_ptr = c5.request.ptr;
        track_valid = 1'b0;
        track = '0;
        track.action = TRACK_NONE;
        track.request = c5.request;
        track.hash = c5.hash;
        track.line = stale ? c5.destination : c5.line;
        track.victim_line = c5.kind == KIND_FLUSH ? way_line5[c5.way] : victim_line;
        track.entry = c5.entry;
        track.wait_mask = wait_mask;
        patch = 1'b0;
        install = 1'b0;
        tag_load = '0;
        tag_next = tag5;
        xfer_capture = '0;
        xfer_capture_mover = '0;
        xfer_capture_tag = c5.kind == KIND_REQUEST || c5.kind == KIND_FLUSH ? free_entry : c5.entry;
        xfer_capture_line = victim_line;
        lru_write = 1'b0;
        lru_value = 1'b0;
        probe_done = 1'b0;
        probe_accept = 1'b0;
        probe_hit = 1'b0;
        flush_result = 1'b0;
        flush_advance = 1'b0;
        ev_hit = 1'b0;
        ev_miss = 1'b0;
        ev_park = 1'b0;

        if (c5_valid) begin
            case (c5.kind)
                KIND_REQUEST: begin
                    ev_hit = hit_any && legal && !tracked && !pending_any && !stale;
                    if (tracked || pending_any || stale) begin
                        track_valid = 1'b1;
                        track.action = TRACK_PARK;
                        track.window_wait = in_window;
                        ev_park = 1'b1;
                    end else if (!legal) begin
                        respond = 1'b1;
                        respond_status = ST_INVALID;
                    end else if (hit_any && (c5.request.op == OP_LOOKUP || !in_window)) begin
                        respond = 1'b1;
                        respond_status = perform_status;
                        respond_ptr = perform_ptr;
                        patch = perform_modify;
                        lru_write = 1'b1;
                        lru_value = !hit_way;
                    end else if (!hit_any && !in_window && update && victim_found && victim_ready) begin
                        track_valid = 1'b1;
                        track.action = TRACK_FILL;
                        ev_miss = 1'b1;
                        ev_park = 1'b1;
                    end else begin
                        // lookups that miss park and miss again as a held replay, which can write the victim tag
                        track_valid = 1'b1;
                        track.action = TRACK_PARK;
                        track.window_wait = in_window;
                        ev_park = 1'b1;
                    end
                end

                KIND_REPLAY: begin
                    if (c5.error) begin
                        respond = 1'b1;
                        respond_status = ST_ERROR;
                        track_valid = 1'b1;
                        track.action = TRACK_DONE;
                    end else if (pending_any) begin
                        track_valid = 1'b1;
                        track.action = TRACK_REPARK;
                        track.wait_mask = '0;
                    end else if (hit_any || !legal) begin
                        respond = 1'b1;
                        respond_status = perform_status;
                        respond_ptr = perform_ptr;
                        patch = perform_modify && hit_any;
                        lru_write = hit_any;
                        lru_value = !hit_way;
                        track_valid = 1'b1;
                        track.action = TRACK_DONE;
                    end else if (victim_found && victim_ready) begin
                        track_valid = 1'b1;
                        track.action = TRACK_REFILL;
                        ev_miss = 1'b1;
                    end else begin
                        track_valid = 1'b1;
                        track.action = TRACK_REPARK;
                        track.wait_mask = '0;
                    end
                end

                KIND_INSTALL: begin
                    respond = 1'b1;
                    track_valid = 1'b1;
                    track.action = TRACK_DONE;
                    track.error = c5.error;
                    tag_load[c5.way] = 1'b1;
                    if (c5.error) begin
                        respond_status = ST_ERROR;
                        tag_next[c5.way] = '0;
                    end else begin
                        respond_status = perform_status;
                        respond_ptr = perform_ptr;
                        patch = perform_modify;
                        install = 1'b1;
                        tag_next[c5.way] = {1'b1, perform_modify, 1'b0, c5.line[29:8]};
                        lru_write = 1'b1;
                        lru_value = !c5.way;
                    end
                end

                KIND_PROBE: begin
                    probe_done = 1'b1;
                    if (probe_expected && !probe_tracked && !pending_any) begin
                        if (!hit_any) begin
                            probe_accept = 1'b1;
                        end else if (xfer_idle[hit_way]) begin
                            probe_accept = 1'b1;
                            probe_hit = 1'b1;
                            xfer_capture[hit_way] = 1'b1;
                            xfer_capture_mover[hit_way] = 1'b1;
                            xfer_capture_tag = c5.bucket[4:0];
                            tag_load[hit_way] = 1'b1;
                            tag_next[hit_way] = '0;
                        end
                    end
                end

                KIND_FLUSH: begin
                    flush_result = 1'b1;
                    if (!flush_tag[TAG_VALID] || flush_tag[TAG_PENDING]) begin
                        flush_advance = 1'b1;
                    end else if (!flush_tag[TAG_DIRTY]) begin
                        flush_advance = 1'b1;
                        tag_load[c5.way] = 1'b1;
                        tag_next[c5.way] = '0;
                    end else if (!way_tracked[c5.way] && xfer_idle[c5.way]) begin
                        flush_advance = 1'b1;
                        tag_load[c5.way] = 1'b1;
                        tag_next[c5.way] = '0;
                        xfer_capture[c5.way] = 1'b1;
                        xfer_capture_line = way_line5[c5.way];
                        track_valid = 1'b1;
                        track.action = TRACK_FLUSH;
                        track.victim_valid = 1'b1;
                    end
                end

                default: begin
                end
            endcase

            // victim of a miss
            if (track_valid && (track.action == TRACK_FILL || track.action == TRACK_REFILL)) begin
                track.way = victim;
                track.victim_valid = victim_dirty;
                tag_load[victim] = 1'b1;
                tag_next[victim] = {1'b1, 1'b0, 1'b1, c5.line[29:8]};
                xfer_capture[victim] = victim_dirty;
                lru_write = 1'b1;
                lru_value = !victim;
            end

            // updated slot makes the line dirty
            if (patch) begin
                tag_load[hit_way] = 1'b1;
                tag_next[hit_way] = {1'b1, 1'b1, 1'b0, c5.line[29:8]};
            end
        end
    end

    // patched bucket for the write-data registers
    logic [63:0] new_slot;

    assign new_slot = c5.request.op == OP_INSERT ? {c5.remainder, c5.request.ptr} : 64'd0;

    // the patched bucket does not wait for the decision, which only enables the load
    for (genvar w = 0; w < 2; w++) begin : g_patch
        always_comb begin
            data_next[w] = bucket5[w];
            for (int k = 0; k < 8; k++) begin
                if (perform_modify && hit_way == 1'(w) && perform_slot[k]) begin
                    data_next[w][64*k +: 64] = new_slot;
                end
            end
        end

        assign data_load[w] = c5_valid && ((patch && hit_way == 1'(w)) || (install && c5.way == 1'(w)));
    end

    assign load_set = c5.line[7:0];

    always_ff @(posedge clk) begin
        for (int w = 0; w < 2; w++) begin
            if (data_load[w]) begin
                write_data[w] <= data_next[w];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_tag <= '0;
            write_data_valid <= '0;
            write_data_set <= '0;
            write_tag_valid <= '0;
            write_tag_set <= '0;
        end else begin
            for (int w = 0; w < 2; w++) begin
                if (tag_load[w]) begin
                    write_tag[w] <= tag_next[w];
                    write_tag_valid[w] <= 1'b1;
                    write_tag_set[w] <= load_set;
                end
                if (data_load[w]) begin
                    write_data_valid[w] <= 1'b1;
                    write_data_set[w] <= load_set;
                end
            end
        end
    end

    // the macro input registers take the write one edge after S5, so the macros write in the reserved slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            write_slot_data <= '0;
            write_slot_tag <= '0;
            write_slot_set <= '0;
        end else begin
            write_slot <= c5_valid && c5.held;
            write_slot_data <= data_load;
            write_slot_tag <= tag_load;
            write_slot_set <= load_set;
        end
    end

    // transfer registers
    logic [1:0]      fill_take_chunk;
    logic            fill_half;
    logic [1:0][4:0] xfer_entry;
    logic [1:0][4:0] out_tag;
    logic [1:0][29:0] out_line;
    logic [1:0]      out_mover;
    logic [127:0]    fill_chunk;
    logic            held_at_s5;

    assign held_at_s5 = c5_valid && c5.held;
    assign fill_chunk = fill_half ? fill_data[255:128] : fill_data[127:0];

    for (genvar w = 0; w < 2; w++) begin : g_xfer
        assign fill_take_chunk[w] = fill_valid && fill_way == 1'(w)
                                  && ((xfer_state[w] == XFER_IN && xfer_entry[w] == fill_entry)
                                      || (xfer_state[w] == XFER_IDLE && !held_at_s5 && !fill_half));

        // an idle register takes every held bucket at S5, and the decision only sets its state
        always_ff @(posedge clk) begin
            if (xfer_state[w] == XFER_IDLE && held_at_s5) begin
                xfer[w] <= bucket5[w];
            end else if (xfer_state[w] == XFER_OUT && xfer_pop[w]) begin
                xfer[w] <= {128'd0, xfer[w][511:128]};
            end else if (fill_take_chunk[w]) begin
                xfer[w] <= {fill_chunk, xfer[w][511:128]};
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                xfer_state[w] <= XFER_IDLE;
                xfer_count[w] <= '0;
                xfer_error[w] <= 1'b0;
                xfer_entry[w] <= '0;
                out_tag[w] <= '0;
                out_line[w] <= '0;
                out_mover[w] <= 1'b0;
            end else if (xfer_capture[w]) begin
                xfer_state[w] <= XFER_OUT;
                xfer_count[w] <= '0;
                out_tag[w] <= xfer_capture_tag;
                out_line[w] <= xfer_capture_line;
                out_mover[w] <= xfer_capture_mover[w];
            end else begin
                case (xfer_state[w])
                    XFER_OUT: begin
                        if (xfer_pop[w]) begin
                            xfer_count[w] <= xfer_count[w] + 2'd1;
                            if (xfer_count[w] == 2'd3) begin
                                xfer_state[w] <= XFER_IDLE;
                            end
                        end
                    end
                    XFER_IDLE: begin
                        if (fill_take_chunk[w]) begin
                            xfer_state[w] <= XFER_IN;
                            xfer_entry[w] <= fill_entry;
                            xfer_count[w] <= 2'd1;
                            xfer_error[w] <= fill_error;
                        end
                    end
                    XFER_IN: begin
                        if (fill_take_chunk[w]) begin
                            xfer_count[w] <= xfer_count[w] + 2'd1;
                            xfer_error[w] <= xfer_error[w] || fill_error;
                            if (xfer_count[w] == 2'd3) begin
                                xfer_state[w] <= (xfer_error[w] || fill_error) ? XFER_IDLE : XFER_FULL;
                            end
                        end
                    end
                    default: begin
                        if (install && c5.way == 1'(w)) begin
                            xfer_state[w] <= XFER_IDLE;
                        end
                    end
                endcase
            end
        end

        assign xfer_valid[w] = xfer_state[w] == XFER_OUT;
        assign xfer_mover[w] = out_mover[w];
        assign xfer_tag[w] = out_tag[w];
        assign xfer_line[w] = out_line[w];
        assign xfer_index[w] = xfer_count[w];
        assign xfer_data[w] = xfer[w][127:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
        end else if (fill_take_chunk != 2'b00) begin
            fill_half <= !fill_half;
        end
    end

    assign fill_ready = fill_take_chunk != 2'b00 && fill_half;
    assign fill_done = fill_take_chunk != 2'b00 && xfer_count[fill_way] == 2'd3;
    assign fill_done_entry = fill_entry;
    assign fill_done_error = xfer_error[fill_way] || fill_error;

    // flush walk over every set and way, one operation at a time; a new command starts it again
    logic       flush_active;
    logic       flush_wait;
    logic       flush_restart;
    logic [8:0] flush_position;
    logic       installed_during_flush;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_active <= 1'b0;
            flush_wait <= 1'b0;
            flush_restart <= 1'b0;
            flush_position <= '0;
        end else begin
            if (cmd_flush) begin
                flush_active <= 1'b1;
            end
            if (flush_take) begin
                flush_wait <= 1'b1;
            end else if (flush_result) begin
                flush_wait <= 1'b0;
            end
            if (cmd_flush && (flush_wait || flush_take)) begin
                flush_restart <= 1'b1;
            end else if (flush_result) begin
                flush_restart <= 1'b0;
            end
            if (cmd_flush && !flush_wait && !flush_take) begin
                flush_position <= '0;
            end else if (flush_result && flush_restart) begin
                flush_position <= '0;
            end else if (flush_result && flush_advance) begin
                flush_position <= flush_position + 9'd1;
                if (flush_position == 9'd511 && !cmd_flush) begin
                    flush_active <= 1'b0;
                end
            end
        end
    end

    assign flush_valid = flush_active && !flush_wait;
    assign flush_set = flush_position[8:1];
    assign flush_way = flush_position[0];
    assign flush_walking = flush_active;

    // cache empty after the walk or a flush that saw no install
    logic flush_ending;

    assign flush_ending = flush_result && flush_advance && !flush_restart && flush_position == 9'd511;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cache_empty <= 1'b0;
            installed_during_flush <= 1'b0;
        end else begin
            if (install) begin
                cache_empty <= 1'b0;
            end else if (walk_active && walk_set == 8'd255) begin
                cache_empty <= 1'b1;
            end else if (flush_ending && !installed_during_flush) begin
                cache_empty <= 1'b1;
            end
            if (cmd_flush) begin
                installed_during_flush <= 1'b0;
            end else if (install) begin
                installed_during_flush <= 1'b1;
            end
        end
    end

    // response register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= respond;
        end
    end

    always_ff @(posedge clk) begin
        if (respond) begin
            s6_data <= {respond_status, c5.request.id, respond_ptr};
        end
    end

    // admission counts of S3 to S6
    assign late_entry_ops = 3'(c3_valid && c3.takes_entry) + 3'(c4_valid && c4.takes_entry)
                          + 3'(c5_valid && c5.takes_entry);
    assign late_answer_ops = 3'(c3_valid && c3.answers) + 3'(c4_valid && c4.answers)
                           + 3'(c5_valid && c5.answers) + 3'(s6_valid);

    assign busy = c3_valid || c4_valid || c5_valid || s6_valid || write_slot || walk_active
                  || flush_active || xfer_state != '0 || fill_valid;

endmodule
