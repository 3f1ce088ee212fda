// Scan clock mux: scan_mode selects the scan clock.
module mru_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    wire func_select;

    // Kit cells, so that synthesis adds no consensus term through which one clock would gate the other
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (scan_mode),
        .Y (func_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (func_clk),
        .A2 (func_select),
        .B1 (scan_clk),
        .B2 (scan_mode),
        .Y  (clk_out)
    );

endmodule
