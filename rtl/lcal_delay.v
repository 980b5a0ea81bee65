// Alignment delay line

module lcal_delay #(
    parameter H = 32
) (
    input  wire           clk_half,
    input  wire           rst_half,
    input  wire           scan_en,
    input  wire [6:0]     delay_value,
    input  wire           valid_clear,
    input  wire [7*H+4:0] write_entry,
    input  wire           write_valid,
    output reg  [7*H+4:0] read_entry,
    output reg            read_valid
);

    localparam ENTRY_BITS = 7 * H + 5;
    localparam RAMS = H / 8;
    localparam WORD_BITS = 64 * RAMS;

    // place the read address D - 1 behind the write address
    // At D = 64 the read address is the write address plus one, the oldest entry, so no edge reads and writes one
    // address for D of 2 to 64.
    reg  [5:0] write_address;
    wire [5:0] read_address;
    assign read_address = write_address + 6'd1 - delay_value[5:0];

    // take D = 1 from the bypass register
    wire bypass;
    assign bypass = (delay_value == 7'd1);

    // read only valid entries
    reg  [63:0] entry_valid;
    wire        read_enable;
    assign read_enable = !bypass && entry_valid[read_address];

    // pad the entry to whole macro words
    wire [WORD_BITS-1:0] write_word;
    assign write_word = {{(WORD_BITS - ENTRY_BITS){1'b0}}, write_entry};

    // Pad bits above the entry are written as 0 and never read.
    // verilator lint_off UNUSEDSIGNAL
    wire [WORD_BITS-1:0] read_word;
    // verilator lint_on UNUSEDSIGNAL

    genvar ram;
    generate
        for (ram = 0; ram < RAMS; ram = ram + 1) begin : g_ram
            lcal_delay_ram u_ram (
                .clk           (clk_half),
                .scan_en       (scan_en),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .write_enable  (write_valid),
                .write_address (write_address),
                .write_data    (write_word[64*ram +: 64]),
                .read_data     (read_word[64*ram +: 64])
            );
        end
    endgenerate

    // step the buffer and track entry valid bits
    reg stage_valid;
    reg stage_bypass;

    always @(posedge clk_half) begin
        if (rst_half) begin
            write_address <= 6'd0;
            entry_valid <= 64'd0;
            stage_valid <= 1'b0;
            stage_bypass <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            write_address <= write_address + 6'd1;
            if (valid_clear) begin
                entry_valid <= 64'd0;
            end else begin
                entry_valid[write_address] <= write_valid;
            end
            if (bypass) begin
                stage_valid <= write_valid && !valid_clear;
            end else begin
                stage_valid <= entry_valid[read_address];
            end
            stage_bypass <= bypass;
            read_valid <= stage_valid;
        end
    end

    // hold the write entry one cycle for D = 1
    // The macro can't return a word on the edge that writes it, so D = 1 passes through this register and then the
    // output register, which keeps the frame leaving at the D-th edge after its write.
    wire                  bypass_clock;
    reg [ENTRY_BITS-1:0]  bypass_entry;

    lcal_clock_gate u_bypass_gate (
        .clk       (clk_half),
        .enable    (bypass),
        .scan_en   (scan_en),
        .gated_clk (bypass_clock)
    );

    always @(posedge bypass_clock) begin
        bypass_entry <= write_entry;
    end

    // register the output
    always @(posedge clk_half) begin
        if (stage_bypass) begin
            read_entry <= bypass_entry;
        end else begin
            read_entry <= read_word[ENTRY_BITS-1:0];
        end
    end

endmodule
