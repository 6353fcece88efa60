module hix_req
    import hix_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // west request pins
    input  logic         req_valid,
    input  logic [127:0] req_data,
    output logic         req_ready_q,

    // configuration
    input  logic         cfg_enable,
    input  logic [4:0]   cfg_n,
    input  logic [4:0]   cfg_b,
    input  logic [29:0]  cfg_old_base,
    input  logic [29:0]  cfg_new_base,
    input  logic [7:0]   cfg_slot_gap,
    input  logic         walk_busy,

    // resize state
    input  logic         resize_active,
    input  logic [28:0]  cursor,
    input  logic         epoch,

    // operation sources
    input  logic         replay_valid,
    input  replay_t      replay,
    output logic         replay_take,
    input  logic         probe_valid,
    input  logic [28:0]  probe_bucket,
    output logic         probe_take,
    input  logic         flush_valid,
    input  logic [7:0]   flush_set,
    input  logic         flush_way,
    output logic         flush_take,

    // admission
    input  logic [5:0]   free_entries,
    input  logic [3:0]   response_free,
    input  logic [2:0]   late_entry_ops,
    input  logic [2:0]   late_answer_ops,

    // to the cache
    output logic         s1_read,
    output logic [7:0]   s1_set,
    output logic         s2_valid,
    output op_t          s2_route,

    // events
    output logic         ev_lookup,
    output logic         ev_insert,
    output logic         ev_delete,
    output logic         busy
);

    // pin register and skid entry
    logic         pin_valid;
    logic [127:0] pin_data;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         head_valid;
    logic [127:0] head_data;
    logic         accept;
    logic         head_take;

    assign accept = req_valid && req_ready_q;
    assign head_valid = skid_valid || pin_valid;
    assign head_data = skid_valid ? skid_data : pin_data;

    always_ff @(posedge clk) begin
        if (accept) begin
            pin_data <= req_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= accept || (pin_valid && skid_valid && !head_take);
        end
    end

    // the pin entry moves to the skid entry when it is not taken from the head
    logic skid_load;

    assign skid_load = pin_valid && (skid_valid ? head_take : !head_take);

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_data <= pin_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (skid_load) begin
            skid_valid <= 1'b1;
        end else if (head_take) begin
            skid_valid <= 1'b0;
        end
    end

    // ready assumes an acceptance at every edge it allows, so it needs no input from req_valid
    logic [1:0] held_after;

    assign held_after = 2'(pin_valid) + 2'(skid_valid) - 2'(head_take) + 2'(req_ready_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_ready_q <= 1'b0;
        end else begin
            req_ready_q <= cfg_enable && !walk_busy && held_after <= 2'd1;
        end
    end

    // head request
    request_t    head_request;
    logic [63:0] head_digest;
    logic        head_update;
    logic        head_legal;

    assign head_request = head_data[127:64];
    assign head_digest = head_data[63:0];
    assign head_update = head_request.op == OP_INSERT || head_request.op == OP_DELETE;
    assign head_legal = head_update && head_request.ptr != 48'd0;

    // pipeline registers
    logic s1_valid;
    op_t  s1;
    logic s2_valid_q;
    op_t  s2;

    // array slot reservations, index 0 is the slot of the operation chosen now
    logic [5:0] reserved;

    // admission counts
    logic [2:0] entry_ops;
    logic [3:0] answer_ops;
    logic       entry_room;
    logic       answer_room;
    logic       slot_free;

    assign entry_ops = late_entry_ops + 3'(s1_valid && s1.takes_entry) + 3'(s2_valid_q && s2.takes_entry);
    assign answer_ops = 4'(late_answer_ops) + 4'(s1_valid && s1.answers) + 4'(s2_valid_q && s2.answers);
    assign entry_room = free_entries > 6'(entry_ops);
    assign answer_room = response_free > answer_ops;
    assign slot_free = !reserved[0];

    // background operations take a slot when no request can go, or after waiting cfg_slot_gap cycles
    logic [7:0] background_wait;
    logic       background_first;
    logic       request_ok;
    logic       probe_ok;
    logic       flush_ok;
    logic       replay_ok;

    assign background_first = background_wait >= cfg_slot_gap;
    assign replay_ok = replay_valid && slot_free && answer_room;
    assign request_ok = head_valid && slot_free && answer_room && entry_room;
    assign probe_ok = probe_valid && slot_free;
    assign flush_ok = flush_valid && slot_free && entry_room;

    always_comb begin
        replay_take = 1'b0;
        probe_take = 1'b0;
        head_take = 1'b0;
        flush_take = 1'b0;
        if (replay_ok) begin
            replay_take = 1'b1;
        end else if (probe_ok && (background_first || !request_ok)) begin
            probe_take = 1'b1;
        end else if (flush_ok && (background_first || !request_ok)) begin
            flush_take = 1'b1;
        end else if (request_ok) begin
            head_take = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            background_wait <= '0;
        end else if (probe_take || flush_take || !(probe_valid || flush_valid)) begin
            background_wait <= '0;
        end else if (background_wait != 8'hFF) begin
            background_wait <= background_wait + 8'd1;
        end
    end

    // chosen operation
    op_t chosen;
    logic chosen_valid;

    assign chosen_valid = replay_take || probe_take || flush_take || head_take;

    always_comb begin
        chosen = '0;
        chosen.epoch = epoch;
        if (replay_take) begin
            chosen.kind = replay.install ? KIND_INSTALL : KIND_REPLAY;
            chosen.held = 1'b1;
            chosen.answers = 1'b1;
            chosen.entry = replay.entry;
            chosen.way = replay.way;
            chosen.error = replay.error;
            chosen.request = replay.request;
            chosen.hash = replay.hash;
            chosen.line = replay.line;
        end else if (probe_take) begin
            chosen.kind = KIND_PROBE;
            chosen.held = 1'b1;
            chosen.bucket = probe_bucket;
            chosen.line = cfg_old_base | {1'b0, probe_bucket};
        end else if (flush_take) begin
            chosen.kind = KIND_FLUSH;
            chosen.held = 1'b1;
            chosen.takes_entry = 1'b1;
            chosen.way = flush_way;
            chosen.line = {22'd0, flush_set};
        end else begin
            chosen.kind = KIND_REQUEST;
            chosen.held = head_legal;
            chosen.answers = 1'b1;
            chosen.takes_entry = 1'b1;
            chosen.request = head_request;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= '0;
        end else begin
            reserved <= {1'b0, reserved[5:1]} | ((chosen_valid && chosen.held) ? 6'b010001 : 6'b000000);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= chosen_valid;
        end
    end

    logic [63:0] s1_digest;

    always_ff @(posedge clk) begin
        if (chosen_valid) begin
            s1 <= chosen;
            s1_digest <= head_digest;
        end
    end

    assign ev_lookup = head_take && head_request.op == OP_LOOKUP;
    assign ev_insert = head_take && head_request.op == OP_INSERT;
    assign ev_delete = head_take && head_request.op == OP_DELETE;

    // S1 hash
    logic [31:0] s1_hash;

    assign s1_hash = s1.kind == KIND_REQUEST ? crc32c(s1_digest) : s1.hash;
    assign s1_read = s1_valid;
    assign s1_set = s1.kind == KIND_REQUEST ? s1_hash[7:0] : s1.line[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid_q <= 1'b0;
        end else begin
            s2_valid_q <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2 <= s1;
            s2.hash <= s1_hash;
        end
    end

    // S2 route
    // A request takes the epoch in the cycle of its route, so that a commit between S0 and S2 cannot pair the
    // committed geometry with the old epoch.
    logic [28:0] old_index;
    logic [28:0] new_index;
    logic        route_new;

    assign old_index = s2.hash[28:0] & index_mask(cfg_n);
    assign new_index = s2.hash[28:0] & index_mask(cfg_n + 5'd1);
    assign route_new = resize_active && old_index < cursor;

    always_comb begin
        s2_route = s2;
        s2_route.remainder = 16'(s2.hash >> cfg_b);
        if (s2.kind == KIND_REQUEST) begin
            s2_route.epoch = epoch;
            s2_route.bucket = old_index;
            s2_route.routed_old = !route_new;
            s2_route.destination = cfg_new_base | {1'b0, new_index};
            s2_route.line = route_new ? cfg_new_base | {1'b0, new_index} : cfg_old_base | {1'b0, old_index};
        end
    end

    assign s2_valid = s2_valid_q;
    assign busy = pin_valid || skid_valid || s1_valid || s2_valid_q || reserved != 6'd0;

endmodule
