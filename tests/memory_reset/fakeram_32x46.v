// Checking model of the 32x46 memory macro, for the core reset tests.
module fakeram_32x46 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [4:0]  addr_in,
    input  wire [45:0] wd_in,
    output wire [45:0] rd_out
);

    checked_macro #(
        .WORDS        (32),
        .ADDRESS_BITS (5),
        .BITS         (46)
    ) u_check (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
