// Test record memory of 32 words of 46 bits, one port.
module mru_sram_32x46 (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        reset_hold_n,
    input  wire        ce,
    input  wire        we,
    input  wire [4:0]  addr,
    input  wire [45:0] wdata,
    output wire [45:0] rdata
);

    // Enable held off in scan and in reset, as for the weight memory
    wire chip_enable = ce & ~scan_mode & reset_hold_n;

    fakeram_32x46 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
