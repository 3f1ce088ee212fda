// Matched-filter integrator of one tone, with its weight double buffer and snapshot.
module mru_integrator (
    input  wire        core_clk,
    input  wire        tone_clk,
    input  wire        core_rst_n,
    input  wire [15:0] weight_word,         // imaginary in the high byte, real in the low byte
    input  wire        weight_load,
    input  wire        weight_swap,
    input  wire [13:0] mix_i,
    input  wire [13:0] mix_q,
    input  wire        clear,
    input  wire        add,
    input  wire        snapshot_load,
    output reg  [31:0] snapshot
);

    // WEIGHTS
    // The next weight stays on the free clock, so a load is never lost to the tone's gate.
    reg [15:0] weight_next;
    reg [15:0] weight_current;

    always @(posedge core_clk) begin
        if (weight_load)
            weight_next <= weight_word;
    end

    always @(posedge tone_clk) begin
        if (weight_swap)
            weight_current <= weight_next;
    end

    // PRODUCTS AND DIFFERENCE
    reg signed [21:0] real_product;
    reg signed [21:0] imaginary_product;
    reg        [22:0] difference;

    always @(posedge tone_clk) begin
        real_product      <= $signed(mix_i) * $signed(weight_current[7:0]);
        imaginary_product <= $signed(mix_q) * $signed(weight_current[15:8]);
        difference        <= {real_product[21], real_product} - {imaginary_product[21], imaginary_product};
    end

    // RUNNING SUM AND SNAPSHOT
    reg [31:0] sum;

    always @(posedge tone_clk) begin
        if (!core_rst_n) begin
            sum      <= 32'd0;
            snapshot <= 32'd0;
        end else begin
            if (clear)
                sum <= 32'd0;
            else if (add)
                sum <= sum + {{9{difference[22]}}, difference};
            if (snapshot_load)
                snapshot <= sum;
        end
    end

endmodule
