// Register ring node

module lcal_ring (
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ring_i_vld,
    input  wire [15:0] ring_i_dat,
    output reg         ring_o_vld,
    output reg  [15:0] ring_o_dat,
    output reg         req_toggle,
    output reg  [1:0]  req_op,
    output reg  [9:0]  req_addr,
    output reg  [15:0] req_data,
    input  wire        rsp_toggle,
    input  wire [15:0] rsp_data,
    input  wire        core_ready
);

    localparam [1:0] OP_WRITE = 2'b00;
    localparam [1:0] OP_READ = 2'b01;

    // Held request operation after a reset
    // The core acknowledges this code without any action, so a request that
    // the core sees again after a reset of the node alone does nothing.
    localparam [1:0] OP_NONE = 2'b10;

    // Synchronise rst_n
    wire rst_n_sync;

    lcal_sync u_reset_sync (
        .clk (clk_ring),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    wire ring_reset = ~rst_n_sync;

    // Synchronise the core's acknowledge and ready
    // The acknowledge synchroniser has no reset: it follows the core's
    // toggle, which the core keeps equal to the request toggle in its reset.
    wire reply_toggle;
    wire ready;

    lcal_sync u_reply_sync (
        .clk (clk_ring),
        .rst (1'b0),
        .d   (rsp_toggle),
        .q   (reply_toggle)
    );

    lcal_sync u_ready_sync (
        .clk (clk_ring),
        .rst (ring_reset),
        .d   (core_ready),
        .q   (ready)
    );

    // Find the frame boundary while the core is ready
    // Words are dropped while the core is in reset, so that no request is
    // taken there, and after it until the first idle word, since a reset can
    // end in the middle of a passing frame whose data word would then read as
    // a header.
    reg framed;

    always @(posedge clk_ring) begin
        if (ring_reset || !ready) begin
            framed <= 1'b0;
        end else if (!ring_i_vld) begin
            framed <= 1'b1;
        end
    end

    // Classify the input word
    reg        in_second;
    wire       header = ring_i_vld && !in_second && framed;
    wire       data_word = ring_i_vld && in_second;
    wire [1:0] in_op = ring_i_dat[15:14];
    wire [3:0] in_hop = ring_i_dat[13:10];
    wire       in_request = !in_op[1];
    wire       for_node = header && in_request && in_hop == 4'd0;

    // Reply and request state
    reg  reply_pending;
    reg  reply_second;
    reg  read_waiting;
    reg  data_pass;
    reg  data_take;
    reg  overrun;
    wire toggle_pending = req_toggle ^ reply_toggle;
    wire busy = toggle_pending || read_waiting || reply_pending;

    // Claim the output for a reply
    // A reply starts only between frames, so it never splits a passing frame;
    // a word that arrives while the reply goes out is lost.
    wire reply_start = reply_pending && !reply_second && !data_word;
    wire slot_taken = reply_start || reply_second;
    wire word_lost = ring_i_vld && slot_taken;
    wire header_take = for_node && !slot_taken;

    // Decide on a taken request at its data word
    // The core's acknowledge of the previous request can arrive as late as
    // the data word, so the node is free from then on.
    wire frame_end = data_word && data_take;
    wire request_dropped = frame_end && busy;
    wire request_accept = frame_end && !busy;
    wire issue = request_accept;

    // Track the frame
    always @(posedge clk_ring) begin
        if (ring_reset) begin
            in_second <= 1'b0;
            data_pass <= 1'b0;
            data_take <= 1'b0;
        end else begin
            in_second <= header;
            if (header) begin
                data_pass <= !slot_taken && !for_node;
                data_take <= header_take;
            end
        end
    end

    // Keep the header of a taken frame
    wire       frame_clk;
    reg        frame_read;
    reg  [9:0] frame_addr;

    lcal_clock_gate u_frame_gate (
        .clk       (clk_ring),
        .enable    (header_take),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame_read <= in_op == OP_READ;
        frame_addr <= ring_i_dat[9:0];
    end

    // Hold the request for the core
    // The held words change only while no request is outstanding.
    wire request_clk;

    lcal_clock_gate u_request_gate (
        .clk       (clk_ring),
        .enable    (request_accept || ring_reset),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        if (ring_reset) begin
            req_op <= OP_NONE;
            req_addr <= 10'd0;
            req_data <= 16'd0;
        end else begin
            req_op <= frame_read ? OP_READ : OP_WRITE;
            req_addr <= frame_addr;
            req_data <= ring_i_dat;
        end
    end

    // Hand the request to the core
    always @(posedge clk_ring) begin
        if (ring_reset) begin
            req_toggle <= 1'b0;
            read_waiting <= 1'b0;
        end else begin
            if (issue) begin
                req_toggle <= ~req_toggle;
            end
            if (issue && frame_read) begin
                read_waiting <= 1'b1;
            end else if (!toggle_pending) begin
                read_waiting <= 1'b0;
            end
        end
    end

    // Queue a reply
    always @(posedge clk_ring) begin
        if (ring_reset) begin
            reply_pending <= 1'b0;
            reply_second <= 1'b0;
        end else begin
            if (read_waiting && !toggle_pending) begin
                reply_pending <= 1'b1;
            end else if (reply_start) begin
                reply_pending <= 1'b0;
            end
            reply_second <= reply_start;
        end
    end

    // Keep the sticky overrun flag
    // It reaches STATUS bit 15 through the reply data, and a write of 1 to that
    // bit clears it here.
    wire overrun_clear = issue && !frame_read && frame_addr == 10'h003 && ring_i_dat[15];

    always @(posedge clk_ring) begin
        if (ring_reset) begin
            overrun <= 1'b0;
        end else if (word_lost || request_dropped) begin
            overrun <= 1'b1;
        end else if (overrun_clear) begin
            overrun <= 1'b0;
        end
    end

    // Drive the output word
    wire [15:0] reply_header = {2'b10, 4'd0, req_addr};
    wire [15:0] reply_data = rsp_data | {req_addr == 10'h003 && overrun, 15'd0};

    always @(posedge clk_ring) begin
        if (ring_reset) begin
            ring_o_vld <= 1'b0;
            ring_o_dat <= 16'd0;
        end else if (reply_start) begin
            ring_o_vld <= 1'b1;
            ring_o_dat <= reply_header;
        end else if (reply_second) begin
            ring_o_vld <= 1'b1;
            ring_o_dat <= reply_data;
        end else if (header && !for_node) begin
            ring_o_vld <= 1'b1;
            ring_o_dat <= in_request ? {in_op, in_hop - 4'd1, ring_i_dat[9:0]} : ring_i_dat;
        end else if (data_word && data_pass) begin
            ring_o_vld <= 1'b1;
            ring_o_dat <= ring_i_dat;
        end else begin
            ring_o_vld <= 1'b0;
            ring_o_dat <= 16'd0;
        end
    end

endmodule
