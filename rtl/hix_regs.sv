module hix_regs (
    // apb4 slave
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    // no register decodes these bits
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [2:0]  apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  apb_pstrb,
    output logic        apb_pready,
    output logic [31:0] apb_prdata,
    output logic        apb_pslverr,

    // core clocks and reset
    input  logic        free_clk,
    input  logic        clk,
    input  logic        core_rst_n,

    // configuration and commands
    output logic        cfg_enable,
    output logic        cfg_mover_run,
    output logic [4:0]  cfg_n,
    output logic [4:0]  cfg_b,
    output logic [29:0] cfg_old_base,
    output logic [29:0] cfg_new_base,
    output logic [7:0]  cfg_slot_gap,
    output logic        cmd_flush,
    output logic        cmd_resize_start,
    output logic        cmd_commit,
    output logic        cursor_write,
    output logic [28:0] cursor_write_data,
    output logic        regs_wake,

    // status
    input  logic        st_walk_busy,
    input  logic        st_drained,
    input  logic        st_cache_empty,
    input  logic        st_flush_busy,
    input  logic        st_resize_active,
    input  logic        st_mover_busy,
    input  logic        st_mover_stopped,
    input  logic [28:0] st_cursor,

    // events
    input  logic        ev_fill_error,
    input  logic        ev_writeback_error,
    input  logic        ev_mover_read_error,
    input  logic        ev_mover_write_error,
    input  logic        ev_lookup,
    input  logic        ev_insert,
    input  logic        ev_delete,
    input  logic        ev_hit,
    input  logic        ev_miss,
    input  logic        ev_writeback,
    input  logic        ev_park,
    input  logic        ev_moved,
    input  logic        ev_axi_error
);

    localparam logic [31:0] BLOCK_ID = 32'h4849_5801;

    localparam int REG_ID = 0;
    localparam int REG_CTRL = 1;
    localparam int REG_COMMAND = 2;
    localparam int REG_STATUS = 3;
    localparam int REG_ERROR = 4;
    localparam int REG_GEOMETRY = 5;
    localparam int REG_OLD_BASE = 6;
    localparam int REG_NEW_BASE = 7;
    localparam int REG_CURSOR = 8;
    localparam int REG_SLOT_GAP = 9;
    localparam int REG_COUNTER = 10;
    localparam int COUNTERS = 9;
    localparam int REGISTERS = REG_COUNTER + COUNTERS;

    localparam logic [1:0] APB_IDLE = 2'd0;
    localparam logic [1:0] APB_REQUEST = 2'd1;
    localparam logic [1:0] APB_RELEASE = 2'd2;
    localparam logic [1:0] APB_DONE = 2'd3;

    localparam logic [1:0] CORE_IDLE = 2'd0;
    localparam logic [1:0] CORE_DECODE = 2'd1;
    localparam logic [1:0] CORE_EXECUTE = 2'd2;
    localparam logic [1:0] CORE_ACK = 2'd3;

    // apb pin registers
    logic        select_q;
    logic        enable_q;
    logic        write_q;
    logic [11:2] address_q;
    logic [29:0] wdata_q;
    logic [3:0]  strobe_q;
    logic [1:0]  apb_state;

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            select_q <= 1'b0;
            enable_q <= 1'b0;
        end else begin
            select_q <= apb_psel;
            enable_q <= apb_penable;
        end
    end

    // held while a request is out to the core
    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            write_q <= 1'b0;
            address_q <= '0;
            wdata_q <= '0;
            strobe_q <= '0;
        end else if (apb_psel && apb_state == APB_IDLE) begin
            write_q <= apb_pwrite;
            address_q <= apb_paddr[11:2];
            wdata_q <= apb_pwdata[29:0];
            strobe_q <= apb_pstrb;
        end
    end

    // crossing to the core
    logic        request_q;
    logic        ack_q;
    logic        ack_seen;
    logic        core_ready;
    logic        request_seen;
    logic        apb_alive;
    logic [31:0] core_rdata_q;
    logic        core_slverr_q;

    hix_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (ack_q),
        .q     (ack_seen)
    );

    // starts as ready so that presetn alone does not refuse the first access, and a core
    // reset that is really asserted still arrives within two edges and abandons the transfer
    hix_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    hix_sync u_request_sync (
        .clk   (free_clk),
        .rst_n (core_rst_n),
        .d     (request_q),
        .q     (request_seen)
    );

    hix_sync u_apb_reset_sync (
        .clk   (free_clk),
        .rst_n (core_rst_n),
        .d     (apb_rst_n),
        .q     (apb_alive)
    );

    // apb transfer sequence
    logic        access;
    logic        reject;
    logic        issue;
    logic        answer;
    logic        abandon;
    logic        release_done;
    logic        finish_error;
    logic        pready_q;
    logic        pslverr_q;
    logic [31:0] prdata_q;

    assign access = select_q && enable_q;
    assign reject = apb_state == APB_IDLE && access && !core_ready;
    assign issue = apb_state == APB_IDLE && access && core_ready && !ack_seen;
    assign answer = apb_state == APB_REQUEST && core_ready && ack_seen;
    assign abandon = apb_state == APB_REQUEST && !core_ready;
    assign release_done = apb_state == APB_RELEASE && !ack_seen;
    // a core reset lasts at least 8 pclk cycles, so one that began before the answer was taken
    // is still seen here and the possibly cleared answer is replaced
    assign finish_error = release_done && !core_ready;

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            apb_state <= APB_IDLE;
        end else begin
            case (apb_state)
                APB_IDLE: begin
                    if (reject) begin
                        apb_state <= APB_DONE;
                    end else if (issue) begin
                        apb_state <= APB_REQUEST;
                    end
                end
                APB_REQUEST: begin
                    if (answer || abandon) begin
                        apb_state <= APB_RELEASE;
                    end
                end
                APB_RELEASE: begin
                    if (release_done) begin
                        apb_state <= APB_DONE;
                    end
                end
                default: begin
                    // the pin registers lag by one cycle, so the finished access is still seen once
                    if (!access) begin
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // either reset drops the request
    always_ff @(posedge pclk) begin
        if (!apb_rst_n || !core_ready) begin
            request_q <= 1'b0;
        end else if (issue) begin
            request_q <= 1'b1;
        end else if (answer) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            prdata_q <= '0;
            pslverr_q <= 1'b0;
        end else if (answer) begin
            prdata_q <= core_rdata_q;
            pslverr_q <= core_slverr_q;
        end else if (reject || finish_error) begin
            prdata_q <= '0;
            pslverr_q <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            pready_q <= 1'b0;
        end else begin
            pready_q <= reject || release_done;
        end
    end

    assign apb_pready = pready_q && apb_rst_n;
    assign apb_prdata = prdata_q;
    assign apb_pslverr = pslverr_q;

    // core side of the handshake
    logic [1:0]  core_state;
    logic        handshake_clear;
    logic        start;
    logic        access_write;
    logic [9:0]  access_address;
    logic [29:0] access_wdata;
    logic [3:0]  access_strobe;

    assign handshake_clear = !core_rst_n || !apb_alive;
    assign start = core_state == CORE_IDLE && request_seen;

    always_ff @(posedge clk) begin
        if (handshake_clear) begin
            core_state <= CORE_IDLE;
            ack_q <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (request_seen) begin
                        core_state <= CORE_DECODE;
                    end
                end
                CORE_DECODE: begin
                    core_state <= CORE_EXECUTE;
                end
                CORE_EXECUTE: begin
                    core_state <= CORE_ACK;
                    ack_q <= 1'b1;
                end
                default: begin
                    if (!request_seen) begin
                        core_state <= CORE_IDLE;
                        ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // the apb side holds these while request_q is high
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_wdata <= '0;
            access_strobe <= '0;
        end else if (start) begin
            access_write <= write_q;
            access_address <= address_q;
            access_wdata <= wdata_q;
            access_strobe <= strobe_q;
        end
    end

    // address decode
    logic [REGISTERS-1:0] decoded;
    logic [REGISTERS-1:0] selected_q;
    logic                 unmapped_q;

    always_comb begin
        for (int i = 0; i < REG_COUNTER; i++) begin
            decoded[i] = access_address == 10'(i);
        end
        for (int k = 0; k < COUNTERS; k++) begin
            decoded[REG_COUNTER + k] = access_address == 10'(64 + k);
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            selected_q <= '0;
            unmapped_q <= 1'b0;
        end else if (core_state == CORE_DECODE) begin
            selected_q <= decoded;
            unmapped_q <= decoded == '0;
        end
    end

    // write values after byte strobes
    logic        execute;
    logic [29:0] mask;
    logic [1:0]  ctrl_next;
    logic [4:0]  n_next;
    logic [4:0]  b_next;
    logic [29:0] old_base_next;
    logic [29:0] new_base_next;
    logic [28:0] cursor_next;
    logic [7:0]  slot_gap_next;
    logic [4:0]  error_clear_bits;
    logic [2:0]  command;

    assign execute = core_state == CORE_EXECUTE;
    assign mask = {{6{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
    assign ctrl_next = ({cfg_mover_run, cfg_enable} & ~mask[1:0]) | (access_wdata[1:0] & mask[1:0]);
    assign n_next = (cfg_n & ~mask[4:0]) | (access_wdata[4:0] & mask[4:0]);
    assign b_next = (cfg_b & ~mask[12:8]) | (access_wdata[12:8] & mask[12:8]);
    assign old_base_next = (cfg_old_base & ~mask) | (access_wdata & mask);
    assign new_base_next = (cfg_new_base & ~mask) | (access_wdata & mask);
    assign cursor_next = (st_cursor & ~mask[28:0]) | (access_wdata[28:0] & mask[28:0]);
    assign slot_gap_next = (cfg_slot_gap & ~mask[7:0]) | (access_wdata[7:0] & mask[7:0]);
    assign error_clear_bits = access_wdata[4:0] & mask[4:0];
    assign command = access_wdata[2:0] & mask[2:0];

    // acceptance
    logic resize_done;
    logic guard_open;
    logic geometry_legal;
    logic command_single;
    logic flush_allowed;
    logic start_allowed;
    logic command_refused;
    logic base_refused;
    logic read_only;
    logic refused;
    logic accepted_write;
    logic start_refused;

    assign resize_done = st_resize_active && st_cursor == (29'd1 << cfg_n);
    // A mover error keeps the guard shut until rst_n. A cursor write would otherwise reopen the window of a
    // stopped bucket, and requests on it would be served again.
    assign guard_open = st_drained && st_cache_empty && !cfg_mover_run && !st_mover_busy && !st_mover_stopped;
    assign geometry_legal = n_next >= 5'd8 && n_next <= 5'd28 && b_next <= 5'd16 && b_next <= n_next;
    assign command_single = command == 3'b001 || command == 3'b010 || command == 3'b100;
    assign flush_allowed = !cfg_mover_run && !st_mover_busy;
    assign start_allowed = !st_resize_active && cfg_n - cfg_b <= 5'd15 && cfg_n <= 5'd27;
    assign command_refused = !command_single
                             || (command[0] && !flush_allowed)
                             || (command[1] && !start_allowed)
                             || (command[2] && !resize_done);
    assign base_refused = (selected_q[REG_OLD_BASE] && (old_base_next & ((30'd1 << cfg_n) - 30'd1)) != '0)
                          || (selected_q[REG_NEW_BASE] && (new_base_next & ((30'd1 << (cfg_n + 5'd1)) - 30'd1)) != '0)
                          || (selected_q[REG_CURSOR] && cursor_next > (29'd1 << cfg_n));
    assign read_only = selected_q[REG_ID] || selected_q[REG_STATUS] || selected_q[REGISTERS-1:REG_COUNTER] != '0;
    assign refused = unmapped_q
                     || (access_write && read_only)
                     || (access_write && selected_q[REG_GEOMETRY] && !(guard_open && geometry_legal))
                     || (access_write && (selected_q[REG_OLD_BASE] || selected_q[REG_NEW_BASE] || selected_q[REG_CURSOR])
                         && (!guard_open || base_refused))
                     || (access_write && selected_q[REG_SLOT_GAP] && slot_gap_next == 8'd0)
                     || (access_write && selected_q[REG_COMMAND] && command_refused);
    assign accepted_write = execute && access_write && !refused;
    assign start_refused = execute && access_write && selected_q[REG_COMMAND] && command == 3'b010 && !start_allowed;

    // registers
    logic [4:0] error_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_enable <= 1'b0;
            cfg_mover_run <= 1'b0;
        end else if (accepted_write && selected_q[REG_CTRL]) begin
            cfg_enable <= ctrl_next[0];
            cfg_mover_run <= ctrl_next[1];
        end
    end

    // the commit takes effect in the cycle of its pulse, together with the mover's cursor reset
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_n <= 5'd8;
        end else if (cmd_commit) begin
            cfg_n <= cfg_n + 5'd1;
        end else if (accepted_write && selected_q[REG_GEOMETRY]) begin
            cfg_n <= n_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_b <= 5'd8;
        end else if (accepted_write && selected_q[REG_GEOMETRY]) begin
            cfg_b <= b_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_old_base <= '0;
        end else if (cmd_commit) begin
            cfg_old_base <= cfg_new_base;
        end else if (accepted_write && selected_q[REG_OLD_BASE]) begin
            cfg_old_base <= old_base_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_new_base <= '0;
        end else if (accepted_write && selected_q[REG_NEW_BASE]) begin
            cfg_new_base <= new_base_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_slot_gap <= 8'd16;
        end else if (accepted_write && selected_q[REG_SLOT_GAP]) begin
            cfg_slot_gap <= slot_gap_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cursor_write_data <= '0;
        end else if (accepted_write && selected_q[REG_CURSOR]) begin
            cursor_write_data <= cursor_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cursor_write <= 1'b0;
            cmd_flush <= 1'b0;
            cmd_resize_start <= 1'b0;
            cmd_commit <= 1'b0;
        end else begin
            cursor_write <= accepted_write && selected_q[REG_CURSOR];
            cmd_flush <= accepted_write && selected_q[REG_COMMAND] && command[0];
            cmd_resize_start <= accepted_write && selected_q[REG_COMMAND] && command[1];
            cmd_commit <= accepted_write && selected_q[REG_COMMAND] && command[2];
        end
    end

    // events are registered once before they count
    logic [3:0]          error_event_q;
    logic [COUNTERS-1:0] count_event_q;
    logic [3:0]          error_events;
    logic [COUNTERS-1:0] count_events;

    assign error_events = {ev_mover_write_error, ev_mover_read_error, ev_writeback_error, ev_fill_error};
    assign count_events = {ev_axi_error, ev_moved, ev_park, ev_writeback, ev_miss, ev_hit, ev_delete, ev_insert, ev_lookup};

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            error_event_q <= '0;
            count_event_q <= '0;
        end else begin
            error_event_q <= error_events;
            count_event_q <= count_events;
        end
    end

    // a hardware set wins over a software clear in the same cycle
    logic [4:0] error_clear;

    assign error_clear = accepted_write && selected_q[REG_ERROR] ? error_clear_bits : 5'd0;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            error_q <= '0;
        end else begin
            error_q <= (error_q & ~error_clear) | {error_event_q, start_refused};
        end
    end

    // event counters
    logic [COUNTERS-1:0][31:0] counter_q;

    always_ff @(posedge clk) begin
        for (int k = 0; k < COUNTERS; k++) begin
            if (!core_rst_n) begin
                counter_q[k] <= '0;
            end else if (count_event_q[k]) begin
                counter_q[k] <= counter_q[k] + 32'd1;
            end
        end
    end

    // read data
    logic [REGISTERS-1:0][31:0] value;
    logic [31:0]                read_value;

    always_comb begin
        value = '0;
        value[REG_ID] = BLOCK_ID;
        value[REG_CTRL] = {30'd0, cfg_mover_run, cfg_enable};
        value[REG_STATUS] = {25'd0, resize_done, st_mover_busy, st_resize_active, st_flush_busy, st_cache_empty,
                             st_drained, st_walk_busy};
        value[REG_ERROR] = {27'd0, error_q};
        value[REG_GEOMETRY] = {19'd0, cfg_b, 3'd0, cfg_n};
        value[REG_OLD_BASE] = {2'd0, cfg_old_base};
        value[REG_NEW_BASE] = {2'd0, cfg_new_base};
        value[REG_CURSOR] = {3'd0, st_cursor};
        value[REG_SLOT_GAP] = {24'd0, cfg_slot_gap};
        for (int k = 0; k < COUNTERS; k++) begin
            value[REG_COUNTER + k] = counter_q[k];
        end
        read_value = '0;
        for (int i = 0; i < REGISTERS; i++) begin
            read_value = read_value | (selected_q[i] ? value[i] : 32'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            core_rdata_q <= '0;
            core_slverr_q <= 1'b0;
        end else if (execute) begin
            core_rdata_q <= access_write || refused ? 32'd0 : read_value;
            core_slverr_q <= refused;
        end
    end

    // clock gate control
    assign regs_wake = request_seen || core_state != CORE_IDLE || error_events != '0 || count_events != '0
                       || error_event_q != '0 || count_event_q != '0;

endmodule
