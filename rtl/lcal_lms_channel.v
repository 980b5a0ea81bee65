// LMS channel of one phase and bit

module lcal_lms_channel #(
    parameter COUNT_BITS = 26,
    parameter FLIP_BITS = 22,
    parameter SUM_BITS = 45,
    parameter BIT_INDEX = 0
) (
    input  wire                  clk_qtr,
    input  wire                  clk_take,
    input  wire                  clk_sum,
    input  wire                  clk_hold,
    input  wire [127:0]          entries,
    input  wire [6:0]            code,
    input  wire                  first,
    input  wire [COUNT_BITS-1:0] count,
    input  wire [FLIP_BITS-1:0]  flips,
    input  wire                  lower_done,
    input  wire [2:0]            gain,
    output wire [15:0]           stepped_entry,
    output wire                  entry_changed,
    output wire                  entry_clamped
);

    // Rows of the product count * q, one for each radix-4 digit of -q
    localparam ROW_BITS = COUNT_BITS + 2;

    // Sum -2^(ROW_BITS-1) * 4^i over the eight rows (0x5555 = sum of 4^i)
    // Each row keeps its sign as an inverted top bit; this constant removes the
    // offset that the inversion adds, so no row needs sign extension.
    localparam [SUM_BITS-1:0] ROW_SIGN_CONSTANT =
        {SUM_BITS{1'b0}} - ({{(SUM_BITS-16){1'b0}}, 16'h5555} << (ROW_BITS - 1));

    // Return q(n), the flip probability of an LLR of n steps in units of 2^-16
    function [15:0] flip_probability;
        input [5:0] magnitude;
        begin
            case (magnitude)
                6'd0: flip_probability = 16'd32768;
                6'd1: flip_probability = 16'd28693;
                6'd2: flip_probability = 16'd24743;
                6'd3: flip_probability = 16'd21025;
                6'd4: flip_probability = 16'd17625;
                6'd5: flip_probability = 16'd14595;
                6'd6: flip_probability = 16'd11955;
                6'd7: flip_probability = 16'd9702;
                6'd8: flip_probability = 16'd7812;
                6'd9: flip_probability = 16'd6249;
                6'd10: flip_probability = 16'd4971;
                6'd11: flip_probability = 16'd3938;
                6'd12: flip_probability = 16'd3108;
                6'd13: flip_probability = 16'd2446;
                6'd14: flip_probability = 16'd1921;
                6'd15: flip_probability = 16'd1506;
                6'd16: flip_probability = 16'd1179;
                6'd17: flip_probability = 16'd922;
                6'd18: flip_probability = 16'd720;
                6'd19: flip_probability = 16'd562;
                6'd20: flip_probability = 16'd439;
                6'd21: flip_probability = 16'd342;
                6'd22: flip_probability = 16'd267;
                6'd23: flip_probability = 16'd208;
                6'd24: flip_probability = 16'd162;
                6'd25: flip_probability = 16'd126;
                6'd26: flip_probability = 16'd98;
                6'd27: flip_probability = 16'd77;
                6'd28: flip_probability = 16'd60;
                6'd29: flip_probability = 16'd47;
                6'd30: flip_probability = 16'd36;
                6'd31: flip_probability = 16'd28;
                default: flip_probability = 16'd22;
            endcase
        end
    endfunction

    // Return the sign of a value as -1, 0 or +1
    function signed [1:0] sign_of;
        input negative;
        input zero;
        begin
            if (negative) begin
                sign_of = -2'sd1;
            end else if (zero) begin
                sign_of = 2'sd0;
            end else begin
                sign_of = 2'sd1;
            end
        end
    endfunction

    // Select the entry of the code's segment
    wire [15:0]       entry = entries[16*code[6:4] +: 16];
    wire signed [7:0] slope = entry[15:8];
    wire signed [7:0] offset = entry[7:0];

    // Compute the shadow LLR of the code
    wire signed [12:0] llr_sum = $signed({{3{offset[7]}}, offset, 2'b00}) + slope * $signed({1'b0, code[3:0]});
    wire signed [12:0] llr_rounded = (llr_sum + 13'sd8) >>> 4;
    reg         [5:0]  llr_magnitude;

    always @(*) begin
        if (llr_rounded < -13'sd32) begin
            llr_magnitude = 6'd32;
        end else if (llr_rounded > 13'sd31) begin
            llr_magnitude = 6'd31;
        end else if (llr_rounded < 13'sd0) begin
            llr_magnitude = -llr_rounded[5:0];
        end else begin
            llr_magnitude = llr_rounded[5:0];
        end
    end

    // Register the LLR magnitude with the phase sums
    reg [5:0] magnitude;

    always @(posedge clk_take) begin
        magnitude <= llr_magnitude;
    end

    // Recode -q into radix-4 digits
    // -q fits 16 bits since q is at most 32,768. Digit i is
    // -2 b(2i+1) + b(2i) + b(2i-1) of -q, with b(-1) = 0.
    wire [15:0] negative_q = -flip_probability(magnitude);
    wire [16:0] digit_bits = {negative_q, 1'b0};

    // Form the rows and the +1 of each negated row
    reg [SUM_BITS-1:0] row_sum;
    reg [SUM_BITS-1:0] row_carries;
    reg [ROW_BITS-1:0] row_magnitude;
    reg [ROW_BITS-1:0] row_bits;
    reg                row_negative;
    reg                row_one;
    reg                row_two;
    integer            row;

    always @(*) begin
        row_sum = ROW_SIGN_CONSTANT;
        row_carries = {SUM_BITS{1'b0}};
        for (row = 0; row < 8; row = row + 1) begin
            row_negative = digit_bits[2*row+2];
            row_one = digit_bits[2*row+1] ^ digit_bits[2*row];
            row_two = (digit_bits[2*row+2] & ~digit_bits[2*row+1] & ~digit_bits[2*row])
                | (~digit_bits[2*row+2] & digit_bits[2*row+1] & digit_bits[2*row]);
            row_magnitude = ({ROW_BITS{row_one}} & {2'b00, count}) | ({ROW_BITS{row_two}} & {1'b0, count, 1'b0});
            row_bits = row_magnitude ^ {ROW_BITS{row_negative}};
            row_bits[ROW_BITS-1] = ~row_bits[ROW_BITS-1];
            row_sum = row_sum + ({{(SUM_BITS-ROW_BITS){1'b0}}, row_bits} << (2 * row));
            row_carries[2*row] = row_negative;
        end
    end

    // Accumulate 65536 * F - P over the half-segment
    // The first code of a half-segment starts a new sum.
    reg  [SUM_BITS-1:0] sum;
    wire [SUM_BITS-1:0] sum_base = first ? {SUM_BITS{1'b0}} : sum;
    wire [SUM_BITS-1:0] flip_term = {{(SUM_BITS-FLIP_BITS-16){1'b0}}, flips, 16'd0};

    always @(posedge clk_sum) begin
        sum <= sum_base + flip_term + row_sum + row_carries;
    end

    // Take the error of a finished half-segment
    wire signed [1:0] error = sign_of(sum[SUM_BITS-1], sum == {SUM_BITS{1'b0}});
    reg  signed [1:0] lower_error;

    always @(posedge clk_qtr) begin
        if (lower_done) begin
            lower_error <= error;
        end
    end

    // Hold the unstepped entry of the segment and its Gray sign
    // MSB LLRs are negative below code 64, LSB LLRs below 32 and from 96 up.
    wire       gray_negative = BIT_INDEX == 0 ? ~code[6] : ~(code[6] ^ code[5]);
    reg [15:0] held_entry;
    reg        held_negative;

    always @(posedge clk_hold) begin
        held_entry <= entry;
        held_negative <= gray_negative;
    end

    // Find the directions of acc(4) and acc(12) of the held entry
    // acc(4) = 4 * (offset + slope) and acc(12) = 4 * (offset + 3 * slope). A zero
    // centre takes the Gray sign, so that an entry at LLR 0 can still step.
    wire signed [9:0] held_slope = {{2{held_entry[15]}}, held_entry[15:8]};
    wire signed [9:0] held_offset = {{2{held_entry[7]}}, held_entry[7:0]};
    wire signed [9:0] lower_centre = held_offset + held_slope;
    wire signed [9:0] upper_centre = held_offset + 10'sd3 * held_slope;
    wire              lower_negative = lower_centre == 10'sd0 ? held_negative : lower_centre[9];
    wire              upper_negative = upper_centre == 10'sd0 ? held_negative : upper_centre[9];
    wire signed [1:0] lower_direction = sign_of(lower_negative, 1'b0);
    wire signed [1:0] upper_direction = sign_of(upper_negative, 1'b0);

    // Find the unit steps, d / G
    wire signed [1:0] lower_step = -(lower_direction * lower_error);
    wire signed [1:0] upper_step = -(upper_direction * error);
    wire signed [2:0] step_gap = upper_step - lower_step;
    wire signed [1:0] slope_step = sign_of(step_gap[2], step_gap == 3'sd0);

    // Step offset and slope by the gain
    wire signed [3:0] signed_gain = $signed({1'b0, gain});
    wire signed [9:0] offset_sum = held_offset + lower_step * signed_gain;
    wire signed [9:0] slope_sum = held_slope + slope_step * signed_gain;
    wire              offset_high = offset_sum > 10'sd127;
    wire              offset_low = offset_sum < -10'sd128;
    wire              slope_high = slope_sum > 10'sd127;
    wire              slope_low = slope_sum < -10'sd128;

    // Clamp the stepped fields
    wire [7:0] new_offset = offset_high ? 8'h7F : (offset_low ? 8'h80 : offset_sum[7:0]);
    wire [7:0] new_slope = slope_high ? 8'h7F : (slope_low ? 8'h80 : slope_sum[7:0]);

    assign stepped_entry = {new_slope, new_offset};
    assign entry_changed = stepped_entry != held_entry;
    assign entry_clamped = offset_high | offset_low | slope_high | slope_low;

endmodule
