module hix
    import hix_pkg::*;
#(
    parameter int TRACKER_ENTRIES = 16
) (
    // clocks, resets and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // the chains are stitched after synthesis
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    // requests and responses
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [127:0] req_data,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [63:0]  rsp_data,

    // axi4 master
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [5:0]   m_axi_awid,
    output logic [35:0]  m_axi_awaddr,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [255:0] m_axi_wdata,
    output logic         m_axi_wlast,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [5:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [5:0]   m_axi_arid,
    output logic [35:0]  m_axi_araddr,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [5:0]   m_axi_rid,
    input  logic [255:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,

    // apb4 slave
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic         apb_pready,
    output logic [31:0]  apb_prdata,
    output logic         apb_pslverr
);

    assign scan_out = '0;

    // resets
    logic core_rst_n;
    logic apb_rst_n;

    hix_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    hix_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // unit clocks
    logic pipe_clk;
    logic tracker_clk;
    logic mover_clk;
    logic axi_clk;
    logic regs_clk;
    logic pipe_enable;
    logic tracker_enable;
    logic mover_enable;
    logic axi_enable;
    logic regs_enable;

    hix_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    hix_clock_gate u_tracker_gate (
        .clk         (clk),
        .enable      (tracker_enable),
        .test_enable (scan_en),
        .gated_clk   (tracker_clk)
    );

    hix_clock_gate u_mover_gate (
        .clk         (clk),
        .enable      (mover_enable),
        .test_enable (scan_en),
        .gated_clk   (mover_clk)
    );

    hix_clock_gate u_axi_gate (
        .clk         (clk),
        .enable      (axi_enable),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

    hix_clock_gate u_regs_gate (
        .clk         (clk),
        .enable      (regs_enable),
        .test_enable (scan_en),
        .gated_clk   (regs_clk)
    );

    // configuration and commands
    logic        cfg_enable;
    logic        cfg_mover_run;
    logic [4:0]  cfg_n;
    logic [4:0]  cfg_b;
    logic [29:0] cfg_old_base;
    logic [29:0] cfg_new_base;
    logic [7:0]  cfg_slot_gap;
    logic        cmd_flush;
    logic        cmd_resize_start;
    logic        cmd_commit;
    logic        cursor_write;
    logic [28:0] cursor_write_data;
    logic        regs_wake;

    // request stage
    logic        req_ready_q;
    replay_t     replay;
    logic        replay_valid;
    logic        replay_take;
    logic        probe_valid;
    logic [28:0] probe_bucket;
    logic        probe_take;
    logic        flush_valid;
    logic [7:0]  flush_set;
    logic        flush_way;
    logic        flush_take;
    logic [5:0]  free_entries;
    logic [3:0]  response_free;
    logic [2:0]  late_entry_ops;
    logic [2:0]  late_answer_ops;
    logic        s1_read;
    logic [7:0]  s1_set;
    logic        s2_valid;
    op_t         s2_route;
    logic        req_busy;
    logic        ev_lookup;
    logic        ev_insert;
    logic        ev_delete;
    logic        walk_busy;
    logic        resize_active;
    logic [28:0] cursor;
    logic        epoch;

    hix_req u_req (
        .clk             (pipe_clk),
        .rst_n           (core_rst_n),
        .req_valid       (req_valid),
        .req_data        (req_data),
        .req_ready_q     (req_ready_q),
        .cfg_enable      (cfg_enable),
        .cfg_n           (cfg_n),
        .cfg_b           (cfg_b),
        .cfg_old_base    (cfg_old_base),
        .cfg_new_base    (cfg_new_base),
        .cfg_slot_gap    (cfg_slot_gap),
        .walk_busy       (walk_busy),
        .resize_active   (resize_active),
        .cursor          (cursor),
        .epoch           (epoch),
        .replay_valid    (replay_valid),
        .replay          (replay),
        .replay_take     (replay_take),
        .probe_valid     (probe_valid),
        .probe_bucket    (probe_bucket),
        .probe_take      (probe_take),
        .flush_valid     (flush_valid),
        .flush_set       (flush_set),
        .flush_way       (flush_way),
        .flush_take      (flush_take),
        .free_entries    (free_entries),
        .response_free   (response_free),
        .late_entry_ops  (late_entry_ops),
        .late_answer_ops (late_answer_ops),
        .s1_read         (s1_read),
        .s1_set          (s1_set),
        .s2_valid        (s2_valid),
        .s2_route        (s2_route),
        .ev_lookup       (ev_lookup),
        .ev_insert       (ev_insert),
        .ev_delete       (ev_delete),
        .busy            (req_busy)
    );

    assign req_ready = req_ready_q && core_rst_n;

    // bucket cache
    logic [28:0]            probe_head;
    logic                   head_claimed;
    logic                   pass_now;
    logic [29:0]            pass_line;
    logic [29:0]            s4_match_line;
    logic [1:0][29:0]       s4_way_line;
    logic [MAX_ENTRIES-1:0] match_entries;
    logic [1:0]             match_ways;
    logic [29:0]            s5_match_line;
    logic [1:0][29:0]       s5_way_line;
    logic                   bypass_line;
    logic [1:0]             bypass_ways;
    logic [4:0]             bypass_entry;
    logic [MAX_ENTRIES-1:0] stable_entries;
    logic [MAX_ENTRIES-1:0] window_entries;
    logic [4:0]             free_entry;
    logic                   track_valid;
    logic                   track_may_allocate;
    track_t                 track;
    logic                   fill_valid;
    logic                   fill_way;
    logic [4:0]             fill_entry;
    logic [255:0]           fill_data;
    logic                   fill_error;
    logic                   fill_ready;
    logic                   fill_done;
    logic [4:0]             fill_done_entry;
    logic                   fill_done_error;
    logic [1:0]             xfer_valid;
    logic [1:0]             xfer_mover;
    logic [1:0][4:0]        xfer_tag;
    logic [1:0][29:0]       xfer_line;
    logic [1:0][1:0]        xfer_index;
    logic [1:0][127:0]      xfer_data;
    logic [1:0]             xfer_pop;
    logic [1:0]             tracker_pop;
    logic [1:0]             mover_pop;
    logic                   probe_done;
    logic                   probe_accept;
    logic                   probe_hit;
    logic [28:0]            probe_done_bucket;
    logic                   flush_walking;
    logic                   s6_valid;
    logic [63:0]            s6_data;
    logic                   cache_empty;
    logic                   cache_busy;
    logic                   ev_hit;
    logic                   ev_miss;
    logic                   ev_park;

    assign xfer_pop = tracker_pop | mover_pop;

    hix_cache u_cache (
        .clk                (pipe_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .s1_read            (s1_read),
        .s1_set             (s1_set),
        .s2_valid           (s2_valid),
        .s2_route           (s2_route),
        .resize_active      (resize_active),
        .cursor             (cursor),
        .epoch              (epoch),
        .probe_head         (probe_head),
        .head_claimed       (head_claimed),
        .pass_now           (pass_now),
        .s4_match_line      (s4_match_line),
        .s4_way_line        (s4_way_line),
        .match_entries      (match_entries),
        .match_ways         (match_ways),
        .s5_match_line      (s5_match_line),
        .s5_way_line        (s5_way_line),
        .bypass_line        (bypass_line),
        .bypass_ways        (bypass_ways),
        .bypass_entry       (bypass_entry),
        .stable_entries     (stable_entries),
        .window_entries     (window_entries),
        .free_entry         (free_entry),
        .track_valid        (track_valid),
        .track_may_allocate (track_may_allocate),
        .track              (track),
        .fill_valid         (fill_valid),
        .fill_way           (fill_way),
        .fill_entry         (fill_entry),
        .fill_data          (fill_data),
        .fill_error         (fill_error),
        .fill_ready         (fill_ready),
        .fill_done          (fill_done),
        .fill_done_entry    (fill_done_entry),
        .fill_done_error    (fill_done_error),
        .xfer_valid         (xfer_valid),
        .xfer_mover         (xfer_mover),
        .xfer_tag           (xfer_tag),
        .xfer_line          (xfer_line),
        .xfer_index         (xfer_index),
        .xfer_data          (xfer_data),
        .xfer_pop           (xfer_pop),
        .probe_done         (probe_done),
        .probe_accept       (probe_accept),
        .probe_hit          (probe_hit),
        .probe_bucket       (probe_done_bucket),
        .cmd_flush          (cmd_flush),
        .flush_valid        (flush_valid),
        .flush_set          (flush_set),
        .flush_way          (flush_way),
        .flush_take         (flush_take),
        .flush_walking      (flush_walking),
        .s6_valid           (s6_valid),
        .s6_data            (s6_data),
        .late_entry_ops     (late_entry_ops),
        .late_answer_ops    (late_answer_ops),
        .walk_busy          (walk_busy),
        .cache_empty        (cache_empty),
        .busy               (cache_busy),
        .ev_hit             (ev_hit),
        .ev_miss            (ev_miss),
        .ev_park            (ev_park)
    );

    // response queue
    logic        rsp_valid_q;
    logic        response_busy;

    hix_response u_response (
        .clk         (pipe_clk),
        .rst_n       (core_rst_n),
        .s6_valid    (s6_valid),
        .s6_data     (s6_data),
        .rsp_ready   (rsp_ready),
        .rsp_valid_q (rsp_valid_q),
        .rsp_data_q  (rsp_data),
        .free_slots  (response_free),
        .busy        (response_busy)
    );

    assign rsp_valid = rsp_valid_q && core_rst_n;

    // tracker
    logic         fill_rd_valid;
    logic         fill_rd_ready;
    logic [4:0]   fill_rd_entry;
    logic [29:0]  fill_rd_line;
    logic         rd_valid;
    logic         rd_ready;
    logic         rd_mover;
    logic [4:0]   rd_tag;
    logic [255:0] rd_data;
    /* verilator lint_off UNUSEDSIGNAL */
    // the consumers count beats, so the last flag is not needed
    logic         rd_last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         rd_error;
    logic         wb_valid;
    logic         wb_ready;
    logic [4:0]   wb_entry;
    logic [29:0]  wb_line;
    logic [255:0] wb_data;
    logic         wb_last;
    logic         wr_done_valid;
    logic         wr_done_mover;
    logic [4:0]   wr_done_tag;
    logic         wr_done_error;
    logic         tracker_empty;
    logic         flush_pending;
    logic [4:0]   scan_slot;
    logic         scan_slot_failed;
    logic         stop_settled;
    logic         tracker_busy;
    logic         ev_fill_error;
    logic         ev_writeback_error;
    logic         ev_writeback;

    hix_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk                (tracker_clk),
        .rst_n              (core_rst_n),
        .cfg_n              (cfg_n),
        .cfg_new_base       (cfg_new_base),
        .s4_match_line      (s4_match_line),
        .s4_way_line        (s4_way_line),
        .match_entries      (match_entries),
        .match_ways         (match_ways),
        .s5_match_line      (s5_match_line),
        .s5_way_line        (s5_way_line),
        .bypass_line        (bypass_line),
        .bypass_ways        (bypass_ways),
        .bypass_entry       (bypass_entry),
        .stable_entries     (stable_entries),
        .window_entries     (window_entries),
        .free_entry         (free_entry),
        .free_entries       (free_entries),
        .track_valid        (track_valid),
        .track_may_allocate (track_may_allocate),
        .track              (track),
        .replay_valid       (replay_valid),
        .replay             (replay),
        .replay_take        (replay_take),
        .pass_now           (pass_now),
        .pass_line          (pass_line),
        .scan_slot          (scan_slot),
        .scan_slot_failed   (scan_slot_failed),
        .stop_settled       (stop_settled),
        .fill_rd_valid      (fill_rd_valid),
        .fill_rd_ready      (fill_rd_ready),
        .fill_rd_entry      (fill_rd_entry),
        .fill_rd_line       (fill_rd_line),
        .rd_valid           (rd_valid),
        .rd_mover           (rd_mover),
        .rd_tag             (rd_tag),
        .rd_data            (rd_data),
        .rd_error           (rd_error),
        .fill_valid         (fill_valid),
        .fill_way           (fill_way),
        .fill_entry         (fill_entry),
        .fill_data          (fill_data),
        .fill_error         (fill_error),
        .fill_done          (fill_done),
        .fill_done_entry    (fill_done_entry),
        .fill_done_error    (fill_done_error),
        .xfer_valid         (xfer_valid),
        .xfer_mover         (xfer_mover),
        .xfer_tag           (xfer_tag),
        .xfer_line          (xfer_line),
        .xfer_index         (xfer_index),
        .xfer_data          (xfer_data),
        .xfer_pop           (tracker_pop),
        .wb_valid           (wb_valid),
        .wb_ready           (wb_ready),
        .wb_entry           (wb_entry),
        .wb_line            (wb_line),
        .wb_data            (wb_data),
        .wb_last            (wb_last),
        .wr_done_valid      (wr_done_valid),
        .wr_done_mover      (wr_done_mover),
        .wr_done_tag        (wr_done_tag),
        .wr_done_error      (wr_done_error),
        .empty              (tracker_empty),
        .flush_pending      (flush_pending),
        .busy               (tracker_busy),
        .ev_fill_error      (ev_fill_error),
        .ev_writeback_error (ev_writeback_error),
        .ev_writeback       (ev_writeback)
    );

    // mover
    logic         move_rd_valid;
    logic         move_rd_ready;
    logic [4:0]   move_rd_slot;
    logic [29:0]  move_rd_line;
    logic         move_rd_data_ready;
    logic         move_wr_valid;
    logic         move_wr_ready;
    logic [4:0]   move_wr_slot;
    logic [29:0]  move_wr_line;
    logic [255:0] move_wr_data;
    logic         move_wr_last;
    logic         mover_busy;
    logic         mover_stopped;
    logic         mover_active;
    logic         ev_moved;
    logic         ev_mover_read_error;
    logic         ev_mover_write_error;

    hix_mover u_mover (
        .clk                  (mover_clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .cfg_mover_run        (cfg_mover_run),
        .cfg_n                (cfg_n),
        .cfg_b                (cfg_b),
        .cfg_old_base         (cfg_old_base),
        .cfg_new_base         (cfg_new_base),
        .cmd_resize_start     (cmd_resize_start),
        .cmd_commit           (cmd_commit),
        .cursor_write         (cursor_write),
        .cursor_write_data    (cursor_write_data),
        .resize_active        (resize_active),
        .cursor               (cursor),
        .epoch                (epoch),
        .probe_head           (probe_head),
        .head_claimed         (head_claimed),
        .pass_now             (pass_now),
        .pass_line            (pass_line),
        .mover_busy           (mover_busy),
        .stopped              (mover_stopped),
        .busy                 (mover_active),
        .scan_slot            (scan_slot),
        .scan_slot_failed     (scan_slot_failed),
        .stop_settled         (stop_settled),
        .probe_valid          (probe_valid),
        .probe_bucket         (probe_bucket),
        .probe_take           (probe_take),
        .probe_done           (probe_done),
        .probe_accept         (probe_accept),
        .probe_hit            (probe_hit),
        .probe_done_bucket    (probe_done_bucket),
        .xfer_valid           (xfer_valid),
        .xfer_mover           (xfer_mover),
        .xfer_tag             (xfer_tag),
        .xfer_index           (xfer_index),
        .xfer_data            (xfer_data),
        .xfer_pop             (mover_pop),
        .move_rd_valid        (move_rd_valid),
        .move_rd_ready        (move_rd_ready),
        .move_rd_slot         (move_rd_slot),
        .move_rd_line         (move_rd_line),
        .rd_valid             (rd_valid),
        .rd_mover             (rd_mover),
        .rd_tag               (rd_tag),
        .rd_data              (rd_data),
        .rd_error             (rd_error),
        .rd_ready             (move_rd_data_ready),
        .move_wr_valid        (move_wr_valid),
        .move_wr_ready        (move_wr_ready),
        .move_wr_slot         (move_wr_slot),
        .move_wr_line         (move_wr_line),
        .move_wr_data         (move_wr_data),
        .move_wr_last         (move_wr_last),
        .wr_done_valid        (wr_done_valid),
        .wr_done_mover        (wr_done_mover),
        .wr_done_tag          (wr_done_tag),
        .wr_done_error        (wr_done_error),
        .ev_moved             (ev_moved),
        .ev_mover_read_error  (ev_mover_read_error),
        .ev_mover_write_error (ev_mover_write_error)
    );

    assign rd_ready = rd_mover ? move_rd_data_ready : fill_ready;

    // memory port
    logic axi_idle;
    logic axi_error_event;
    logic axi_wake;

    hix_axi u_axi (
        .clk             (axi_clk),
        .core_rst_n      (core_rst_n),
        .fill_rd_valid   (fill_rd_valid),
        .fill_rd_ready   (fill_rd_ready),
        .fill_rd_entry   (fill_rd_entry),
        .fill_rd_line    (fill_rd_line),
        .move_rd_valid   (move_rd_valid),
        .move_rd_ready   (move_rd_ready),
        .move_rd_slot    (move_rd_slot),
        .move_rd_line    (move_rd_line),
        .rd_valid        (rd_valid),
        .rd_ready        (rd_ready),
        .rd_mover        (rd_mover),
        .rd_tag          (rd_tag),
        .rd_data         (rd_data),
        .rd_last         (rd_last),
        .rd_error        (rd_error),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_entry        (wb_entry),
        .wb_line         (wb_line),
        .wb_data         (wb_data),
        .wb_last         (wb_last),
        .move_wr_valid   (move_wr_valid),
        .move_wr_ready   (move_wr_ready),
        .move_wr_slot    (move_wr_slot),
        .move_wr_line    (move_wr_line),
        .move_wr_data    (move_wr_data),
        .move_wr_last    (move_wr_last),
        .wr_done_valid   (wr_done_valid),
        .wr_done_mover   (wr_done_mover),
        .wr_done_tag     (wr_done_tag),
        .wr_done_error   (wr_done_error),
        .axi_idle        (axi_idle),
        .axi_error_event (axi_error_event),
        .axi_wake        (axi_wake),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_awid      (m_axi_awid),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .m_axi_bid       (m_axi_bid),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_arid      (m_axi_arid),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .m_axi_rid       (m_axi_rid),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast)
    );

    // register file
    logic drained;
    logic flush_busy;

    assign drained = !req_busy && !cache_busy && !response_busy && tracker_empty && axi_idle;
    assign flush_busy = flush_walking || flush_pending;

    hix_regs u_regs (
        .pclk                 (pclk),
        .apb_rst_n            (apb_rst_n),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_pprot            (apb_pprot),
        .apb_pstrb            (apb_pstrb),
        .apb_pready           (apb_pready),
        .apb_prdata           (apb_prdata),
        .apb_pslverr          (apb_pslverr),
        .free_clk             (clk),
        .clk                  (regs_clk),
        .core_rst_n           (core_rst_n),
        .cfg_enable           (cfg_enable),
        .cfg_mover_run        (cfg_mover_run),
        .cfg_n                (cfg_n),
        .cfg_b                (cfg_b),
        .cfg_old_base         (cfg_old_base),
        .cfg_new_base         (cfg_new_base),
        .cfg_slot_gap         (cfg_slot_gap),
        .cmd_flush            (cmd_flush),
        .cmd_resize_start     (cmd_resize_start),
        .cmd_commit           (cmd_commit),
        .cursor_write         (cursor_write),
        .cursor_write_data    (cursor_write_data),
        .regs_wake            (regs_wake),
        .st_walk_busy         (walk_busy),
        .st_drained           (drained),
        .st_cache_empty       (cache_empty),
        .st_flush_busy        (flush_busy),
        .st_resize_active     (resize_active),
        .st_mover_busy        (mover_busy),
        .st_mover_stopped     (mover_stopped),
        .st_cursor            (cursor),
        .ev_fill_error        (ev_fill_error),
        .ev_writeback_error   (ev_writeback_error),
        .ev_mover_read_error  (ev_mover_read_error),
        .ev_mover_write_error (ev_mover_write_error),
        .ev_lookup            (ev_lookup),
        .ev_insert            (ev_insert),
        .ev_delete            (ev_delete),
        .ev_hit               (ev_hit),
        .ev_miss              (ev_miss),
        .ev_writeback         (ev_writeback),
        .ev_park              (ev_park),
        .ev_moved             (ev_moved),
        .ev_axi_error         (axi_error_event)
    );

    // unit clock enables: own work, a wake-up from another unit or a pin, or reset
    logic fill_beat;
    logic mover_beat;
    logic wb_response;
    logic mover_response;
    logic enable_change;

    assign fill_beat = rd_valid && !rd_mover;
    assign mover_beat = rd_valid && rd_mover;
    assign wb_response = wr_done_valid && !wr_done_mover;
    assign mover_response = wr_done_valid && wr_done_mover;
    assign enable_change = cfg_enable != req_ready_q;

    assign pipe_enable = !core_rst_n || req_busy || cache_busy || response_busy || req_valid || enable_change
                         || replay_valid || probe_valid || fill_beat || cmd_flush || rsp_valid_q;
    assign tracker_enable = !core_rst_n || tracker_busy || cache_busy || fill_beat || wb_response || pass_now;
    assign mover_enable = !core_rst_n || mover_active || cmd_resize_start || cmd_commit || cursor_write
                          || mover_beat || mover_response;
    assign axi_enable = !core_rst_n || !axi_idle || axi_wake;
    assign regs_enable = !core_rst_n || regs_wake;

endmodule
