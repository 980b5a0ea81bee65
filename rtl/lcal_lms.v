// LMS engine

module lcal_lms #(
    parameter H = 32
) (
    input  wire            clk_qtr,
    input  wire            rst_qtr,
    input  wire            scan_en,
    input  wire            start,
    input  wire            take,
    input  wire [6:0]      code,
    input  wire [64*H-1:0] bank_data,
    input  wire            adapt_enable,
    input  wire [2:0]      gain,
    input  wire [2047:0]   shadow,
    output reg             shadow_we,
    output reg  [2:0]      shadow_segment,
    output wire [255:0]    shadow_entries,
    output reg             changed,
    output reg             saturated
);

    // Widths of the phase sums
    // A phase sums L lanes of 24-bit counts and 20-bit flips; the half-segment
    // sum 65536 * F - P lies between -2^(COUNT_BITS+18) and 2^(COUNT_BITS+15).
    localparam L = H / 8;
    localparam LANE_BITS = $clog2(L);
    localparam COUNT_BITS = 24 + LANE_BITS;
    localparam FLIP_BITS = 20 + LANE_BITS;
    localparam SUM_BITS = COUNT_BITS + 19;

    // Take gain and enable at the start of the dump
    reg       step_on;
    reg [2:0] step_gain;
    wire      step_now = start ? (adapt_enable && gain != 3'd0) : step_on;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            step_on <= 1'b0;
            step_gain <= 3'd0;
        end else if (start) begin
            step_on <= adapt_enable && gain != 3'd0;
            step_gain <= gain;
        end
    end

    // Gate the phase sum registers
    // They load only at a take of a stepping dump, so the bank reads of
    // SAMPLE do not toggle them.
    wire phase_clk;
    wire phase_enable = take & step_now;

    lcal_clock_gate u_phase_gate (
        .clk       (clk_qtr),
        .enable    (phase_enable),
        .scan_en   (scan_en),
        .gated_clk (phase_clk)
    );

    // Sum the lanes of each phase
    reg [8*COUNT_BITS-1:0] phase_count_next;
    reg [8*FLIP_BITS-1:0]  phase_msb_next;
    reg [8*FLIP_BITS-1:0]  phase_lsb_next;
    reg [COUNT_BITS-1:0]   lane_count;
    reg [FLIP_BITS-1:0]    lane_msb;
    reg [FLIP_BITS-1:0]    lane_lsb;
    integer                sum_phase;
    integer                sum_lane;

    always @(*) begin
        phase_count_next = {(8*COUNT_BITS){1'b0}};
        phase_msb_next = {(8*FLIP_BITS){1'b0}};
        phase_lsb_next = {(8*FLIP_BITS){1'b0}};
        lane_count = {COUNT_BITS{1'b0}};
        lane_msb = {FLIP_BITS{1'b0}};
        lane_lsb = {FLIP_BITS{1'b0}};
        for (sum_phase = 0; sum_phase < 8; sum_phase = sum_phase + 1) begin
            for (sum_lane = sum_phase * L; sum_lane < (sum_phase + 1) * L; sum_lane = sum_lane + 1) begin
                lane_count[23:0] = bank_data[64*sum_lane+40 +: 24];
                lane_msb[19:0] = bank_data[64*sum_lane+20 +: 20];
                lane_lsb[19:0] = bank_data[64*sum_lane +: 20];
                phase_count_next[COUNT_BITS*sum_phase +: COUNT_BITS] =
                    phase_count_next[COUNT_BITS*sum_phase +: COUNT_BITS] + lane_count;
                phase_msb_next[FLIP_BITS*sum_phase +: FLIP_BITS] =
                    phase_msb_next[FLIP_BITS*sum_phase +: FLIP_BITS] + lane_msb;
                phase_lsb_next[FLIP_BITS*sum_phase +: FLIP_BITS] =
                    phase_lsb_next[FLIP_BITS*sum_phase +: FLIP_BITS] + lane_lsb;
            end
        end
    end

    // Register the phase sums and the code
    reg [8*COUNT_BITS-1:0] phase_count;
    reg [8*FLIP_BITS-1:0]  phase_msb;
    reg [8*FLIP_BITS-1:0]  phase_lsb;
    reg [6:0]              sum_code;

    always @(posedge phase_clk) begin
        phase_count <= phase_count_next;
        phase_msb <= phase_msb_next;
        phase_lsb <= phase_lsb_next;
        sum_code <= code;
    end

    // Mark a code waiting in the phase sum registers
    reg sum_valid;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= phase_enable;
        end
    end

    // Gate the half-segment sums
    wire sum_clk;

    lcal_clock_gate u_sum_gate (
        .clk       (clk_qtr),
        .enable    (sum_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    // Gate the held entries at the last code of a segment
    wire hold_clk;
    wire hold_enable = phase_enable && code[3:0] == 4'd15;
    wire segment_done = sum_valid && sum_code[3:0] == 4'd15;

    lcal_clock_gate u_hold_gate (
        .clk       (clk_qtr),
        .enable    (hold_enable),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    // Flag the finished lower half and the segment write
    // In the cycle after the last code of a half-segment its sum is complete:
    // a lower half keeps its error, an upper half steps the segment.
    reg lower_done;

    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            lower_done <= 1'b0;
            shadow_we <= 1'b0;
            shadow_segment <= 3'd0;
        end else begin
            lower_done <= sum_valid && sum_code[3:0] == 4'd7;
            shadow_we <= segment_done;
            if (segment_done) begin
                shadow_segment <= sum_code[6:4];
            end
        end
    end

    // Start a new sum at the first code of a half-segment
    wire sum_first = sum_code[2:0] == 3'd0;

    // Channels, MSB of phase p at 2p, LSB at 2p+1
    wire [15:0] entry_changed;
    wire [15:0] entry_clamped;

    genvar phase;
    genvar bit_index;
    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_phase
            for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_bit
                lcal_lms_channel #(
                    .COUNT_BITS (COUNT_BITS),
                    .FLIP_BITS  (FLIP_BITS),
                    .SUM_BITS   (SUM_BITS),
                    .BIT_INDEX  (bit_index)
                ) u_channel (
                    .clk_qtr       (clk_qtr),
                    .clk_take      (phase_clk),
                    .clk_sum       (sum_clk),
                    .clk_hold      (hold_clk),
                    .entries       (shadow[256*phase + 128*bit_index +: 128]),
                    .code          (code),
                    .first         (sum_first),
                    .count         (phase_count[COUNT_BITS*phase +: COUNT_BITS]),
                    .flips         (bit_index == 0 ? phase_msb[FLIP_BITS*phase +: FLIP_BITS]
                                                   : phase_lsb[FLIP_BITS*phase +: FLIP_BITS]),
                    .lower_done    (lower_done),
                    .gain          (step_gain),
                    .stepped_entry (shadow_entries[32*phase + 16 - 16*bit_index +: 16]),
                    .entry_changed (entry_changed[2*phase + bit_index]),
                    .entry_clamped (entry_clamped[2*phase + bit_index])
                );
            end
        end
    endgenerate

    // Keep the changed level and pulse the clamp flag
    always @(posedge clk_qtr) begin
        if (rst_qtr) begin
            changed <= 1'b0;
            saturated <= 1'b0;
        end else begin
            saturated <= shadow_we && entry_clamped != 16'd0;
            if (start) begin
                changed <= 1'b0;
            end else if (shadow_we && entry_changed != 16'd0) begin
                changed <= 1'b1;
            end
        end
    end

endmodule
