// Weight memory of 256 words of 128 bits, one port.
module mru_sram_256x128 (
    input  wire         clk,
    input  wire         scan_mode,
    input  wire         reset_hold_n,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    // The enable is held off in scan and while the core reset synchronizer is low, so that
    // shifted patterns never write the array (see the specification, resets and scan).
    wire chip_enable = ce & ~scan_mode & reset_hold_n;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
