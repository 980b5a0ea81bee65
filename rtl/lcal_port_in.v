// Slicer port flops

module lcal_port_in (
    input  wire         clk_sym,
    input  wire         rst_sym,
    input  wire [503:0] slc_soft,
    output reg  [503:0] s1_code
);

    // capture slicer word (S1)
    always @(posedge clk_sym) begin
        if (rst_sym) begin
            s1_code <= 504'd0;
        end else begin
            s1_code <= slc_soft;
        end
    end

endmodule
