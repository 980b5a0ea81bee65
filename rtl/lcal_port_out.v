// LLR and flip mask port flops

module lcal_port_out (
    input  wire         clk_sym,
    input  wire         clk_half,
    input  wire         rst_sym,
    input  wire [863:0] llr_s4,
    output reg  [863:0] llr_out,
    input  wire [287:0] dec_flip,
    output reg  [287:0] mask
);

    // drive LLR pins (S5)
    always @(posedge clk_sym) begin
        if (rst_sym) begin
            llr_out <= 864'd0;
        end else begin
            llr_out <= llr_s4;
        end
    end

    // capture flip mask
    always @(posedge clk_half) begin
        mask <= dec_flip;
    end

endmodule
