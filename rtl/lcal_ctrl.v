// Window sequencer and control registers

module lcal_ctrl (
    input  wire          clk_sym,
    input  wire          clk_half,
    input  wire          clk_qtr,
    input  wire          rst_sym,
    input  wire          rst_half,
    input  wire          rst_qtr,
    input  wire          scan_en,
    input  wire [1:0]    phase,
    input  wire          sync_event,
    input  wire          eq_frz_req,
    input  wire          eq_upd_ack,
    output reg           eq_frz_ack,
    output reg           eq_upd_req,
    input  wire          ring_req_toggle,
    input  wire [1:0]    ring_req_op,
    input  wire [9:0]    ring_req_addr,
    // Bits 8, 10 and 12 to 15 of a write reach no register
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]   ring_req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg           ring_rsp_toggle,
    output reg  [15:0]   ring_rsp_data,
    output reg           core_ready,
    output reg           sample_on,
    output reg           delay_valid_clear,
    output reg  [6:0]    delay_value,
    output reg           lane_run,
    output reg           bank_clear_we,
    output reg           bank_dump_re,
    output reg  [6:0]    bank_addr,
    output reg           lms_start,
    output reg           lms_take,
    output reg  [6:0]    lms_code,
    output reg           adapt_enable,
    output reg  [2:0]    gain,
    input  wire          lms_changed,
    input  wire          lms_saturated,
    output reg           load_strobe,
    output reg  [7:0]    seed_we,
    output wire [4:0]    seed_addr,
    output wire [7:0]    seed_data,
    input  wire [2047:0] active,
    input  wire [2047:0] shadow
);

    localparam [2:0] WAIT_SYNC = 3'd0;
    localparam [2:0] FLUSH = 3'd1;
    localparam [2:0] SAMPLE = 3'd2;
    localparam [2:0] DRAIN = 3'd3;
    localparam [2:0] DUMP = 3'd4;
    localparam [2:0] UPDATE = 3'd5;

    localparam [1:0] OP_WRITE = 2'b00;
    localparam [1:0] OP_READ = 2'b01;

    // Equalizer port flops
    reg freeze_in;
    reg ack_in;

    // Sequencer state
    reg  [2:0]  state;
    reg  [14:0] count;
    reg  [2:0]  state_next;
    reg  [14:0] count_next;
    reg         state_enter;
    reg  [7:0]  window_last;
    reg         restart_latched;
    reg         load_issue;
    reg         load_request;
    wire        restart_event = sync_event | freeze_in;
    wire        load_due = lms_changed | load_request;

    // Take the equalizer pins
    // Before the first sync pulse the equalizer's clk_qtr phase is unknown,
    // so in WAIT_SYNC the freeze flop takes eq_frz_req through the
    // synchroniser. FLUSH starts at E0+4, the first common clk_qtr edge after
    // a sync pulse, and the selection changes at that edge, so from the next
    // edge on the pin is sampled only on edges common with the equalizer's.
    // ack_in stays direct: eq_upd_req is low in WAIT_SYNC and masks it.
    wire freeze_synced;

    lcal_sync u_freeze_sync (
        .clk (clk_qtr),
        .rst (rst_qtr),
        .d   (eq_frz_req),
        .q   (freeze_synced)
    );

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            freeze_in <= 1'b0;
            ack_in <= 1'b0;
        end else begin
            freeze_in <= (state == WAIT_SYNC) ? freeze_synced : eq_frz_req;
            ack_in <= eq_upd_ack;
        end
    end

    // End of each state
    wire flush_end = count[5:0] == 6'd63;
    wire sample_end = count[14:7] == window_last && count[6:0] == 7'd127;
    wire drain_end = count[5:0] == 6'd32;
    wire dump_end = count[7:0] == 8'd135;
    wire update_end = load_issue | (~load_due & ~eq_upd_req);

    // Choose the next state
    always @(*) begin
        state_next = state;
        count_next = count + 15'd1;
        state_enter = 1'b0;
        case (state)
            WAIT_SYNC: begin
                if (sync_event) begin
                    state_next = FLUSH;
                    state_enter = 1'b1;
                end
            end
            FLUSH: begin
                if (restart_event) begin
                    state_enter = 1'b1;
                end else if (flush_end) begin
                    state_next = SAMPLE;
                    state_enter = 1'b1;
                end
            end
            SAMPLE: begin
                if (restart_event) begin
                    state_next = FLUSH;
                    state_enter = 1'b1;
                end else if (sample_end) begin
                    state_next = DRAIN;
                    state_enter = 1'b1;
                end
            end
            DRAIN: begin
                if (drain_end) begin
                    state_next = DUMP;
                    state_enter = 1'b1;
                end
            end
            DUMP: begin
                if (dump_end) begin
                    state_next = UPDATE;
                    state_enter = 1'b1;
                end
            end
            UPDATE: begin
                if (update_end) begin
                    state_next = (restart_latched | restart_event) ? FLUSH : SAMPLE;
                    state_enter = 1'b1;
                end
            end
            default: begin
                state_next = WAIT_SYNC;
                state_enter = 1'b1;
            end
        endcase
        if (state_enter) begin
            count_next = 15'd0;
        end
    end

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            state <= WAIT_SYNC;
            count <= 15'd0;
        end else begin
            state <= state_next;
            count <= count_next;
        end
    end

    // Latch events that arrive after SAMPLE
    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            restart_latched <= 1'b0;
        end else if (state == UPDATE && update_end) begin
            restart_latched <= 1'b0;
        end else if ((state == DRAIN || state == DUMP || state == UPDATE) && restart_event) begin
            restart_latched <= 1'b1;
        end
    end

    // Sampler, delay line and LMS controls
    wire dump_next = state_next == DUMP;
    wire take_settings = state_enter && (state_next == FLUSH || state_next == SAMPLE);

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            sample_on <= 1'b0;
            delay_valid_clear <= 1'b1;
            lms_start <= 1'b0;
            lms_take <= 1'b0;
            lms_code <= 7'd0;
        end else begin
            sample_on <= state_next == SAMPLE;
            delay_valid_clear <= state_next != SAMPLE && state_next != DRAIN;
            lms_start <= dump_next && state != DUMP;
            lms_take <= dump_next && !count_next[7];
            lms_code <= count_next[6:0];
        end
    end

    // Acknowledge a freeze before the first sync pulse
    // CONTROL bit 5 lets the acknowledge rise in WAIT_SYNC. Once high it
    // falls only with the freeze flop, whatever is written to the bit.
    reg ack_before_sync;

    // Update request
    wire update_entry = state == DUMP && dump_end;
    wire update_waiting = state == UPDATE && !eq_upd_req;
    wire request_raise = (update_entry || update_waiting) && load_due && !freeze_in && !ack_in;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            eq_upd_req <= 1'b0;
            load_issue <= 1'b0;
            eq_frz_ack <= 1'b0;
        end else begin
            if (load_issue) begin
                eq_upd_req <= 1'b0;
            end else if (request_raise) begin
                eq_upd_req <= 1'b1;
            end
            load_issue <= eq_upd_req && ack_in && !load_issue;
            eq_frz_ack <= freeze_in && !eq_upd_req && (state != WAIT_SYNC || ack_before_sync || eq_frz_ack);
        end
    end

    // Strobe the table load
    // load_issue rises at a clk_qtr edge, so phase is 0 in the next clk_sym
    // cycle; the active tables change at the edge after that. rst_qtr also
    // holds the strobe off, since load_issue has no known value until the
    // first clk_qtr edge of a reset, and an unknown strobe would reach the
    // active tables' clock gate.
    always @(posedge clk_sym) begin
        if (rst_sym || rst_qtr) begin
            load_strobe <= 1'b0;
        end else begin
            load_strobe <= load_issue && phase == 2'd0;
        end
    end

    // Lane controls
    // A clk_half edge that is also a clk_qtr edge starts the sequencer's next
    // cycle, so it takes the next state; the middle edge takes the current one.
    // The divider never skips a state, so the two kinds of edge alternate.
    reg  next_edge_qtr;
    wire clear_next = state_next == WAIT_SYNC || state_next == FLUSH;
    wire clear_now = state == WAIT_SYNC || state == FLUSH;

    always @(posedge clk_half) begin
        if (rst_half) begin
            next_edge_qtr <= 1'b1;
            lane_run <= 1'b0;
            bank_clear_we <= 1'b0;
            bank_dump_re <= 1'b0;
            bank_addr <= 7'd0;
        end else if (next_edge_qtr) begin
            next_edge_qtr <= 1'b0;
            lane_run <= state_next == SAMPLE || state_next == DRAIN;
            bank_clear_we <= clear_next;
            bank_dump_re <= dump_next && !count_next[7];
            bank_addr <= clear_next ? {count_next[5:0], 1'b0} : count_next[6:0];
        end else begin
            next_edge_qtr <= 1'b1;
            lane_run <= state == SAMPLE || state == DRAIN;
            bank_clear_we <= clear_now || (state == DUMP && !count[7]);
            bank_dump_re <= 1'b0;
            bank_addr <= clear_now ? {count[5:0], 1'b1} : count[6:0];
        end
    end

    // Ring request crossing
    wire request_toggle;

    lcal_sync u_request_sync (
        .clk (clk_qtr),
        .rst (1'b0),
        .d   (ring_req_toggle),
        .q   (request_toggle)
    );

    // Capture a new request
    // Writes are acknowledged at the capture, reads once the data is ready.
    // In reset the acknowledge follows the request toggle, so that no stale
    // request runs after reset.
    reg  command_valid;
    reg  read_valid;
    wire request_new = (request_toggle ^ ring_rsp_toggle) && !command_valid && !read_valid;
    wire command_clk;

    lcal_clock_gate u_command_gate (
        .clk       (clk_qtr),
        .enable    (request_new),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    reg [1:0] command_op;
    reg [9:0] command_addr;
    reg [7:0] command_data;
    reg       command_clear_saturation;
    reg       command_clear_seed_refused;

    always @(posedge command_clk) begin
        command_op <= ring_req_op;
        command_addr <= ring_req_addr;
        command_data <= ring_req_data[7:0];
        command_clear_saturation <= ring_req_data[9];
        command_clear_seed_refused <= ring_req_data[11];
    end

    wire command_read = command_op == OP_READ;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            command_valid <= 1'b0;
            read_valid <= 1'b0;
            ring_rsp_toggle <= request_toggle;
        end else begin
            command_valid <= request_new;
            read_valid <= command_valid && command_read;
            if (request_new && ring_req_op != OP_READ) begin
                ring_rsp_toggle <= request_toggle;
            end else if (read_valid) begin
                ring_rsp_toggle <= ~ring_rsp_toggle;
            end
        end
    end

    // Decode the address
    wire to_control = command_addr == 10'h000;
    wire to_window = command_addr == 10'h001;
    wire to_delay = command_addr == 10'h002;
    wire to_status = command_addr == 10'h003;
    wire to_table = command_addr[9];
    wire to_shadow = command_addr[8];
    wire write_now = command_valid && command_op == OP_WRITE;

    // Seed write rule
    wire load_pending = load_request || (state == UPDATE && lms_changed) || eq_upd_req;
    wire seed_write = write_now && to_table && to_shadow;
    // Refuse seeds during every dump, since the LMS engine took the enable at its start.
    wire seed_allowed = !adapt_enable && !load_pending && state != DUMP;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            seed_we <= 8'd0;
        end else if (seed_write && seed_allowed) begin
            seed_we <= 8'd1 << command_addr[7:5];
        end else begin
            seed_we <= 8'd0;
        end
    end

    assign seed_addr = command_addr[4:0];
    assign seed_data = command_data[7:0];

    // Control register
    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            adapt_enable <= 1'b0;
            gain <= 3'd1;
            load_request <= 1'b0;
            ack_before_sync <= 1'b1;
        end else begin
            if (write_now && to_control) begin
                adapt_enable <= command_data[0];
                gain <= command_data[3:1];
                ack_before_sync <= command_data[5];
            end
            if (write_now && to_control && command_data[4]) begin
                load_request <= 1'b1;
            end else if (load_issue) begin
                load_request <= 1'b0;
            end
        end
    end

    // Window and delay, pending and in use
    reg  [7:0] window_pending;
    reg  [6:0] delay_pending;
    reg        write_pending;
    wire [7:0] window_length = (window_pending == 8'd0) ? 8'd1 : window_pending;
    reg  [6:0] delay_clamped;

    always @(*) begin
        if (delay_pending == 7'd0) begin
            delay_clamped = 7'd1;
        end else if (delay_pending > 7'd64) begin
            delay_clamped = 7'd64;
        end else begin
            delay_clamped = delay_pending;
        end
    end

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            window_pending <= 8'd1;
            delay_pending <= 7'd20;
            write_pending <= 1'b0;
            window_last <= 8'd0;
            delay_value <= 7'd20;
        end else begin
            if (write_now && to_window) begin
                window_pending <= command_data[7:0];
            end
            if (write_now && to_delay) begin
                delay_pending <= command_data[6:0];
            end
            if (write_now && (to_window || to_delay)) begin
                write_pending <= 1'b1;
            end else if (take_settings) begin
                write_pending <= 1'b0;
            end
            if (take_settings) begin
                window_last <= window_length - 8'd1;
                delay_value <= delay_clamped;
            end
        end
    end

    // Status flags
    reg [7:0] windows_done;
    reg       saturation;
    reg       seed_refused;
    reg       synced;
    wire      clear_saturation = write_now && to_status && command_clear_saturation;
    wire      clear_seed_refused = write_now && to_status && command_clear_seed_refused;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            windows_done <= 8'd0;
            saturation <= 1'b0;
            seed_refused <= 1'b0;
            synced <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            if (update_entry) begin
                windows_done <= windows_done + 8'd1;
            end
            if (lms_saturated) begin
                saturation <= 1'b1;
            end else if (clear_saturation) begin
                saturation <= 1'b0;
            end
            if (seed_write && !seed_allowed) begin
                seed_refused <= 1'b1;
            end else if (clear_seed_refused) begin
                seed_refused <= 1'b0;
            end
            if (sync_event) begin
                synced <= 1'b1;
            end
            core_ready <= 1'b1;
        end
    end

    // Select the table field of each phase
    // The active tables are clk_sym flops, so the first read stage is kept
    // beside them and the phase is chosen a cycle later.
    wire table_stage_clk;

    lcal_clock_gate u_table_gate (
        .clk       (clk_qtr),
        .enable    (command_valid && command_read && to_table),
        .scan_en   (scan_en),
        .gated_clk (table_stage_clk)
    );

    reg [63:0] table_fields;
    integer    table_phase;

    always @(posedge table_stage_clk) begin
        for (table_phase = 0; table_phase < 8; table_phase = table_phase + 1) begin
            if (to_shadow) begin
                table_fields[8*table_phase +: 8] <= shadow[256*table_phase + 8*command_addr[4:0] +: 8];
            end else begin
                table_fields[8*table_phase +: 8] <= active[256*table_phase + 8*command_addr[4:0] +: 8];
            end
        end
    end

    // Read data
    wire [7:0]  field = table_fields[8*command_addr[7:5] +: 8];
    wire [15:0] status_value = {1'b0, synced, eq_upd_req, load_pending, seed_refused, write_pending, saturation, eq_frz_ack, windows_done};
    reg  [15:0] read_value;

    always @(*) begin
        if (to_table) begin
            read_value = {{8{field[7]}}, field};
        end else if (to_control) begin
            read_value = {10'd0, ack_before_sync, load_request, gain, adapt_enable};
        end else if (to_window) begin
            read_value = {8'd0, window_pending};
        end else if (to_delay) begin
            read_value = {9'd0, delay_pending};
        end else if (to_status) begin
            read_value = status_value;
        end else begin
            read_value = 16'd0;
        end
    end

    // Hold the reply word through reset
    // The ring node may still be sending a reply for two clk_ring cycles
    // after the core has entered reset, so the word has no reset; the node
    // reads it only after a reply toggle.
    always @(posedge clk_qtr) begin
        if (read_valid) begin
            ring_rsp_data <= read_value;
        end
    end

endmodule
