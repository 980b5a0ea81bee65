// Kit cell models for simulation

// The file is named for its use, and the clock gate holds a latch.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    // Pass the enable while the clock is low
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
