// Hickory-LCAL top

module lcal #(
    parameter H = 32
) (
    input  wire          clk_sym,
    input  wire          clk_ring,
    input  wire          rst_n,
    input  wire [503:0]  slc_soft,
    output wire [863:0]  llr_out,
    input  wire [287:0]  dec_flip,
    input  wire          sync_pulse,
    input  wire          eq_frz_req,
    input  wire          eq_upd_ack,
    output wire          eq_frz_ack,
    output wire          eq_upd_req,
    input  wire          ring_i_vld,
    input  wire [15:0]   ring_i_dat,
    output wire          ring_o_vld,
    output wire [15:0]   ring_o_dat,
    input  wire          scan_mode,
    input  wire          scan_en,
    // scan_in is read only by the chains that placement stitches.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]   scan_out
);

    localparam L = H / 8;
    localparam ENTRY_BITS = 7 * H + 5;

    // clocks, resets, phase
    wire       clk_half;
    wire       clk_qtr;
    wire       rst_sym;
    wire       rst_half;
    wire       rst_qtr;
    wire [1:0] phase;
    wire       sync_event;

    // mapper path
    wire [503:0]  s1_code;
    wire [863:0]  llr_s4;
    wire [287:0]  mask;
    wire [2047:0] active_tables;
    wire [2047:0] shadow_tables;

    // histogram path
    wire [ENTRY_BITS-1:0] write_entry;
    wire                  write_valid;
    wire [ENTRY_BITS-1:0] read_entry;
    wire                  read_valid;
    wire [64*H-1:0]       bank_data;

    // sequencer controls
    wire       sample_on;
    wire       delay_valid_clear;
    wire [6:0] delay_value;
    wire       lane_run;
    wire       bank_clear_we;
    wire       bank_dump_re;
    wire [6:0] bank_addr;

    // LMS and table writes
    wire         lms_start;
    wire         lms_take;
    wire [6:0]   lms_code;
    wire         adapt_enable;
    wire [2:0]   gain;
    wire         lms_we;
    wire [2:0]   lms_segment;
    wire [255:0] lms_entries;
    wire         lms_changed;
    wire         lms_saturated;
    wire         load_strobe;
    wire [7:0]   seed_we;
    wire [4:0]   seed_addr;
    wire [7:0]   seed_data;

    // ring crossing
    wire        ring_req_toggle;
    wire [1:0]  ring_req_op;
    wire [9:0]  ring_req_addr;
    wire [15:0] ring_req_data;
    wire        ring_rsp_toggle;
    wire [15:0] ring_rsp_data;
    wire        core_ready;

    // scan outputs until the chains are stitched
    assign scan_out = 16'd0;

    lcal_clkgen u_clkgen (
        .clk_sym    (clk_sym),
        .rst_n      (rst_n),
        .sync_pulse (sync_pulse),
        .scan_mode  (scan_mode),
        .clk_half   (clk_half),
        .clk_qtr    (clk_qtr),
        .rst_sym    (rst_sym),
        .rst_half   (rst_half),
        .rst_qtr    (rst_qtr),
        .phase      (phase),
        .sync_event (sync_event)
    );

    lcal_port_in u_port_in (
        .clk_sym  (clk_sym),
        .rst_sym  (rst_sym),
        .slc_soft (slc_soft),
        .s1_code  (s1_code)
    );

    // mappers, symbol i on phase i mod 8
    genvar symbol;
    generate
        for (symbol = 0; symbol < 72; symbol = symbol + 1) begin : g_map
            lcal_mapper u_mapper (
                .clk_sym    (clk_sym),
                .code       (s1_code[7*symbol +: 7]),
                .table_bits (active_tables[256*(symbol % 8) +: 256]),
                .llr        (llr_s4[12*symbol +: 12])
            );
        end
    endgenerate

    lcal_port_out u_port_out (
        .clk_sym  (clk_sym),
        .clk_half (clk_half),
        .rst_sym  (rst_sym),
        .llr_s4   (llr_s4),
        .llr_out  (llr_out),
        .dec_flip (dec_flip),
        .mask     (mask)
    );

    genvar table_phase;
    generate
        for (table_phase = 0; table_phase < 8; table_phase = table_phase + 1) begin : g_table
            lcal_ptable u_ptable (
                .clk_sym       (clk_sym),
                .clk_qtr       (clk_qtr),
                .rst_sym       (rst_sym),
                .rst_qtr       (rst_qtr),
                .scan_en       (scan_en),
                .load_strobe   (load_strobe),
                .lms_we        (lms_we),
                .lms_segment   (lms_segment),
                .lms_msb_entry (lms_entries[32*table_phase + 16 +: 16]),
                .lms_lsb_entry (lms_entries[32*table_phase +: 16]),
                .seed_we       (seed_we[table_phase]),
                .seed_addr     (seed_addr),
                .seed_data     (seed_data),
                .active        (active_tables[256*table_phase +: 256]),
                .shadow        (shadow_tables[256*table_phase +: 256])
            );
        end
    endgenerate

    lcal_sampler #(.H(H)) u_sampler (
        .clk_sym     (clk_sym),
        .clk_half    (clk_half),
        .rst_half    (rst_half),
        .phase       (phase),
        .s1_code     (s1_code),
        .sample_on   (sample_on),
        .frame_entry (write_entry),
        .frame_valid (write_valid)
    );

    lcal_delay #(.H(H)) u_delay (
        .clk_half    (clk_half),
        .rst_half    (rst_half),
        .scan_en     (scan_en),
        .delay_value (delay_value),
        .valid_clear (delay_valid_clear),
        .write_entry (write_entry),
        .write_valid (write_valid),
        .read_entry  (read_entry),
        .read_valid  (read_valid)
    );

    // lanes, lane h on phase h / L
    genvar lane;
    generate
        for (lane = 0; lane < H; lane = lane + 1) begin : g_lane
            wire [35:0] phase_mask;
            genvar slot;
            for (slot = 0; slot < 18; slot = slot + 1) begin : g_slot
                assign phase_mask[2*slot +: 2] = mask[2*(8*slot + lane / L) +: 2];
            end

            lcal_hlane #(.L(L), .J(lane % L)) u_hlane (
                .clk_half     (clk_half),
                .rst_half     (rst_half),
                .scan_en      (scan_en),
                .code         (read_entry[7*lane +: 7]),
                .slot_count   (read_entry[7*H +: 5]),
                .update_valid (read_valid),
                .phase_mask   (phase_mask),
                .lane_run     (lane_run),
                .clear_we     (bank_clear_we),
                .dump_re      (bank_dump_re),
                .ctl_addr     (bank_addr),
                .bank_data    (bank_data[64*lane +: 64])
            );
        end
    endgenerate

    lcal_lms #(.H(H)) u_lms (
        .clk_qtr        (clk_qtr),
        .rst_qtr        (rst_qtr),
        .scan_en        (scan_en),
        .start          (lms_start),
        .take           (lms_take),
        .code           (lms_code),
        .bank_data      (bank_data),
        .adapt_enable   (adapt_enable),
        .gain           (gain),
        .shadow         (shadow_tables),
        .shadow_we      (lms_we),
        .shadow_segment (lms_segment),
        .shadow_entries (lms_entries),
        .changed        (lms_changed),
        .saturated      (lms_saturated)
    );

    lcal_ctrl u_ctrl (
        .clk_sym           (clk_sym),
        .clk_half          (clk_half),
        .clk_qtr           (clk_qtr),
        .rst_sym           (rst_sym),
        .rst_half          (rst_half),
        .rst_qtr           (rst_qtr),
        .scan_en           (scan_en),
        .phase             (phase),
        .sync_event        (sync_event),
        .eq_frz_req        (eq_frz_req),
        .eq_upd_ack        (eq_upd_ack),
        .eq_frz_ack        (eq_frz_ack),
        .eq_upd_req        (eq_upd_req),
        .ring_req_toggle   (ring_req_toggle),
        .ring_req_op       (ring_req_op),
        .ring_req_addr     (ring_req_addr),
        .ring_req_data     (ring_req_data),
        .ring_rsp_toggle   (ring_rsp_toggle),
        .ring_rsp_data     (ring_rsp_data),
        .core_ready        (core_ready),
        .sample_on         (sample_on),
        .delay_valid_clear (delay_valid_clear),
        .delay_value       (delay_value),
        .lane_run          (lane_run),
        .bank_clear_we     (bank_clear_we),
        .bank_dump_re      (bank_dump_re),
        .bank_addr         (bank_addr),
        .lms_start         (lms_start),
        .lms_take          (lms_take),
        .lms_code          (lms_code),
        .adapt_enable      (adapt_enable),
        .gain              (gain),
        .lms_changed       (lms_changed),
        .lms_saturated     (lms_saturated),
        .load_strobe       (load_strobe),
        .seed_we           (seed_we),
        .seed_addr         (seed_addr),
        .seed_data         (seed_data),
        .active            (active_tables),
        .shadow            (shadow_tables)
    );

    lcal_ring u_ring (
        .clk_ring    (clk_ring),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .ring_i_vld  (ring_i_vld),
        .ring_i_dat  (ring_i_dat),
        .ring_o_vld  (ring_o_vld),
        .ring_o_dat  (ring_o_dat),
        .req_toggle  (ring_req_toggle),
        .req_op      (ring_req_op),
        .req_addr    (ring_req_addr),
        .req_data    (ring_req_data),
        .rsp_toggle  (ring_rsp_toggle),
        .rsp_data    (ring_rsp_data),
        .core_ready  (core_ready)
    );

endmodule
