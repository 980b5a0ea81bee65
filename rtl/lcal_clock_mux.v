// Divided clock bypass mux

module lcal_clock_mux (
    input  wire clk_sym,
    input  wire clk_divided,
    input  wire scan_mode,
    output wire clk_out
);

    // Select clk_sym in shift mode
    wire functional_mode;

    INVx1_ASAP7_75t_L u_invert (
        .A (scan_mode),
        .Y (functional_mode)
    );

    AO22x2_ASAP7_75t_L u_gate (
        .A1 (clk_sym),
        .A2 (scan_mode),
        .B1 (clk_divided),
        .B2 (functional_mode),
        .Y  (clk_out)
    );

endmodule
