module hix_mover
    import hix_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // configuration and commands
    input  logic              cfg_mover_run,
    input  logic [4:0]        cfg_n,
    input  logic [4:0]        cfg_b,
    input  logic [29:0]       cfg_old_base,
    input  logic [29:0]       cfg_new_base,
    input  logic              cmd_resize_start,
    input  logic              cmd_commit,
    input  logic              cursor_write,
    input  logic [28:0]       cursor_write_data,

    // resize state
    output logic              resize_active,
    output logic [28:0]       cursor,
    output logic              epoch,
    output logic [28:0]       probe_head,
    output logic              head_claimed,
    output logic              pass_now,
    output logic [29:0]       pass_line,
    output logic              mover_busy,
    output logic              stopped,
    output logic              busy,
    input  logic [4:0]        scan_slot,
    output logic              scan_slot_failed,
    output logic              stop_settled,

    // probes through the pipeline
    output logic              probe_valid,
    output logic [28:0]       probe_bucket,
    input  logic              probe_take,
    input  logic              probe_done,
    input  logic              probe_accept,
    input  logic              probe_hit,
    input  logic [28:0]       probe_done_bucket,

    // bucket copies from the transfer registers
    input  logic [1:0]        xfer_valid,
    input  logic [1:0]        xfer_mover,
    input  logic [1:0][4:0]   xfer_tag,
    input  logic [1:0][1:0]   xfer_index,
    input  logic [1:0][127:0] xfer_data,
    output logic [1:0]        xfer_pop,

    // reads of old buckets
    output logic              move_rd_valid,
    input  logic              move_rd_ready,
    output logic [4:0]        move_rd_slot,
    output logic [29:0]       move_rd_line,
    input  logic              rd_valid,
    input  logic              rd_mover,
    input  logic [4:0]        rd_tag,
    input  logic [255:0]      rd_data,
    input  logic              rd_error,
    output logic              rd_ready,

    // destination writes
    output logic              move_wr_valid,
    input  logic              move_wr_ready,
    output logic [4:0]        move_wr_slot,
    output logic [29:0]       move_wr_line,
    output logic [255:0]      move_wr_data,
    output logic              move_wr_last,
    input  logic              wr_done_valid,
    input  logic              wr_done_mover,
    input  logic [4:0]        wr_done_tag,
    input  logic              wr_done_error,

    // events
    output logic              ev_moved,
    output logic              ev_mover_read_error,
    output logic              ev_mover_write_error
);

    localparam logic [3:0] SLOT_FREE = 4'd0;
    localparam logic [3:0] SLOT_PROBE = 4'd1;
    localparam logic [3:0] SLOT_READ = 4'd2;
    localparam logic [3:0] SLOT_READING = 4'd3;
    localparam logic [3:0] SLOT_COPY = 4'd4;
    localparam logic [3:0] SLOT_LOADED = 4'd5;
    localparam logic [3:0] SLOT_WRITE_LOW = 4'd6;
    localparam logic [3:0] SLOT_LOADED_HIGH = 4'd7;
    localparam logic [3:0] SLOT_WRITE_HIGH = 4'd8;
    localparam logic [3:0] SLOT_DONE = 4'd9;
    localparam logic [3:0] SLOT_FAILED = 4'd10;

    logic [MOVE_SLOTS-1:0][3:0] slot_state;
    logic                       read_burst_end;
    logic                       read_burst_failed;
    logic                       write_response;
    logic                       slot_failing;
    logic [28:0]                issue;
    logic [28:0]                bucket_limit;

    assign bucket_limit = 29'd1 << cfg_n;

    // bucket of a slot, from the cursor because every active bucket lies within 32 of it
    function automatic logic [28:0] slot_bucket(input logic [4:0] slot, input logic [28:0] base);
        logic [28:0] bucket;
        bucket = {base[28:5], slot};
        if (slot < base[4:0]) begin
            bucket = bucket + 29'd32;
        end
        return bucket;
    endfunction

    // probe issue; a free slot also means the bucket lies within 32 of the cursor
    logic [2:0] probes_out;
    logic       head_retry;

    // a claimed bucket is probed again after MOVER_RUN falls, because the requests parked on it wait for the cursor
    assign probe_valid = resize_active && (cfg_mover_run || head_retry) && !stopped && issue < bucket_limit
                         && probes_out != 3'd4 && slot_state[issue[4:0]] == SLOT_FREE;
    assign probe_bucket = issue;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probes_out <= '0;
        end else begin
            probes_out <= probes_out + 3'(probe_take) - 3'(probe_done);
        end
    end

    // cursor step
    assign pass_now = resize_active && slot_state[cursor[4:0]] == SLOT_DONE;
    assign pass_line = cfg_old_base | {1'b0, cursor};
    assign ev_moved = pass_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resize_active <= 1'b0;
            epoch <= 1'b0;
            cursor <= '0;
            probe_head <= '0;
            head_claimed <= 1'b0;
            head_retry <= 1'b0;
            issue <= '0;
            stopped <= 1'b0;
        end else if (cmd_commit) begin
            resize_active <= 1'b0;
            epoch <= !epoch;
            cursor <= '0;
            probe_head <= '0;
            head_claimed <= 1'b0;
            head_retry <= 1'b0;
            issue <= '0;
        end else if (cursor_write) begin
            cursor <= cursor_write_data;
            probe_head <= cursor_write_data;
            head_claimed <= 1'b0;
            head_retry <= 1'b0;
            issue <= cursor_write_data;
        end else if (cmd_resize_start) begin
            resize_active <= 1'b1;
            stopped <= 1'b0;
            probe_head <= cursor;
            head_claimed <= 1'b0;
            head_retry <= 1'b0;
            issue <= cursor;
        end else begin
            if (pass_now) begin
                cursor <= cursor + 29'd1;
            end
            if (probe_done && probe_accept) begin
                probe_head <= probe_head + 29'd1;
                head_claimed <= 1'b0;
            end

            // A refused probe of the cursor's own bucket claims it, and later requests on the bucket park in the
            // window, so the entries older than the probe drain. Without the claim a line that is requested in
            // every cycle always has an entry when the probe returns. A probe further ahead only retries, because
            // the cursor cannot reach its bucket before the lower ones pass.
            if (probe_done && !probe_accept && probe_done_bucket == probe_head) begin
                issue <= probe_head;
                if (cursor == probe_head) begin
                    head_claimed <= 1'b1;
                    head_retry <= 1'b1;
                end
            end else if (probe_take) begin
                issue <= issue + 29'd1;
                head_retry <= 1'b0;
            end
            if (slot_failing) begin
                stopped <= 1'b1;
            end
        end
    end

    // A claim forms only while no bucket at or above the cursor has a transfer out, and it ends when the probe of
    // its bucket is accepted, so no mover error can arrive while it holds. After a stop the cursor stays below the
    // probe head, so no claim forms.
    assert property (@(posedge clk) disable iff (!rst_n) !(stopped && head_claimed));

    // move queue port: read beats first, then copies, then the splitter
    logic        mq_ce;
    logic        mq_we;
    logic [7:0]  mq_addr;
    logic [63:0] mq_wdata;
    logic [63:0] mq_rdata;

    hix_sram_queue u_queue (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (mq_ce),
        .we      (mq_we),
        .addr    (mq_addr),
        .wdata   (mq_wdata),
        .rdata   (mq_rdata)
    );

    // read beats, four rows each
    logic       read_beat;
    logic [1:0] read_row;
    logic       read_burst_error;
    logic       read_write;

    assign read_write = rd_valid && rd_mover;
    assign rd_ready = read_write && read_row == 2'd3;

    // copies, two rows a chunk; a chunk is finished before the other way is served
    logic         copy_half;
    logic         copy_way;
    logic         copy_way_q;
    logic         copy_write;
    logic [127:0] copy_data;

    assign copy_way = copy_half ? copy_way_q : !(xfer_valid[0] && xfer_mover[0]);
    assign copy_data = copy_way ? xfer_data[1] : xfer_data[0];
    assign copy_write = !read_write && xfer_valid[copy_way] && xfer_mover[copy_way];
    assign xfer_pop[0] = copy_write && !copy_way && copy_half;
    assign xfer_pop[1] = copy_write && copy_way && copy_half;

    // splitter
    localparam logic [1:0] SPLIT_IDLE = 2'd0;
    localparam logic [1:0] SPLIT_READ = 2'd1;
    localparam logic [1:0] SPLIT_FIRST = 2'd2;
    localparam logic [1:0] SPLIT_SECOND = 2'd3;

    logic [1:0]   split_state;
    logic [4:0]   split_slot;
    logic         split_high;
    logic [3:0]   split_issued;
    logic [3:0]   split_captured;
    logic [511:0] split_bucket;
    logic         split_read;
    logic         read_pending;
    logic [2:0]   read_pending_row;
    logic         read_returning;
    logic [2:0]   read_returning_row;

    assign split_read = !read_write && !copy_write && split_state == SPLIT_READ && split_issued != 4'd8;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mq_ce <= 1'b0;
            mq_we <= 1'b0;
            mq_addr <= '0;
        end else begin
            mq_ce <= read_write || copy_write || split_read;
            mq_we <= read_write || copy_write;
            if (read_write) begin
                mq_addr <= {rd_tag, read_beat, read_row};
            end else if (copy_write) begin
                mq_addr <= {xfer_tag[copy_way], xfer_index[copy_way], copy_half};
            end else begin
                mq_addr <= {split_slot, split_issued[2:0]};
            end
        end
    end

    logic [63:0] read_word;

    always_comb begin
        read_word = '0;
        for (int k = 0; k < 4; k++) begin
            if (read_row == 2'(k)) begin
                read_word = rd_data[64*k +: 64];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_write) begin
            mq_wdata <= read_word;
        end else if (copy_write) begin
            mq_wdata <= copy_half ? copy_data[127:64] : copy_data[63:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_beat <= 1'b0;
            read_row <= '0;
            read_burst_error <= 1'b0;
            copy_half <= 1'b0;
            copy_way_q <= 1'b0;
        end else begin
            if (read_write) begin
                read_row <= read_row + 2'd1;
                if (read_row == 2'd3) begin
                    read_beat <= !read_beat;
                    read_burst_error <= !read_beat && (read_burst_error || rd_error);
                end
            end
            if (copy_write) begin
                copy_half <= !copy_half;
                copy_way_q <= copy_way;
            end
        end
    end

    // read data returns two edges after the address register is loaded
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pending_row <= '0;
            read_returning <= 1'b0;
            read_returning_row <= '0;
        end else begin
            read_pending <= split_read;
            read_pending_row <= split_issued[2:0];
            read_returning <= read_pending;
            read_returning_row <= read_pending_row;
        end
    end

    // each row has its own enable, because Verilator misreads the Yosys netlist of a variable part-select write
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (read_returning && read_returning_row == 3'(k)) begin
                split_bucket[64*k +: 64] <= mq_rdata;
            end
        end
    end

    // split job selection
    logic [MOVE_SLOTS-1:0] split_wanted;
    logic [4:0]            split_next;

    for (genvar q = 0; q < MOVE_SLOTS; q++) begin : g_wanted
        assign split_wanted[q] = slot_state[q] == SLOT_LOADED || slot_state[q] == SLOT_LOADED_HIGH;
    end

    always_comb begin
        split_next = '0;
        for (int q = MOVE_SLOTS - 1; q >= 0; q--) begin
            if (split_wanted[q]) begin
                split_next = 5'(q);
            end
        end
    end

    logic split_start;
    logic split_sent;

    assign split_start = split_state == SPLIT_IDLE && split_wanted != '0 && !stopped;
    assign split_sent = split_state == SPLIT_SECOND && move_wr_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            split_state <= SPLIT_IDLE;
            split_slot <= '0;
            split_high <= 1'b0;
            split_issued <= '0;
            split_captured <= '0;
        end else begin
            case (split_state)
                SPLIT_IDLE: begin
                    if (split_start) begin
                        split_state <= SPLIT_READ;
                        split_slot <= split_next;
                        split_high <= slot_state[split_next] == SLOT_LOADED_HIGH;
                        split_issued <= '0;
                        split_captured <= '0;
                    end
                end
                SPLIT_READ: begin
                    if (split_read) begin
                        split_issued <= split_issued + 4'd1;
                    end
                    if (read_returning) begin
                        split_captured <= split_captured + 4'd1;
                        if (split_captured == 4'd7) begin
                            split_state <= SPLIT_FIRST;
                        end
                    end
                end
                SPLIT_FIRST: begin
                    if (move_wr_ready) begin
                        split_state <= SPLIT_SECOND;
                    end
                end
                default: begin
                    if (move_wr_ready) begin
                        split_state <= SPLIT_IDLE;
                    end
                end
            endcase
        end
    end

    // destination beats: slot k goes to the new bucket named by remainder bit N - B
    logic [3:0]   split_bit;
    logic [255:0] beat_data;
    logic         beat_high;
    logic [28:0]  split_bucket_index;

    assign split_bit = 4'(cfg_n - cfg_b);
    assign beat_high = split_state == SPLIT_SECOND;
    assign split_bucket_index = slot_bucket(split_slot, cursor);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [63:0] slot;
            logic        nonempty;
            logic        upper;
            slot = beat_high ? split_bucket[256 + 64*k +: 64] : split_bucket[64*k +: 64];
            nonempty = slot[47:0] != 48'd0;
            upper = slot[6'd48 + 6'(split_bit)];
            beat_data[64*k +: 64] = (nonempty && upper == split_high) ? slot : 64'd0;
        end
    end

    assign move_wr_valid = split_state == SPLIT_FIRST || split_state == SPLIT_SECOND;
    assign move_wr_slot = split_slot;
    assign move_wr_line = cfg_new_base | {1'b0, split_bucket_index} | (split_high ? {1'b0, bucket_limit} : 30'd0);
    assign move_wr_data = beat_data;
    assign move_wr_last = beat_high;

    // reads of buckets that missed in the cache
    logic [MOVE_SLOTS-1:0] read_wanted;
    logic [4:0]            read_next;

    for (genvar q = 0; q < MOVE_SLOTS; q++) begin : g_read
        assign read_wanted[q] = slot_state[q] == SLOT_READ;
    end

    always_comb begin
        read_next = '0;
        for (int q = MOVE_SLOTS - 1; q >= 0; q--) begin
            if (read_wanted[q]) begin
                read_next = 5'(q);
            end
        end
    end

    assign move_rd_valid = read_wanted != '0;
    assign move_rd_slot = read_next;
    assign move_rd_line = cfg_old_base | {1'b0, slot_bucket(read_next, cursor)};

    // slot states
    assign read_burst_end = read_write && read_row == 2'd3 && read_beat;
    assign read_burst_failed = read_burst_end && (read_burst_error || rd_error);
    assign write_response = wr_done_valid && wr_done_mover;
    assign slot_failing = read_burst_failed || (write_response && wr_done_error);
    assign ev_mover_read_error = read_burst_failed;
    assign ev_mover_write_error = write_response && wr_done_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_state <= '0;
        end else if (cmd_commit || cursor_write) begin
            slot_state <= '0;
        end else begin
            for (int q = 0; q < MOVE_SLOTS; q++) begin
                if (probe_take && issue[4:0] == 5'(q)) begin
                    slot_state[q] <= SLOT_PROBE;
                end
                if (probe_done && probe_done_bucket[4:0] == 5'(q) && slot_state[q] == SLOT_PROBE) begin
                    slot_state[q] <= !probe_accept ? SLOT_FREE : probe_hit ? SLOT_COPY : SLOT_READ;
                end
                if (move_rd_valid && move_rd_ready && read_next == 5'(q)) begin
                    slot_state[q] <= SLOT_READING;
                end
                if (read_burst_end && rd_tag == 5'(q)) begin
                    slot_state[q] <= read_burst_failed ? SLOT_FAILED : SLOT_LOADED;
                end
                if (copy_write && copy_half && xfer_index[copy_way] == 2'd3 && xfer_tag[copy_way] == 5'(q)) begin
                    slot_state[q] <= SLOT_LOADED;
                end
                if (split_sent && split_slot == 5'(q)) begin
                    slot_state[q] <= split_high ? SLOT_WRITE_HIGH : SLOT_WRITE_LOW;
                end
                if (write_response && wr_done_tag == 5'(q)) begin
                    slot_state[q] <= wr_done_error ? SLOT_FAILED
                                   : slot_state[q] == SLOT_WRITE_HIGH ? SLOT_DONE : SLOT_LOADED_HIGH;
                end
                if (pass_now && cursor[4:0] == 5'(q)) begin
                    slot_state[q] <= SLOT_FREE;
                end
            end
        end
    end

    // busy while a started bucket is neither passed nor held by a stop
    logic [MOVE_SLOTS-1:0] slot_working;
    logic [MOVE_SLOTS-1:0] slot_resting;

    for (genvar q = 0; q < MOVE_SLOTS; q++) begin : g_busy
        assign slot_resting[q] = slot_state[q] == SLOT_FREE || slot_state[q] == SLOT_FAILED
                                 || (stopped && (slot_state[q] == SLOT_LOADED || slot_state[q] == SLOT_LOADED_HIGH
                                                 || slot_state[q] == SLOT_DONE));
        assign slot_working[q] = !slot_resting[q];
    end

    assign mover_busy = slot_working != '0 || split_state != SPLIT_IDLE || (head_claimed && !stopped);

    // stopped buckets, for the tracker's ERROR answers
    logic [MOVE_SLOTS-1:0] slot_failed;

    for (genvar q = 0; q < MOVE_SLOTS; q++) begin : g_failed
        assign slot_failed[q] = slot_state[q] == SLOT_FAILED;
    end

    // Once the buckets in flight at a stop have come to rest and the cursor has passed the ones it can, no
    // bucket left in the window will move again before rst_n. Both answers are registered, and the tracker
    // applies them a cycle later. Only a commit or a guarded register write clears a stop or a failed slot, and
    // neither is accepted while a stopped bucket holds a request.
    always_ff @(posedge clk) begin
        scan_slot_failed <= slot_failed[scan_slot];
        stop_settled <= stopped && !mover_busy && !pass_now;
    end

    assign busy = mover_busy || probe_valid || slot_state != '0 || probes_out != 3'd0 || read_pending || read_returning
                  || mq_ce;

endmodule
