// Histogram sampler

module lcal_sampler #(
    parameter H = 32
) (
    input  wire           clk_sym,
    input  wire           clk_half,
    input  wire           rst_half,
    input  wire [1:0]     phase,
    input  wire [503:0]   s1_code,
    input  wire           sample_on,
    output wire [7*H+4:0] frame_entry,
    output wire           frame_valid
);

    localparam L = H / 8;

    // hold the word captured between two clk_half edges
    // The next clk_sym edge lies between two clk_half edges when phase is 0 or 2.
    // The held word is data, rewritten every two clk_sym cycles, so it takes no reset and rst_sym stays unused.
    reg [503:0] held_word;
    wire        hold_enable;
    assign hold_enable = (phase == 2'd0) || (phase == 2'd2);

    always @(posedge clk_sym) begin
        if (hold_enable) begin
            held_word <= s1_code;
        end
    end

    // count slots over the frames of a window
    reg [4:0] slot_count;

    always @(posedge clk_half) begin
        if (rst_half || !sample_on) begin
            slot_count <= 5'd0;
        end else if (slot_count == 5'd17) begin
            slot_count <= 5'd0;
        end else begin
            slot_count <= slot_count + 5'd1;
        end
    end

    // pick one symbol of its phase for each lane
    genvar lane;
    genvar count;
    generate
        for (lane = 0; lane < H; lane = lane + 1) begin : g_lane
            localparam PHASE = lane / L;
            localparam SLOT_OFFSET = (18 * (lane % L)) / L;

            // list the lane's symbol for each slot count
            wire [7*32-1:0] candidates;
            for (count = 0; count < 32; count = count + 1) begin : g_count
                localparam SYMBOL = 8 * ((SLOT_OFFSET + count) % 18) + PHASE;
                if (count >= 18) begin : g_none
                    assign candidates[7*count +: 7] = 7'd0;
                end else if (SYMBOL < 72) begin : g_early
                    assign candidates[7*count +: 7] = held_word[7*SYMBOL +: 7];
                end else begin : g_late
                    assign candidates[7*count +: 7] = s1_code[7*(SYMBOL-72) +: 7];
                end
            end

            assign frame_entry[7*lane +: 7] = candidates[7*slot_count +: 7];
        end
    endgenerate

    assign frame_entry[7*H +: 5] = slot_count;
    assign frame_valid = sample_on;

endmodule
