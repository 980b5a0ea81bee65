// Delay line memory

module lcal_delay_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire macro_read_enable;
    wire macro_write_enable;

    // hold both ports off while scan patterns shift
    assign macro_read_enable = read_enable & ~scan_en;
    assign macro_write_enable = write_enable & ~scan_en;

    // write whole words
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_read_enable),
        .wen_in    (macro_write_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
