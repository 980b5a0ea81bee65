// Four-state reset testbench
`timescale 1ps/1ps

// The divided clocks are read at the clock gates' outputs; a flat netlist
// names the gates by their escaped hierarchical names.
`ifdef GATE_NETLIST
`define HALF_CLOCK dut.\u_clkgen/u_half_gate/u_icg .GCLK
`define QTR_CLOCK dut.\u_clkgen/u_qtr_gate/u_icg .GCLK
`else
`define HALF_CLOCK dut.u_clkgen.u_half_gate.u_icg.GCLK
`define QTR_CLOCK dut.u_clkgen.u_qtr_gate.u_icg.GCLK
`endif

module lcal_reset_tb;

    // timing in ps
    localparam real SYM_PERIOD_PS = 677.5;
    localparam real SYM_HIGH_SAMPLE_PS = 200.0;
    localparam real DRIVE_DELAY_PS = 100.0;
    localparam real SAMPLE_LEAD_PS = 50.0;
    localparam real RING_FIRST_EDGE_PS = 3000.0;
    localparam real RING_HALF_PS = 5000.0;
    localparam real RING_DRIVE_DELAY_PS = 1000.0;

    // run plan in clk_sym cycles
    // The sync pulse comes well after the divided resets release; the ring
    // read comes after the ring node has seen an idle word with the core ready.
    localparam int DEFAULT_RESET_CYCLES = 22;
    localparam int SYNC_CYCLE = 80;
    localparam int CLOCK_COUNT_FROM = 120;
    localparam int CLOCK_COUNT_CYCLES = 400;
    localparam int RING_READ_CYCLE = 200;
    localparam int RUN_CYCLES = 1200;
    localparam int RING_CHECK_DELAY_CYCLES = 45;
    localparam int PRINT_LIMIT = 10;

    // reset releases, in clk_sym cycles after rst_n rises
    // R is the first edge that samples rst_n high: the clk_sym reset releases
    // at R+2 and the clk_half and clk_qtr resets at R+17.
    localparam int SYM_RELEASE_CYCLES = 3;
    localparam int QTR_RELEASE_CYCLES = 18;

    // ring read of STATUS, hop 0
    localparam logic [15:0] READ_HEADER = {2'b01, 4'd0, 10'h003};

    reg          clk_sym = 1'b0;
    reg          clk_ring = 1'b0;
    reg          rst_n = 1'b0;
    reg  [503:0] slc_soft = '0;
    reg  [287:0] dec_flip = '0;
    reg          sync_pulse = 1'b0;
    reg          eq_frz_req = 1'b0;
    reg          eq_upd_ack = 1'b0;
    reg          ring_i_vld = 1'b0;
    reg  [15:0]  ring_i_dat = '0;
    reg          scan_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = '0;
    wire [863:0] llr_out;
    wire         eq_frz_ack;
    wire         eq_upd_req;
    wire         ring_o_vld;
    wire [15:0]  ring_o_dat;
    wire [15:0]  scan_out;

    lcal dut (
        .clk_sym    (clk_sym),
        .clk_ring   (clk_ring),
        .rst_n      (rst_n),
        .slc_soft   (slc_soft),
        .llr_out    (llr_out),
        .dec_flip   (dec_flip),
        .sync_pulse (sync_pulse),
        .eq_frz_req (eq_frz_req),
        .eq_upd_ack (eq_upd_ack),
        .eq_frz_ack (eq_frz_ack),
        .eq_upd_req (eq_upd_req),
        .ring_i_vld (ring_i_vld),
        .ring_i_dat (ring_i_dat),
        .ring_o_vld (ring_o_vld),
        .ring_o_dat (ring_o_dat),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int reset_cycles;
    int sym_check_from;
    int qtr_check_from;
    int cycle = 0;
    int errors = 0;
    int replies = 0;
    int half_edges = 0;
    int qtr_edges = 0;
    bit counting = 1'b0;
    bit ring_checking = 1'b0;
    longint unsigned prng = 64'h2545f4914f6cdd1d;

    int unknown_count [string];
    int unknown_first [string];
    int unknown_last [string];

    // Report one unknown output
    task automatic report_unknown(input string name, input int at_cycle);
        errors++;
        if (errors <= PRINT_LIMIT) begin
            $display("four-state: %s unknown in clk_sym cycle %0d", name, at_cycle);
        end
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            unknown_first[name] = at_cycle;
        end
        unknown_count[name]++;
        unknown_last[name] = at_cycle;
    endtask

    // Draw the next slicer word
    // A xorshift generator keeps every input bit defined and changing.
    function automatic logic [503:0] next_word();
        logic [503:0] word;
        for (int part = 0; part < 8; part++) begin
            prng ^= prng << 13;
            prng ^= prng >> 7;
            prng ^= prng << 17;
            word[64*part +: 64] = prng;
        end
        return word;
    endfunction

    // Run clk_sym
    always begin
        #(SYM_PERIOD_PS / 2.0) clk_sym = ~clk_sym;
    end

    // Run clk_ring
    initial begin
        #(RING_FIRST_EDGE_PS) clk_ring = 1'b1;
        forever begin
            #(RING_HALF_PS) clk_ring = ~clk_ring;
        end
    end

    // Count divided clock edges in the counting window
    always @(posedge `HALF_CLOCK) begin
        if (counting) begin
            half_edges++;
        end
    end

    always @(posedge `QTR_CLOCK) begin
        if (counting) begin
            qtr_edges++;
        end
    end

    // Drive the core inputs after each clk_sym edge
    always @(posedge clk_sym) begin
        #(DRIVE_DELAY_PS);
        cycle++;
        rst_n <= cycle >= reset_cycles;
        sync_pulse <= cycle == SYNC_CYCLE;
        slc_soft <= next_word();
        counting <= cycle >= CLOCK_COUNT_FROM && cycle < CLOCK_COUNT_FROM + CLOCK_COUNT_CYCLES;
        ring_checking <= cycle >= reset_cycles + RING_CHECK_DELAY_CYCLES;
    end

    // Check the divided clocks while clk_sym is high
    // A clock gate whose latch holds X passes X only while clk_sym is high.
    // Each output is judged once the reset of its own domain has released.
    always @(posedge clk_sym) begin
        #(SYM_HIGH_SAMPLE_PS);
        if (cycle >= sym_check_from) begin
            if ($isunknown(`HALF_CLOCK)) begin
                report_unknown("clk_half", cycle);
            end
            if ($isunknown(`QTR_CLOCK)) begin
                report_unknown("clk_qtr", cycle);
            end
        end
    end

    // Check the core outputs before each clk_sym edge
    always @(posedge clk_sym) begin
        #(SYM_PERIOD_PS - DRIVE_DELAY_PS - SAMPLE_LEAD_PS);
        if (cycle >= sym_check_from && $isunknown(llr_out)) begin
            report_unknown("llr_out", cycle);
        end
        if (cycle >= qtr_check_from) begin
            if ($isunknown(eq_frz_ack)) begin
                report_unknown("eq_frz_ack", cycle);
            end
            if ($isunknown(eq_upd_req)) begin
                report_unknown("eq_upd_req", cycle);
            end
        end
    end

    // Check the ring outputs before each clk_ring edge
    // The ring node leaves reset through its own two-flop synchroniser, so
    // its outputs are judged from 45 clk_sym cycles (three clk_ring cycles)
    // after the release.
    always @(posedge clk_ring) begin
        #(2.0 * RING_HALF_PS - SAMPLE_LEAD_PS);
        if (ring_checking) begin
            if ($isunknown(ring_o_vld)) begin
                report_unknown("ring_o_vld", cycle);
            end
            if ($isunknown(ring_o_dat)) begin
                report_unknown("ring_o_dat", cycle);
            end
            if (ring_o_vld === 1'b1) begin
                replies++;
            end
        end
    end

    // Send one ring read
    // Two words with ring_i_vld high, driven 1 ns after clk_ring edges.
    initial begin
        wait (cycle >= RING_READ_CYCLE);
        @(posedge clk_ring);
        #(RING_DRIVE_DELAY_PS);
        ring_i_vld = 1'b1;
        ring_i_dat = READ_HEADER;
        @(posedge clk_ring);
        #(RING_DRIVE_DELAY_PS);
        ring_i_dat = 16'd0;
        @(posedge clk_ring);
        #(RING_DRIVE_DELAY_PS);
        ring_i_vld = 1'b0;
    end

    // Run and judge
    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = DEFAULT_RESET_CYCLES;
        end
        sym_check_from = reset_cycles + SYM_RELEASE_CYCLES;
        qtr_check_from = reset_cycles + QTR_RELEASE_CYCLES;
        $display("four-state: rst_n low for %0d clk_sym cycles, sync pulse in cycle %0d", reset_cycles, SYNC_CYCLE);
        wait (cycle >= RUN_CYCLES);
        $display("four-state: %0d clk_half and %0d clk_qtr edges in %0d clk_sym cycles", half_edges, qtr_edges, CLOCK_COUNT_CYCLES);
        $display("four-state: %0d ring reply words", replies);
        foreach (unknown_count[name]) begin
            $display("four-state: %s unknown in %0d samples, clk_sym cycles %0d to %0d", name, unknown_count[name], unknown_first[name], unknown_last[name]);
        end
        if (half_edges != CLOCK_COUNT_CYCLES / 2 || qtr_edges != CLOCK_COUNT_CYCLES / 4) begin
            $display("four-state: divided clocks do not run at 1/2 and 1/4 of clk_sym");
            errors++;
        end
        if (replies != 2) begin
            $display("four-state: expected 2 ring reply words, saw %0d", replies);
            errors++;
        end
        if (errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("four-state: %0d errors", errors);
            $error("FOUR-STATE FAIL");
        end
        $finish;
    end

endmodule
