// Register file model, fakeregfile_64x64

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [5:0]  raddr_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    // A read of the address written at the same edge returns the stored word XOR this pattern, not the stored word,
    // so that a two-state simulation notices the collision.
    localparam [63:0] COLLISION_PATTERN = 64'hA5A5_A5A5_A5A5_A5A5;

    reg [63:0] memory [0:63];

    // write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read and hold until the next read
    // The write port is checked at the read edge, because both clocks are one net (clk_half) in this design.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= memory[raddr_in] ^ COLLISION_PATTERN;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
