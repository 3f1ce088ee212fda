// Reset synchronizer with asynchronous assertion and synchronous release.
module mru_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // These two flops are kept out of the scan chains, so they may use the asynchronous reset.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_out = stage2;

endmodule
