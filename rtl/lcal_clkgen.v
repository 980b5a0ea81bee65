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
    // The divider state s steps only when its next value equals the phase
    // counter's next value, so after a sync pulse it holds a state for up to
    // three cycles and never skips one.
    reg  [1:0] divider_state;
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

    always @(posedge clk_sym) begin
        if (park_load) begin
            divider_state <= 2'd0;
        end else if (divider_step) begin
            divider_state <= divider_state + 2'd1;
        end
    end

    // Enable the divided clock edges
    // clk_half rises on the edges that enter s = 0 and s = 2, clk_qtr on the
    // edge that enters s = 0. Each divided clock is clk_sym through a clock
    // gate, so both rise in the same simulation step as clk_sym and every
    // simulator samples data at a common edge as the silicon does.
    wire half_enable = divider_step & divider_state[0];
    wire qtr_enable = divider_step & (divider_state == 2'd3);

    // Gate clk_sym, or pass it in shift mode
    lcal_clock_gate u_half_gate (
        .clk       (clk_sym),
        .enable    (half_enable),
        .scan_en   (scan_mode),
        .gated_clk (clk_half)
    );

    lcal_clock_gate u_qtr_gate (
        .clk       (clk_sym),
        .enable    (qtr_enable),
        .scan_en   (scan_mode),
        .gated_clk (clk_qtr)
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
