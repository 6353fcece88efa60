module hix_tracker
    import hix_pkg::*;
#(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // geometry for the destination lines
    input  logic [4:0]             cfg_n,
    input  logic [29:0]            cfg_new_base,

    // S4 match against the registered entries
    input  logic [29:0]            s4_match_line,
    input  logic [1:0][29:0]       s4_way_line,
    output logic [MAX_ENTRIES-1:0] match_entries,
    output logic [1:0]             match_ways,

    // S5 bypass and decision
    input  logic [29:0]            s5_match_line,
    input  logic [1:0][29:0]       s5_way_line,
    output logic                   bypass_line,
    output logic [1:0]             bypass_ways,
    output logic [4:0]             bypass_entry,
    output logic [MAX_ENTRIES-1:0] stable_entries,
    output logic [MAX_ENTRIES-1:0] window_entries,
    output logic [4:0]             free_entry,
    output logic [5:0]             free_entries,
    input  logic                   track_valid,
    input  logic                   track_may_allocate,
    input  track_t                 track,

    // replay offer
    output logic                   replay_valid,
    output replay_t                replay,
    input  logic                   replay_take,

    // cursor step and mover stop
    input  logic                   pass_now,
    input  logic [29:0]            pass_line,
    output logic [4:0]             scan_slot,
    input  logic                   scan_slot_failed,
    input  logic                   stop_settled,

    // fill reads
    output logic                   fill_rd_valid,
    input  logic                   fill_rd_ready,
    output logic [4:0]             fill_rd_entry,
    output logic [29:0]            fill_rd_line,

    // fill data
    input  logic                   rd_valid,
    input  logic                   rd_mover,
    input  logic [4:0]             rd_tag,
    input  logic [255:0]           rd_data,
    input  logic                   rd_error,
    output logic                   fill_valid,
    output logic                   fill_way,
    output logic [4:0]             fill_entry,
    output logic [255:0]           fill_data,
    output logic                   fill_error,
    input  logic                   fill_done,
    input  logic [4:0]             fill_done_entry,
    input  logic                   fill_done_error,

    // write-backs from the transfer registers
    input  logic [1:0]             xfer_valid,
    input  logic [1:0]             xfer_mover,
    input  logic [1:0][4:0]        xfer_tag,
    input  logic [1:0][29:0]       xfer_line,
    input  logic [1:0][1:0]        xfer_index,
    input  logic [1:0][127:0]      xfer_data,
    output logic [1:0]             xfer_pop,
    output logic                   wb_valid,
    input  logic                   wb_ready,
    output logic [4:0]             wb_entry,
    output logic [29:0]            wb_line,
    output logic [255:0]           wb_data,
    output logic                   wb_last,

    // write responses
    input  logic                   wr_done_valid,
    input  logic                   wr_done_mover,
    input  logic [4:0]             wr_done_tag,
    input  logic                   wr_done_error,

    // status and events
    output logic                   empty,
    output logic                   flush_pending,
    output logic                   busy,
    output logic                   ev_fill_error,
    output logic                   ev_writeback_error,
    output logic                   ev_writeback
);

    localparam int E = TRACKER_ENTRIES;
    localparam int IW = $clog2(TRACKER_ENTRIES);

    localparam logic [1:0] ENTRY_WAIT = 2'd0;
    localparam logic [1:0] ENTRY_FLIGHT = 2'd1;
    localparam logic [1:0] ENTRY_FILL = 2'd2;
    localparam logic [1:0] ENTRY_READY = 2'd3;

    // entries
    logic [E-1:0]        valid;
    logic [E-1:0]        has_request;
    logic [E-1:0][1:0]   state;
    logic [E-1:0]        window_wait;
    logic [E-1:0]        error;
    logic [E-1:0]        flush;
    logic [E-1:0]        read_issued;
    logic [E-1:0]        way;
    logic [E-1:0][E-1:0] wait_mask;
    logic [E-1:0]        victim_busy;
    logic [E-1:0][29:0]  victim_line;
    logic [E-1:0][29:0]  line;
    logic [E-1:0][31:0]  hash;
    request_t [E-1:0]    request;

    // entries in the replay offer register
    logic [E-1:0]        offered;

    // S4 match
    logic [E-1:0] line_hit;
    logic [E-1:0] victim_hit;
    logic [1:0][E-1:0] way_hit;

    for (genvar e = 0; e < E; e++) begin : g_match
        assign line_hit[e] = valid[e] && has_request[e] && line[e] == s4_match_line;
        assign victim_hit[e] = valid[e] && victim_busy[e] && victim_line[e] == s4_match_line;
        assign way_hit[0][e] = valid[e] && has_request[e] && line[e] == s4_way_line[0];
        assign way_hit[1][e] = valid[e] && has_request[e] && line[e] == s4_way_line[1];
    end

    assign match_entries = MAX_ENTRIES'(line_hit | victim_hit);
    assign match_ways = {way_hit[1] != '0, way_hit[0] != '0};

    // entry changed in the previous cycle, which the S4 match did not see
    logic        changed_valid;
    logic        changed_new;
    logic [4:0]  changed_entry;
    logic        changed_active;
    logic [29:0] changed_line;
    logic        changed_victim;
    logic [29:0] changed_victim_line;

    assign bypass_line = changed_valid && ((changed_active && changed_line == s5_match_line)
                                           || (changed_victim && changed_victim_line == s5_match_line));
    assign bypass_ways[0] = changed_valid && changed_active && changed_line == s5_way_line[0];
    assign bypass_ways[1] = changed_valid && changed_active && changed_line == s5_way_line[1];
    assign bypass_entry = changed_entry;
    assign stable_entries = MAX_ENTRIES'(valid) & ~((changed_valid && changed_new) ? MAX_ENTRIES'(1) << changed_entry : '0);

    // requests parked in the mover window, which a probe of their bucket does not wait for
    logic [E-1:0] window_parked;

    for (genvar e = 0; e < E; e++) begin : g_window
        assign window_parked[e] = has_request[e] && state[e] == ENTRY_WAIT && window_wait[e];
    end

    assign window_entries = MAX_ENTRIES'(window_parked);

    // Requests parked in the window on a bucket that a mover error stopped are released with their error bit
    // set and replay as ERROR behind their wait masks. One entry is examined a cycle, and the release joins
    // the held value of the entry's flops ahead of every S5 term, which keeps it off the S5 paths. The
    // bucket's move-queue slot is the low five line bits, because the old base is aligned, and the mover
    // answers for that slot.
    logic [IW-1:0] scan_entry;
    logic          scan_parked;
    logic          answer_parked;
    logic          scan_stopped;
    logic [E-1:0]  scan_release;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_entry <= '0;
        end else begin
            scan_entry <= scan_entry == IW'(E - 1) ? '0 : scan_entry + 1'b1;
        end
    end

    // sample the entry
    always_ff @(posedge clk) begin
        scan_slot <= line[scan_entry][4:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_parked <= 1'b0;
            answer_parked <= 1'b0;
        end else begin
            scan_parked <= window_parked[scan_entry];
            answer_parked <= scan_parked;
        end
    end

    // The mover registers its answer for scan_slot, so the release comes two cycles after the sample, when the
    // counter is two further on, and only if the entry is still parked. An entry leaves the window only by a
    // cursor step or a release, and it parks again only when it is allocated or reparked after a replay, which
    // takes longer. Its line changes only as it leaves, so an entry still parked is on the sampled bucket.
    assign scan_stopped = answer_parked && (stop_settled || scan_slot_failed);

    for (genvar e = 0; e < E; e++) begin : g_scan
        assign scan_release[e] = scan_stopped && window_parked[e] && scan_entry == IW'((e + 2) % E);

        assert property (@(posedge clk) disable iff (!rst_n)
                         $past(window_parked[e], 2) && window_parked[e]
                         |-> $past(window_parked[e]) && line[e] == $past(line[e], 2));
    end

    // lowest free entry
    always_comb begin
        free_entry = '0;
        for (int e = E - 1; e >= 0; e--) begin
            if (!valid[e]) begin
                free_entry = 5'(e);
            end
        end
    end

    // commands of this cycle, with the target entry also one-hot so that the late command only selects
    logic         allocate;
    logic [4:0]   target;
    logic [E-1:0] free_first;
    logic [E-1:0] target_hit;

    assign allocate = track_valid
                      && (track.action == TRACK_PARK || track.action == TRACK_FILL || track.action == TRACK_FLUSH);
    assign target = allocate ? free_entry : track.entry;

    for (genvar e = 0; e < E; e++) begin : g_target
        if (e == 0) begin : g_first
            assign free_first[e] = !valid[e];
        end else begin : g_rest
            assign free_first[e] = !valid[e] && valid[e-1:0] == '1;
        end
        assign target_hit[e] = track_valid && (allocate ? free_first[e] : track.entry == 5'(e));
    end

    // free entries for admission, registered so that the count is off the arbitration path; an entry freed
    // now is counted one cycle late, which only delays an admission, and the entry allocated now is counted at once
    logic [5:0] free_count;

    always_comb begin
        free_count = 6'(E);
        for (int e = 0; e < E; e++) begin
            free_count = free_count - 6'(valid[e]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_entries <= 6'(E);
        end else begin
            free_entries <= allocate ? free_count - 6'd1 : free_count;
        end
    end

    // admission leaves a free entry for every allocation, and the cache names every operation that may allocate
    assert property (@(posedge clk) disable iff (!rst_n) !(allocate && valid == '1));
    assert property (@(posedge clk) disable iff (!rst_n) allocate |-> track_may_allocate);

    // destination of an entry parked on the bucket that the cursor passes
    logic [28:0] new_mask;

    assign new_mask = index_mask(cfg_n + 5'd1);

    // fill read issue, lowest entry first
    logic [E-1:0] read_wanted;
    logic [E-1:0] read_first;
    logic [4:0]   read_entry;
    logic [29:0]  read_line;

    for (genvar e = 0; e < E; e++) begin : g_read
        assign read_wanted[e] = valid[e] && state[e] == ENTRY_FILL && !read_issued[e];
        if (e == 0) begin : g_first
            assign read_first[e] = read_wanted[e];
        end else begin : g_rest
            assign read_first[e] = read_wanted[e] && read_wanted[e-1:0] == '0;
        end
    end

    always_comb begin
        read_entry = '0;
        read_line = '0;
        for (int e = 0; e < E; e++) begin
            read_entry = read_entry | (read_first[e] ? 5'(e) : 5'd0);
            read_line = read_line | (read_first[e] ? line[e] : 30'd0);
        end
    end

    assign fill_rd_valid = read_wanted != '0;
    assign fill_rd_entry = read_entry;
    assign fill_rd_line = read_line;

    // fill data goes to the transfer register of the entry's way
    assign fill_valid = rd_valid && !rd_mover;
    assign fill_way = way[rd_tag[IW-1:0]];
    assign fill_entry = rd_tag;
    assign fill_data = rd_data;
    assign fill_error = rd_error;
    assign ev_fill_error = fill_done && fill_done_error;

    logic wb_response;

    assign wb_response = wr_done_valid && !wr_done_mover;
    assign ev_writeback_error = wb_response && wr_done_error;

    // lines that the cursor passes, compared apart from the decision for depth
    logic [E-1:0]       entry_passing;
    logic [E-1:0][29:0] entry_destination;
    logic               track_passing;
    logic [29:0]  track_destination;

    for (genvar e = 0; e < E; e++) begin : g_passing
        assign entry_passing[e] = pass_now && valid[e] && has_request[e] && line[e] == pass_line;
        assign entry_destination[e] = cfg_new_base | {1'b0, hash[e][28:0] & new_mask};
    end

    assign track_passing = pass_now && track.line == pass_line;
    assign track_destination = cfg_new_base | {1'b0, track.hash[28:0] & new_mask};

    // next state of every entry
    logic [E-1:0]        valid_next;
    logic [E-1:0]        has_request_next;
    logic [E-1:0][1:0]   state_next;
    logic [E-1:0]        window_wait_next;
    logic [E-1:0]        error_next;
    logic [E-1:0]        flush_next;
    logic [E-1:0]        read_issued_next;
    logic [E-1:0]        way_next;
    logic [E-1:0][E-1:0] wait_mask_next;
    logic [E-1:0]        victim_busy_next;
    logic [E-1:0]        freed;
    logic [E-1:0]        freed_last;
    logic [E-1:0]        load_payload;
    logic [E-1:0]        victim_load;
    logic [E-1:0]        payload_load;

    always_comb begin
        valid_next = valid;
        has_request_next = has_request;
        state_next = state;
        window_wait_next = window_wait & ~scan_release;
        error_next = error | scan_release;
        flush_next = flush;
        read_issued_next = read_issued;
        way_next = way;
        wait_mask_next = wait_mask;
        victim_busy_next = victim_busy;
        load_payload = '0;
        victim_load = '0;

        for (int e = 0; e < E; e++) begin
            if (replay_take && offered[e]) begin
                state_next[e] = ENTRY_FLIGHT;
            end
            if (fill_rd_ready && read_first[e]) begin
                read_issued_next[e] = 1'b1;
            end
            if (fill_done && fill_done_entry == 5'(e)) begin
                state_next[e] = ENTRY_READY;
                error_next[e] = fill_done_error;
            end
            if (wb_response && wr_done_tag == 5'(e)) begin
                victim_busy_next[e] = 1'b0;
            end

            if (target_hit[e]) begin
                case (track.action)
                    TRACK_PARK, TRACK_FILL, TRACK_FLUSH: begin
                        valid_next[e] = 1'b1;
                        has_request_next[e] = track.action != TRACK_FLUSH;
                        state_next[e] = track.action == TRACK_FILL ? ENTRY_FILL : ENTRY_WAIT;
                        window_wait_next[e] = track.action == TRACK_PARK && track.window_wait;
                        error_next[e] = 1'b0;
                        flush_next[e] = track.action == TRACK_FLUSH;
                        read_issued_next[e] = 1'b0;
                        way_next[e] = track.way;
                        wait_mask_next[e] = track.action == TRACK_PARK ? E'(track.wait_mask) : '0;
                        victim_busy_next[e] = track.victim_valid;
                        load_payload[e] = 1'b1;
                    end
                    TRACK_DONE: begin
                        has_request_next[e] = 1'b0;
                        state_next[e] = ENTRY_WAIT;
                    end
                    TRACK_REPARK: begin
                        state_next[e] = ENTRY_WAIT;
                        window_wait_next[e] = track.window_wait;
                        wait_mask_next[e] = E'(track.wait_mask);
                    end
                    TRACK_REFILL: begin
                        state_next[e] = ENTRY_FILL;
                        read_issued_next[e] = 1'b0;
                        way_next[e] = track.way;
                        victim_busy_next[e] = track.victim_valid;
                        victim_load[e] = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end

            // requests on a failed fill's line answer ERROR
            if (track_valid && track.action == TRACK_DONE && track.error && !target_hit[e]
                && valid[e] && has_request[e] && line[e] == track.line) begin
                error_next[e] = 1'b1;
            end

            // requests parked on the bucket that the cursor passes move to their destination line
            if (load_payload[e] ? track_passing : entry_passing[e]) begin
                window_wait_next[e] = 1'b0;
            end

            if (valid_next[e] && !has_request_next[e] && !victim_busy_next[e]) begin
                valid_next[e] = 1'b0;
            end
        end

        freed = valid & ~valid_next;
        for (int e = 0; e < E; e++) begin
            wait_mask_next[e] = wait_mask_next[e] & ~freed_last;
        end
    end

    // a freed entry leaves the wait masks one cycle later, which only delays an eligible replay
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freed_last <= '0;
        end else begin
            freed_last <= freed;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            has_request <= '0;
            state <= '0;
            window_wait <= '0;
            error <= '0;
            flush <= '0;
            read_issued <= '0;
            way <= '0;
            wait_mask <= '0;
            victim_busy <= '0;
        end else begin
            valid <= valid_next;
            has_request <= has_request_next;
            state <= state_next;
            window_wait <= window_wait_next;
            error <= error_next;
            flush <= flush_next;
            read_issued <= read_issued_next;
            way <= way_next;
            wait_mask <= wait_mask_next;
            victim_busy <= victim_busy_next;
        end
    end

    // The lowest free entry takes the payload of every S5 operation that may allocate, so that the decision only
    // sets the entry valid. A line, hash, request or victim line of an entry that is not valid is never read.
    for (genvar e = 0; e < E; e++) begin : g_payload
        assign payload_load[e] = track_may_allocate && free_first[e];
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < E; e++) begin
            if (payload_load[e] || victim_load[e]) begin
                victim_line[e] <= track.victim_line;
            end
            if (payload_load[e]) begin
                line[e] <= track_passing ? track_destination : track.line;
                hash[e] <= track.hash;
                request[e] <= track.request;
            end else if (entry_passing[e]) begin
                line[e] <= entry_destination[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            changed_valid <= 1'b0;
            changed_new <= 1'b0;
            changed_entry <= '0;
            changed_active <= 1'b0;
            changed_line <= '0;
            changed_victim <= 1'b0;
            changed_victim_line <= '0;
        end else begin
            changed_valid <= track_valid && (allocate || track.action == TRACK_REFILL);
            changed_new <= allocate;
            changed_entry <= target;
            changed_active <= allocate && track.action != TRACK_FLUSH;
            changed_line <= track_passing ? track_destination : track.line;
            changed_victim <= track.victim_valid;
            changed_victim_line <= track.victim_line;
        end
    end

    // replay offer, selected one-hot to keep the payload mux flat
    logic [E-1:0] eligible;
    logic [E-1:0] error_eligible;
    logic [E-1:0] error_soon;
    logic [E-1:0] error_pending;
    logic [E-1:0] ready;
    logic [E-1:0] ready_below;
    logic [E-1:0] eligible_below;
    logic [E-1:0] rotated;
    logic [E-1:0] rotated_below;
    logic [E-1:0] last_replay;
    logic [E-1:0] after_last;
    logic [E-1:0] error_below;
    logic [E-1:0] error_first;
    logic         error_found;
    logic [E-1:0] normal_offer;
    logic [E-1:0] offer;
    logic         offer_found;
    logic [4:0]   offer_entry;

    for (genvar e = 0; e < E; e++) begin : g_eligible
        assign ready[e] = valid[e] && has_request[e] && state[e] == ENTRY_READY;
        assign eligible[e] = valid[e] && has_request[e] && state[e] == ENTRY_WAIT && !window_wait[e]
                             && wait_mask[e] == '0;
        assign error_eligible[e] = eligible[e] && error[e];
        assign error_soon[e] = valid[e] && has_request[e] && state[e] == ENTRY_WAIT
                               && (error[e] || scan_release[e]) && (!window_wait[e] || scan_release[e])
                               && (wait_mask[e] & ~freed_last) == '0;
        assign error_pending[e] = error_soon[e] && !offered[e];
        assign rotated[e] = eligible[e] && after_last[e];
        if (e == 0) begin : g_first
            assign ready_below[e] = 1'b0;
            assign eligible_below[e] = 1'b0;
            assign rotated_below[e] = 1'b0;
            assign after_last[e] = 1'b0;
            assign error_below[e] = 1'b0;
        end else begin : g_rest
            assign ready_below[e] = ready[e-1:0] != '0;
            assign eligible_below[e] = eligible[e-1:0] != '0;
            assign rotated_below[e] = rotated[e-1:0] != '0;
            assign after_last[e] = last_replay[e-1:0] != '0;
            assign error_below[e] = error_pending[e-1:0] != '0;
        end
    end

    // An eligible entry with its error bit set goes ahead of installs and of other replays, so that only the
    // offer already registered can come between the ERROR answers on a bucket. The choice is registered a cycle
    // ahead to keep it off the offer path, from the terms that make an entry error-eligible in the next cycle
    // and are already registered: a release by the scan and the wait mask less the entries freed last cycle.
    // An entry that becomes error-eligible by a decision of S5 goes first one cycle later. The entry in the
    // offer register is left out, because a take moves it out of the wait state only in the next cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_first <= '0;
            error_found <= 1'b0;
        end else begin
            error_first <= error_pending & ~error_below;
            error_found <= error_pending != '0;
        end
    end

    // Replays take turns from the entry after the last one offered. A replay that finds no free way or a pending
    // line is eligible again at once, and at a fixed priority it could shut out the entries that would free the
    // set. Installs and ERROR answers always retire their entry, so they keep the fixed order.
    assign normal_offer = ready != '0 ? ready & ~ready_below
                        : rotated != '0 ? rotated & ~rotated_below
                        : eligible & ~eligible_below;
    assign offer = error_found ? error_first : normal_offer;
    assign offer_found = offer != '0;

    always_comb begin
        offer_entry = '0;
        for (int e = 0; e < E; e++) begin
            offer_entry = offer_entry | (offer[e] ? 5'(e) : 5'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
        end else if (!replay_valid || replay_take) begin
            replay_valid <= offer_found && !(replay_take && (offer & offered) != '0);
        end
    end

    replay_t offer_payload;

    always_comb begin
        offer_payload = '0;
        offer_payload.install = !error_found && ready != '0;
        offer_payload.entry = offer_entry;
        for (int e = 0; e < E; e++) begin
            if (offer[e]) begin
                offer_payload.way = offer_payload.way | way[e];
                offer_payload.error = offer_payload.error | error[e];
                offer_payload.request = offer_payload.request | request[e];
                offer_payload.hash = offer_payload.hash | hash[e];
                offer_payload.line = offer_payload.line | line[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!replay_valid || replay_take) begin
            replay <= offer_payload;
            offered <= offer;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_replay <= '0;
        end else if ((!replay_valid || replay_take) && !error_found && ready == '0 && eligible != '0) begin
            last_replay <= normal_offer;
        end
    end

    // A registered choice is still error-eligible, because such an entry leaves that state only when it is
    // taken, and a valid offer names one entry that is still waiting, so no entry is offered after its take.
    assert property (@(posedge clk) disable iff (!rst_n) (error_first & ~error_eligible) == '0);
    assert property (@(posedge clk) disable iff (!rst_n)
                     replay_valid |-> $onehot(offered) && (offered & ~(eligible | ready)) == '0);

    // write-back buffer, filled from a transfer register and sent as two beats
    localparam logic [1:0] WB_EMPTY = 2'd0;
    localparam logic [1:0] WB_LOAD = 2'd1;
    localparam logic [1:0] WB_FIRST = 2'd2;
    localparam logic [1:0] WB_SECOND = 2'd3;

    logic [1:0]   wb_state;
    logic         wb_way;
    logic [511:0] wb_buffer;
    logic [1:0]   wb_offered;
    logic         wb_source;
    logic         wb_chunk;

    assign wb_offered[0] = xfer_valid[0] && !xfer_mover[0];
    assign wb_offered[1] = xfer_valid[1] && !xfer_mover[1];
    assign wb_source = wb_state == WB_LOAD ? wb_way : !wb_offered[0];
    assign wb_chunk = (wb_state == WB_EMPTY || wb_state == WB_LOAD) && wb_offered[wb_source];
    assign xfer_pop[0] = wb_chunk && !wb_source;
    assign xfer_pop[1] = wb_chunk && wb_source;

    // each quarter has its own enable, because Verilator misreads the Yosys netlist of a variable part-select write
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (wb_chunk && xfer_index[wb_source] == 2'(k)) begin
                wb_buffer[128*k +: 128] <= xfer_data[wb_source];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_state <= WB_EMPTY;
            wb_way <= 1'b0;
            wb_entry <= '0;
            wb_line <= '0;
        end else begin
            case (wb_state)
                WB_EMPTY, WB_LOAD: begin
                    if (wb_chunk) begin
                        wb_way <= wb_source;
                        wb_entry <= xfer_tag[wb_source];
                        wb_line <= xfer_line[wb_source];
                        wb_state <= xfer_index[wb_source] == 2'd3 ? WB_FIRST : WB_LOAD;
                    end
                end
                WB_FIRST: begin
                    if (wb_ready) begin
                        wb_state <= WB_SECOND;
                    end
                end
                default: begin
                    if (wb_ready) begin
                        wb_state <= WB_EMPTY;
                    end
                end
            endcase
        end
    end

    assign wb_valid = wb_state == WB_FIRST || wb_state == WB_SECOND;
    assign wb_last = wb_state == WB_SECOND;
    assign wb_data = wb_state == WB_SECOND ? wb_buffer[511:256] : wb_buffer[255:0];
    assign ev_writeback = wb_state == WB_SECOND && wb_ready;

    // status
    assign empty = valid == '0 && wb_state == WB_EMPTY;
    assign flush_pending = (valid & flush) != '0;
    assign busy = valid != '0 || wb_state != WB_EMPTY || changed_valid || replay_valid || free_entries != free_count;

endmodule
