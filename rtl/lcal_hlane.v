// Histogram lane

module lcal_hlane #(
    parameter L = 4,
    parameter J = 0
) (
    input  wire        clk_half,
    input  wire        rst_half,
    input  wire        scan_en,
    input  wire [6:0]  code,
    input  wire [4:0]  slot_count,
    input  wire        update_valid,
    input  wire [35:0] phase_mask,
    input  wire        lane_run,
    input  wire        clear_we,
    input  wire        dump_re,
    input  wire [6:0]  ctl_addr,
    output wire [63:0] bank_data
);

    localparam SLOT_OFFSET = (18 * J) / L;

    // rotate the mask so that slot_count selects the lane's slot
    wire [63:0] lane_mask;
    genvar count;
    generate
        for (count = 0; count < 32; count = count + 1) begin : g_slot
            if (count < 18) begin : g_used
                assign lane_mask[2*count +: 2] = phase_mask[2*((SLOT_OFFSET + count) % 18) +: 2];
            end else begin : g_none
                assign lane_mask[2*count +: 2] = 2'b00;
            end
        end
    endgenerate

    wire [1:0] flips;
    assign flips = lane_mask[2*slot_count +: 2];

    // take an update
    wire take;
    assign take = update_valid && lane_run;

    // hold the update being written
    reg        rmw_valid;
    reg  [1:0] rmw_flips;
    reg  [6:0] rmw_code;
    reg        read_select;
    reg        forward_select;
    reg [63:0] last_sum;

    // compare the update being read with the one being written
    // Clear and dump run only with lane_run low, so take is low then and no sum is forwarded past them.
    wire same_code;
    assign same_code = rmw_valid && (code == rmw_code);

    always @(posedge clk_half) begin
        if (rst_half) begin
            rmw_valid <= 1'b0;
            rmw_flips <= 2'b00;
            read_select <= 1'b0;
            forward_select <= 1'b0;
        end else begin
            rmw_valid <= take;
            rmw_flips <= flips & {2{take}};
            read_select <= take && !same_code;
            forward_select <= take && same_code;
        end
    end

    // gate the code and sum registers
    wire gated_clock;

    lcal_clock_gate u_gate (
        .clk       (clk_half),
        .enable    (take || rmw_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
    );

    // drop an update that meets a clear
    // FLUSH starts on the edge after a sync pulse or freeze ends SAMPLE, so the last update of the
    // discarded window is still being written when the first clear arrives. The clear must win
    // with a word of 0, or that entry keeps the discarded count.
    wire rmw_write;
    assign rmw_write = rmw_valid && !clear_we;

    // select the old entry
    // A forwarded cycle reads the address that the same edge writes, so its bank word is corrupt and is dropped.
    // With neither select the old entry is 0, which makes a clear write 0.
    wire [63:0] old_entry;
    assign old_entry = ({64{forward_select && !clear_we}} & last_sum) | ({64{read_select && !clear_we}} & bank_data);

    // add and saturate each field
    wire [24:0] count_sum;
    wire [20:0] msb_sum;
    wire [20:0] lsb_sum;
    wire [63:0] new_entry;
    assign count_sum = {1'b0, old_entry[63:40]} + {24'd0, rmw_write};
    assign msb_sum = {1'b0, old_entry[39:20]} + {20'd0, rmw_flips[1] && rmw_write};
    assign lsb_sum = {1'b0, old_entry[19:0]} + {20'd0, rmw_flips[0] && rmw_write};
    assign new_entry[63:40] = count_sum[23:0] | {24{count_sum[24]}};
    assign new_entry[39:20] = msb_sum[19:0] | {20{msb_sum[20]}};
    assign new_entry[19:0] = lsb_sum[19:0] | {20{lsb_sum[20]}};

    // keep the code and the sum for the next update
    always @(posedge gated_clock) begin
        rmw_code <= code;
        last_sum <= new_entry;
    end

    // drive the bank, clear and dump at the control address
    wire       read_enable;
    wire [6:0] read_address;
    wire       write_enable;
    wire [6:0] write_address;
    assign read_enable = take || dump_re;
    assign read_address = dump_re ? ctl_addr : code;
    assign write_enable = rmw_valid || clear_we;
    assign write_address = clear_we ? ctl_addr : rmw_code;

    lcal_bank_ram u_bank (
        .clk           (clk_half),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (new_entry),
        .read_data     (bank_data)
    );

endmodule
