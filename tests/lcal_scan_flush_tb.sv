// Scan chain flush testbench
`timescale 1ps/1ps

module lcal_scan_flush_tb;

    // shift clock, 100 MHz on both clock pins
    localparam real SHIFT_PERIOD_PS = 10000.0;
    localparam real DRIVE_DELAY_PS = 1000.0;
    localparam real SAMPLE_LEAD_PS = 500.0;

    // chains and run length
    // The pattern runs this many cycles past the longest chain, so that each
    // chain returns at least 50 periods of it.
    localparam int CHAINS = 16;
    localparam int EXTRA_CYCLES = 200;
    localparam int PRINT_LIMIT = 10;

    reg          clk_sym = 1'b0;
    reg          clk_ring = 1'b0;
    reg          rst_n = 1'b1;
    reg  [503:0] slc_soft = '0;
    reg  [287:0] dec_flip = '0;
    reg          sync_pulse = 1'b0;
    reg          eq_frz_req = 1'b0;
    reg          eq_upd_ack = 1'b0;
    reg          ring_i_vld = 1'b0;
    reg  [15:0]  ring_i_dat = '0;
    reg          scan_mode = 1'b1;
    reg          scan_en = 1'b1;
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

    int length [CHAINS];
    int inversions [CHAINS];
    int errors [CHAINS];
    int first_known [CHAINS];
    int checked [CHAINS];
    int longest = 0;
    int total_errors = 0;

    // Give the pattern bit shifted in cycle k
    // 0011 repeated.
    function automatic logic pattern_bit(input int k);
        return k[1];
    endfunction

    // Read the chains traced from the database
    // Each line: index, flops, inversions, clock port, first and last flop.
    task automatic read_chains();
        string file_name;
        string clock_name;
        string first_flop;
        string last_flop;
        int file;
        int index;
        int flops;
        int inverted;
        int count = 0;
        if (!$value$plusargs("chains=%s", file_name)) begin
            $fatal(1, "scan-flush: give +chains=FILE");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "scan-flush: cannot read %s", file_name);
        end
        while ($fscanf(file, "%d %d %d %s %s %s", index, flops, inverted, clock_name, first_flop, last_flop) == 6) begin
            if (index < 0 || index >= CHAINS || flops <= 0) begin
                $fatal(1, "scan-flush: bad line for chain %0d in %s", index, file_name);
            end
            length[index] = flops;
            inversions[index] = inverted;
            longest = flops > longest ? flops : longest;
            count++;
        end
        $fclose(file);
        if (count != CHAINS) begin
            $fatal(1, "scan-flush: %s lists %0d chains, expected %0d", file_name, count, CHAINS);
        end
    endtask

    // Run both clocks together
    always begin
        #(SHIFT_PERIOD_PS / 2.0);
        clk_sym = ~clk_sym;
        clk_ring = ~clk_ring;
    end

    // Shift and judge
    // Bit k enters every chain at edge k + 1; after edge j a chain of n
    // flops shows bit j - n, inverted once per flop and once per inverter
    // on the way. Before that it shows the unknown start state, so the
    // first known output also measures the chain's length.
    initial begin
        int cycles;
        logic expected;
        logic seen;
        read_chains();
        cycles = longest + EXTRA_CYCLES;
        $display("scan-flush: shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            checked[chain] = 0;
            first_known[chain] = -1;
        end
        scan_in = {CHAINS{pattern_bit(0)}};
        for (int j = 1; j <= cycles; j++) begin
            @(posedge clk_sym);
            #(DRIVE_DELAY_PS);
            scan_in = {CHAINS{pattern_bit(j)}};
            #(SHIFT_PERIOD_PS - DRIVE_DELAY_PS - SAMPLE_LEAD_PS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen = scan_out[chain];
                if (first_known[chain] < 0 && !$isunknown(seen)) begin
                    first_known[chain] = j;
                end
                if (j >= length[chain]) begin
                    expected = pattern_bit(j - length[chain]) ^ inversions[chain][0];
                    checked[chain]++;
                    if (seen !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= PRINT_LIMIT) begin
                            $display("scan-flush: chain %0d after edge %0d shows %b, expected %b", chain, j, seen, expected);
                        end
                    end
                end
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_known[chain] != length[chain]) begin
                $display("scan-flush: chain %0d first known after edge %0d, expected %0d", chain, first_known[chain], length[chain]);
                errors[chain]++;
            end
            $display("scan-flush: chain %2d  %4d flops  %4d inversions  %4d bits checked  %0d errors  %s",
                     chain, length[chain], inversions[chain], checked[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
            total_errors += errors[chain];
        end
        if (total_errors == 0) begin
            $display("SCAN-FLUSH PASS");
        end else begin
            $error("SCAN-FLUSH FAIL");
        end
        $finish;
    end

endmodule
