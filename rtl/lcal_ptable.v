// Phase table, active and shadow

module lcal_ptable (
    input  wire         clk_sym,
    input  wire         clk_qtr,
    input  wire         rst_sym,
    input  wire         rst_qtr,
    input  wire         scan_en,
    input  wire         load_strobe,
    input  wire         lms_we,
    input  wire [2:0]   lms_segment,
    input  wire [15:0]  lms_msb_entry,
    input  wire [15:0]  lms_lsb_entry,
    input  wire         seed_we,
    input  wire [4:0]   seed_addr,
    input  wire [7:0]   seed_data,
    output reg  [255:0] active,
    output reg  [255:0] shadow
);

    // Default table, LSB entries 7 to 0, then MSB entries 7 to 0
    // MSB entries have slope +8 and offset 32g - 128. LSB entries have slope +8
    // and offset 32g - 64 below segment 4, slope -8 and offset 192 - 32g above.
    localparam [255:0] DEFAULT_TABLE = {
        16'hF8E0, 16'hF800, 16'hF820, 16'hF840, 16'h0820, 16'h0800, 16'h08E0, 16'h08C0,
        16'h0860, 16'h0840, 16'h0820, 16'h0800, 16'h08E0, 16'h08C0, 16'h08A0, 16'h0880
    };

    // gate active clock
    // Reset opens the gate, so that the default loads.
    wire active_clk;
    wire active_enable = load_strobe | rst_sym;

    lcal_clock_gate u_active_gate (
        .clk       (clk_sym),
        .enable    (active_enable),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    // load active from shadow
    always @(posedge active_clk) begin
        if (rst_sym) begin
            active <= DEFAULT_TABLE;
        end else begin
            active <= shadow;
        end
    end

    // gate shadow clock
    wire shadow_clk;
    wire shadow_enable = lms_we | seed_we | rst_qtr;

    lcal_clock_gate u_shadow_gate (
        .clk       (clk_qtr),
        .enable    (shadow_enable),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    // merge LMS and seed data
    // The index is {bit, field}, and one byte serves that field of every segment.
    wire [7:0] write_data [0:3];

    assign write_data[0] = lms_we ? lms_msb_entry[7:0] : seed_data;
    assign write_data[1] = lms_we ? lms_msb_entry[15:8] : seed_data;
    assign write_data[2] = lms_we ? lms_lsb_entry[7:0] : seed_data;
    assign write_data[3] = lms_we ? lms_lsb_entry[15:8] : seed_data;

    // select written bytes
    // Byte n is field n of seed_addr: {bit, segment, field}, field 0 the offset.
    wire [255:0] shadow_next;
    genvar byte_index;

    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_byte
            localparam [4:0] ADDRESS = byte_index;
            wire lms_hit = lms_we && lms_segment == ADDRESS[3:1];
            wire seed_hit = seed_we && seed_addr == ADDRESS;

            assign shadow_next[8*byte_index +: 8] = (lms_hit || seed_hit) ? write_data[{ADDRESS[4], ADDRESS[0]}] : shadow[8*byte_index +: 8];
        end
    endgenerate

    // write shadow
    always @(posedge shadow_clk) begin
        if (rst_qtr) begin
            shadow <= DEFAULT_TABLE;
        end else begin
            shadow <= shadow_next;
        end
    end

endmodule
