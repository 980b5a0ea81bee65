// Kit cell models for simulation

// One file holds the three cells, and the clock gate holds a latch.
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

module AO22x2_ASAP7_75t_L (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_L (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule
