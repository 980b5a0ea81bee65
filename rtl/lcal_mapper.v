// LLR mapper

module lcal_mapper (
    input  wire         clk_sym,
    input  wire [6:0]   code,
    input  wire [255:0] table_bits,
    output reg  [11:0]  llr
);

    // S2 registers
    reg        [3:0] s2_fraction;
    reg signed [7:0] s2_msb_slope;
    reg signed [7:0] s2_msb_offset;
    reg signed [7:0] s2_lsb_slope;
    reg signed [7:0] s2_lsb_offset;

    // S3 registers
    reg signed [9:0] s3_msb_product;
    reg signed [9:0] s3_lsb_product;
    reg signed [7:0] s3_msb_offset;
    reg signed [7:0] s3_lsb_offset;

    // Return slope * fraction without its two low bits
    // Bits 1:0 never reach the LLR, because 4 * offset is zero there and the
    // rounding adds 8 at bit 3. The partial products are summed in one
    // expression, so that synthesis builds one carry-save tree.
    function signed [9:0] product_high;
        input signed [7:0] slope;
        input        [3:0] fraction;
        reg          [1:0] unused_low_bits;
        begin
            {product_high, unused_low_bits} = ({{4{slope[7]}}, slope} & {12{fraction[0]}})
                + ({{3{slope[7]}}, slope, 1'b0} & {12{fraction[1]}})
                + ({{2{slope[7]}}, slope, 2'b00} & {12{fraction[2]}})
                + ({slope[7], slope, 3'b000} & {12{fraction[3]}});
        end
    endfunction

    // Round the accumulator and clamp it to the LLR range
    function [5:0] round_clamp;
        input signed [7:0] offset;
        input signed [9:0] product;
        reg   signed [12:0] accumulator;
        reg   signed [12:0] shifted;
        begin
            accumulator = {{3{offset[7]}}, offset, 2'b00} + {product[9], product, 2'b00};
            shifted = (accumulator + 13'sd8) >>> 4;
            if (shifted > 13'sd31) begin
                round_clamp = 6'b011111;
            end else if (shifted < -13'sd32) begin
                round_clamp = 6'b100000;
            end else begin
                round_clamp = shifted[5:0];
            end
        end
    endfunction

    // decode segment
    wire [7:0] segment_select = 8'd1 << code[6:4];

    // select segment entries
    // The kit has no 2:1 multiplexer, so the select is an AND-OR of one-hot
    // terms, which maps to AO222 cells.
    reg [15:0] msb_entry;
    reg [15:0] lsb_entry;
    integer segment;

    always @(*) begin
        msb_entry = 16'd0;
        lsb_entry = 16'd0;
        for (segment = 0; segment < 8; segment = segment + 1) begin
            msb_entry = msb_entry | ({16{segment_select[segment]}} & table_bits[16*segment +: 16]);
            lsb_entry = lsb_entry | ({16{segment_select[segment]}} & table_bits[128 + 16*segment +: 16]);
        end
    end

    // register fraction and fields (S2)
    always @(posedge clk_sym) begin
        s2_fraction <= code[3:0];
        s2_msb_slope <= msb_entry[15:8];
        s2_msb_offset <= msb_entry[7:0];
        s2_lsb_slope <= lsb_entry[15:8];
        s2_lsb_offset <= lsb_entry[7:0];
    end

    // multiply slope by fraction (S3)
    always @(posedge clk_sym) begin
        s3_msb_product <= product_high(s2_msb_slope, s2_fraction);
        s3_lsb_product <= product_high(s2_lsb_slope, s2_fraction);
        s3_msb_offset <= s2_msb_offset;
        s3_lsb_offset <= s2_lsb_offset;
    end

    // add, round and clamp (S4)
    always @(posedge clk_sym) begin
        llr <= {round_clamp(s3_msb_offset, s3_msb_product), round_clamp(s3_lsb_offset, s3_lsb_product)};
    end

endmodule
