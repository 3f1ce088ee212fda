// Complex mixer shared by two tones, one tone in each cycle of a sample slot.
module mru_mixer #(
    parameter PAIR = 2                      // tones on this mixer, 1 or 2
) (
    input  wire               core_clk,
    input  wire [PAIR-1:0]    tone_clk,
    input  wire [11:0]        sample_i,
    input  wire [11:0]        sample_q,
    input  wire               sample_load,
    input  wire [11:0]        cosine,
    input  wire [11:0]        sine,
    input  wire               tone_odd,
    output wire [14*PAIR-1:0] mix_i,
    output wire [14*PAIR-1:0] mix_q
);

    // SAMPLE
    // Each mixer keeps its own copy of the sample, so that the buffer's read register
    // does not fan out to every multiplier.
    reg [11:0] input_i;
    reg [11:0] input_q;

    always @(posedge core_clk) begin
        if (sample_load) begin
            input_i <= sample_i;
            input_q <= sample_q;
        end
    end

    // PRODUCTS
    reg signed [22:0] i_cos;
    reg signed [22:0] q_sin;
    reg signed [22:0] q_cos;
    reg signed [22:0] i_sin;
    reg               product_odd;

    always @(posedge core_clk) begin
        i_cos       <= $signed(input_i) * $signed(cosine);
        q_sin       <= $signed(input_q) * $signed(sine);
        q_cos       <= $signed(input_q) * $signed(cosine);
        i_sin       <= $signed(input_i) * $signed(sine);
        product_odd <= tone_odd;
    end

    // SUMS, rounded to 14 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] sum_i = {i_cos[22], i_cos} + {q_sin[22], q_sin} + 24'd512;
    wire [23:0] sum_q = {q_cos[22], q_cos} - {i_sin[22], i_sin} + 24'd512;
    /* verilator lint_on UNUSEDSIGNAL */

    // SLOT REGISTERS
    genvar tone;
    generate
        for (tone = 0; tone < PAIR; tone = tone + 1) begin : slot
            localparam [0:0] ODD = (tone == 1) ? 1'b1 : 1'b0;
            reg [13:0] slot_i;
            reg [13:0] slot_q;

            always @(posedge tone_clk[tone]) begin
                if (product_odd == ODD) begin
                    slot_i <= sum_i[23:10];
                    slot_q <= sum_q[23:10];
                end
            end

            assign mix_i[14*tone +: 14] = slot_i;
            assign mix_q[14*tone +: 14] = slot_q;
        end
    endgenerate

endmodule
