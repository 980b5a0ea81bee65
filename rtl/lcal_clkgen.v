// Clock and reset generation

module lcal_clkgen (
    input  wire       clk_sym,
    input  wire       rst_n,
    input  wire       sync_pulse,
    input  wire       scan_mode,
    output wire       clk_half,
    output wire       clk_qtr,
    output reg        rst_sym,
    output reg        rst_half,
    output reg        rst_qtr,
    output reg  [1:0] phase,
    output reg        sync_event
);

    // Synchronise rst_n
    wire rst_n_sync;

    lcal_sync u_reset_sync (
        .clk (clk_sym),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    wire reset_request = ~rst_n_sync;

    always @(posedge clk_sym) begin
        rst_sym <= reset_request;
    end

    // Record recent reset cycles
    // A shift register rather than a counter, so that a four-state start from
    // X settles once rst_n has been low for 22 clk_sym cycles.
    reg [18:0] reset_history;

    always @(posedge clk_sym) begin
        reset_history <= {reset_history[17:0], rst_sym};
    end

    // Park the dividers in a long reset
    // After 16 cycles of reset the dividers run on to s = 0 and stop there;
    // three cycles later s = 0 is loaded, which changes nothing in silicon
    // but gives a defined state in a four-state simulation.
    wire park_run = rst_sym & reset_history[15];
    wire park_load = rst_sym & reset_history[18];

    // Capture the sync pulse
    // No sync pulse is taken while the divided domains are in reset.
    reg sync_sample;

    always @(posedge clk_sym) begin
        if (rst_qtr) begin
            sync_sample <= 1'b0;
        end else begin
            sync_sample <= sync_pulse;
        end
    end

    // Count the phase
    always @(posedge clk_sym) begin
        if (park_load) begin
            phase <= 2'd0;
        end else if (park_run) begin
            if (phase != 2'd0) begin
                phase <= phase + 2'd1;
            end
        end else if (sync_sample) begin
            phase <= 2'd1;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // Divide clk_sym
    // The flops hold the clock levels, s = {~qtr_level, ~half_level}. The
    // divider steps only when its next state equals the phase counter's next
    // value, so after a sync pulse it holds a state for up to three cycles and
    // never skips one.
    reg        half_level;
    reg        qtr_level;
    wire [1:0] divider_state = {~qtr_level, ~half_level};
    reg        divider_step;

    always @(*) begin
        if (park_run) begin
            divider_step = divider_state != 2'd0;
        end else if (sync_sample) begin
            divider_step = divider_state == 2'd0;
        end else begin
            divider_step = divider_state == phase;
        end
    end

    // Step the dividers
    // Blocking assignments on purpose: the divided clocks then rise in the
    // same simulation step as clk_sym, before any clk_sym flop updates, so a
    // zero-delay simulation samples clk_sym data at a common edge as the
    // silicon does. No other block reads these two flops.
    /* verilator lint_off BLKSEQ */
    always @(posedge clk_sym) begin
        if (park_load) begin
            half_level = 1'b1;
            qtr_level = 1'b1;
        end else if (divider_step) begin
            qtr_level = qtr_level ^ ~half_level;
            half_level = ~half_level;
        end
    end
    /* verilator lint_on BLKSEQ */

    // Bypass the dividers in shift mode
    lcal_clock_mux u_half_mux (
        .clk_sym     (clk_sym),
        .clk_divided (half_level),
        .scan_mode   (scan_mode),
        .clk_out     (clk_half)
    );

    lcal_clock_mux u_qtr_mux (
        .clk_sym     (clk_sym),
        .clk_divided (qtr_level),
        .scan_mode   (scan_mode),
        .clk_out     (clk_qtr)
    );

    // Reset the divided domains
    // They assert with rst_sym and fall at the clk_sym edge that enters s = 3,
    // at least 15 cycles after rst_sym falls. That edge is no divided clock
    // edge, and the first clk_half and clk_qtr edges out of reset are the
    // following common edge.
    wire divided_reset_hold = reset_request | rst_sym | (|reset_history[13:0]);
    wire release_edge = phase == 2'd2;

    always @(posedge clk_sym) begin
        rst_half <= divided_reset_hold | (rst_half & ~release_edge);
        rst_qtr <= divided_reset_hold | (rst_qtr & ~release_edge);
    end

    // Flag the sync event
    // Set at E0+1 and cleared at E0+5, so the level is steady across the
    // common edge E0+4, the only clk_qtr edge that sees it.
    always @(posedge clk_sym) begin
        if (rst_sym) begin
            sync_event <= 1'b0;
        end else if (sync_sample) begin
            sync_event <= 1'b1;
        end else if (phase == 2'd0) begin
            sync_event <= 1'b0;
        end
    end

endmodule
