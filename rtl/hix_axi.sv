module hix_axi (
    input  logic         clk,
    input  logic         core_rst_n,

    // fill and mover reads
    input  logic         fill_rd_valid,
    output logic         fill_rd_ready,
    input  logic [4:0]   fill_rd_entry,
    input  logic [29:0]  fill_rd_line,
    input  logic         move_rd_valid,
    output logic         move_rd_ready,
    input  logic [4:0]   move_rd_slot,
    input  logic [29:0]  move_rd_line,

    // read data
    output logic         rd_valid,
    input  logic         rd_ready,
    output logic         rd_mover,
    output logic [4:0]   rd_tag,
    output logic [255:0] rd_data,
    output logic         rd_last,
    output logic         rd_error,

    // write-backs and mover writes
    input  logic         wb_valid,
    output logic         wb_ready,
    input  logic [4:0]   wb_entry,
    input  logic [29:0]  wb_line,
    input  logic [255:0] wb_data,
    input  logic         wb_last,
    input  logic         move_wr_valid,
    output logic         move_wr_ready,
    input  logic [4:0]   move_wr_slot,
    input  logic [29:0]  move_wr_line,
    input  logic [255:0] move_wr_data,
    input  logic         move_wr_last,

    // write responses
    output logic         wr_done_valid,
    output logic         wr_done_mover,
    output logic [4:0]   wr_done_tag,
    output logic         wr_done_error,

    // status
    output logic         axi_idle,
    output logic         axi_error_event,
    output logic         axi_wake,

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
    input  logic         m_axi_rlast
);

    // read address, fills first
    logic        read_request_valid;
    logic        read_request_ready;
    logic [35:0] read_request;
    logic        read_address_valid;
    logic [35:0] read_address;

    assign read_request_valid = fill_rd_valid || move_rd_valid;
    assign read_request = fill_rd_valid ? {1'b0, fill_rd_entry, fill_rd_line} : {1'b1, move_rd_slot, move_rd_line};
    assign fill_rd_ready = read_request_ready;
    assign move_rd_ready = read_request_ready && !fill_rd_valid;

    hix_axi_slice #(
        .WIDTH (36)
    ) u_read_address (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (read_request_valid),
        .in_ready  (read_request_ready),
        .in_data   (read_request),
        .out_valid (read_address_valid),
        .out_ready (m_axi_arready),
        .out_data  (read_address)
    );

    assign m_axi_arvalid = read_address_valid && core_rst_n;
    assign m_axi_arid = read_address[35:30];
    assign m_axi_araddr = {read_address[29:0], 6'b0};

    // read data register at the pins
    logic         rready_q;
    logic         read_valid_q;
    logic [5:0]   read_id_q;
    logic [255:0] read_data_q;
    logic [1:0]   read_resp_q;
    logic         read_last_q;
    logic         read_arrive;
    logic         read_take;
    logic         read_valid_next;

    // rready is the complement of a full register, so reads run at one beat every two cycles
    assign read_arrive = m_axi_rvalid && rready_q;
    assign read_take = read_valid_q && rd_ready;
    assign read_valid_next = read_arrive || (read_valid_q && !read_take);

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            read_valid_q <= 1'b0;
            rready_q <= 1'b0;
        end else begin
            read_valid_q <= read_valid_next;
            rready_q <= !read_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            read_id_q <= '0;
            read_resp_q <= '0;
            read_last_q <= 1'b0;
        end else if (read_arrive) begin
            read_id_q <= m_axi_rid;
            read_resp_q <= m_axi_rresp;
            read_last_q <= m_axi_rlast;
        end
    end

    // The data register loads whenever it holds no beat, so that rvalid, which comes from the pin late in the
    // cycle, drives no data enables (rvalid to 256 enables missed setup by 29 ps after the tree, run rel-1).
    // Its content is read only under read_valid_q.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            read_data_q <= '0;
        end else if (rready_q) begin
            read_data_q <= m_axi_rdata;
        end
    end

    assign m_axi_rready = rready_q && core_rst_n;
    assign rd_valid = read_valid_q;
    assign rd_mover = read_id_q[5];
    assign rd_tag = read_id_q[4:0];
    assign rd_data = read_data_q;
    assign rd_last = read_last_q;
    assign rd_error = read_resp_q != 2'b00;

    // read error, once per burst
    logic read_burst_error_q;
    logic read_error_event;

    assign read_error_event = read_take && read_last_q && (read_burst_error_q || rd_error);

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            read_burst_error_q <= 1'b0;
        end else if (read_take) begin
            read_burst_error_q <= !read_last_q && (read_burst_error_q || rd_error);
        end
    end

    // write arbitration, write-backs first, held for the whole burst
    logic         write_burst_q;
    logic         write_owner_q;
    logic         write_mover;
    logic         write_valid;
    logic         write_last;
    logic [35:0]  write_address;
    logic [255:0] write_data;
    logic         write_space;
    logic         write_accept;
    logic         write_address_ready;
    logic         write_data_ready;

    assign write_mover = write_burst_q ? write_owner_q : !wb_valid;
    assign write_valid = write_mover ? move_wr_valid : wb_valid;
    assign write_last = write_mover ? move_wr_last : wb_last;
    assign write_address = write_mover ? {1'b1, move_wr_slot, move_wr_line} : {1'b0, wb_entry, wb_line};
    assign write_data = write_mover ? move_wr_data : wb_data;
    assign write_space = write_data_ready && (write_burst_q || write_address_ready);
    assign write_accept = write_valid && write_space;
    assign wb_ready = !write_mover && write_space;
    assign move_wr_ready = write_mover && write_space;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            write_burst_q <= 1'b0;
            write_owner_q <= 1'b0;
        end else if (write_accept) begin
            write_burst_q <= !write_last;
            write_owner_q <= write_mover;
        end
    end

    // write address and data slices
    logic         write_address_push;
    logic         write_data_push;
    logic         awvalid_q;
    logic [35:0]  awpayload_q;
    logic         wvalid_q;
    logic [256:0] wpayload_q;

    assign write_address_push = write_valid && !write_burst_q && write_data_ready;
    assign write_data_push = write_valid && (write_burst_q || write_address_ready);

    hix_axi_slice #(
        .WIDTH (36)
    ) u_write_address (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (write_address_push),
        .in_ready  (write_address_ready),
        .in_data   (write_address),
        .out_valid (awvalid_q),
        .out_ready (m_axi_awready),
        .out_data  (awpayload_q)
    );

    hix_axi_slice #(
        .WIDTH (257)
    ) u_write_data (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (write_data_push),
        .in_ready  (write_data_ready),
        .in_data   ({write_last, write_data}),
        .out_valid (wvalid_q),
        .out_ready (m_axi_wready),
        .out_data  (wpayload_q)
    );

    assign m_axi_awvalid = awvalid_q && core_rst_n;
    assign m_axi_awid = awpayload_q[35:30];
    assign m_axi_awaddr = {awpayload_q[29:0], 6'b0};
    assign m_axi_wvalid = wvalid_q && core_rst_n;
    assign m_axi_wlast = wpayload_q[256];
    assign m_axi_wdata = wpayload_q[255:0];

    // write response register at the pins
    logic       bready_q;
    logic       bvalid_q;
    logic [5:0] bid_q;
    logic [1:0] bresp_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            bready_q <= 1'b0;
            bvalid_q <= 1'b0;
        end else begin
            bready_q <= 1'b1;
            bvalid_q <= m_axi_bvalid && bready_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            bid_q <= '0;
            bresp_q <= '0;
        end else if (m_axi_bvalid && bready_q) begin
            bid_q <= m_axi_bid;
            bresp_q <= m_axi_bresp;
        end
    end

    assign m_axi_bready = bready_q && core_rst_n;
    assign wr_done_valid = bvalid_q;
    assign wr_done_mover = bid_q[5];
    assign wr_done_tag = bid_q[4:0];
    assign wr_done_error = bresp_q != 2'b00;

    // outstanding bursts
    logic [6:0] reads_open_q;
    logic [6:0] writes_open_q;
    logic       read_open;
    logic       read_close;
    logic       write_open;

    assign read_open = read_request_valid && read_request_ready;
    assign read_close = read_take && read_last_q;
    assign write_open = write_accept && !write_burst_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            reads_open_q <= '0;
        end else if (read_open != read_close) begin
            reads_open_q <= read_open ? reads_open_q + 7'd1 : reads_open_q - 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            writes_open_q <= '0;
        end else if (write_open != bvalid_q) begin
            writes_open_q <= write_open ? writes_open_q + 7'd1 : writes_open_q - 7'd1;
        end
    end

    // error events, one a cycle
    // a write and a read error can arrive in one cycle, so the surplus waits in a count
    logic       write_error_event;
    logic [7:0] errors_waiting_q;
    logic [7:0] errors_total;
    logic       error_event_q;

    assign write_error_event = bvalid_q && wr_done_error;
    assign errors_total = errors_waiting_q + {7'd0, write_error_event} + {7'd0, read_error_event};

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            errors_waiting_q <= '0;
            error_event_q <= 1'b0;
        end else begin
            errors_waiting_q <= errors_total - {7'd0, errors_total != 8'd0};
            error_event_q <= errors_total != 8'd0;
        end
    end

    assign axi_error_event = error_event_q;

    // clock gate control
    assign axi_idle = reads_open_q == 7'd0 && writes_open_q == 7'd0 && errors_waiting_q == 8'd0 && !error_event_q
                      && rready_q && bready_q;
    // Responses need no wake-up of their own: a read or write is open from its address handshake to its last
    // response, which keeps the unit out of idle. The pins' path to the gate enable missed setup (run rel-1).
    assign axi_wake = fill_rd_valid || move_rd_valid || wb_valid || move_wr_valid;

endmodule
