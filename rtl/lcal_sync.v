// Two-flop synchroniser

module lcal_sync (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    reg first_stage;

    always @(posedge clk) begin
        if (rst) begin
            first_stage <= 1'b0;
            q <= 1'b0;
        end else begin
            first_stage <= d;
            q <= first_stage;
        end
    end

endmodule
