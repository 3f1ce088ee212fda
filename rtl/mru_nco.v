// Phase accumulators of one mixer's tones and their shared cosine and sine lookup.
module mru_nco #(
    parameter PAIR = 2                      // tones on this mixer, 1 or 2
) (
    input  wire               core_clk,
    input  wire [PAIR-1:0]    tone_clk,
    input  wire [32*PAIR-1:0] start_phase,
    input  wire [32*PAIR-1:0] phase_increment,
    input  wire               hold_start,
    input  wire               advance,
    input  wire               select_odd,
    output reg  [11:0]        cosine,
    output reg  [11:0]        sine,
    output reg                tone_odd
);

    // PHASE ACCUMULATORS
    // Between windows an accumulator holds its start phase, so that sample 0 can be
    // looked up in the cycle of the first read, before any add.
    wire [19:0] phase_top;                 // table address bits of each tone

    genvar tone;
    generate
        for (tone = 0; tone < PAIR; tone = tone + 1) begin : accumulator
            reg [31:0] phase;

            always @(posedge tone_clk[tone]) begin
                if (hold_start)
                    phase <= start_phase[32*tone +: 32];
                else if (advance)
                    phase <= phase + phase_increment[32*tone +: 32];
            end

            assign phase_top[10*tone +: 10] = phase[31:22];
        end

        if (PAIR == 1) begin : single
            assign phase_top[19:10] = phase_top[9:0];
        end
    endgenerate

    // TABLE ADDRESS
    wire [9:0] sine_address   = select_odd ? phase_top[19:10] : phase_top[9:0];
    wire [9:0] cosine_address = sine_address + 10'd256;

    reg [7:0] sine_index;
    reg [7:0] cosine_index;
    reg       sine_sign;
    reg       cosine_sign;
    reg       address_odd;

    always @(posedge core_clk) begin
        sine_index   <= sine_address[8] ? ~sine_address[7:0] : sine_address[7:0];
        cosine_index <= cosine_address[8] ? ~cosine_address[7:0] : cosine_address[7:0];
        sine_sign    <= sine_address[9];
        cosine_sign  <= cosine_address[9];
        address_odd  <= select_odd;
    end

    // TABLE LOOKUP
    wire [10:0] sine_entry;
    wire [10:0] cosine_entry;

    mru_sine_table u_table (
        .sine_index       (sine_index),
        .cosine_index     (cosine_index),
        .sine_magnitude   (sine_entry),
        .cosine_magnitude (cosine_entry)
    );

    reg [10:0] sine_magnitude;
    reg [10:0] cosine_magnitude;
    reg        sine_negative;
    reg        cosine_negative;
    reg        lookup_odd;

    always @(posedge core_clk) begin
        sine_magnitude   <= sine_entry;
        cosine_magnitude <= cosine_entry;
        sine_negative    <= sine_sign;
        cosine_negative  <= cosine_sign;
        lookup_odd       <= address_odd;
    end

    // SIGN
    always @(posedge core_clk) begin
        sine     <= sine_negative ? 12'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
        cosine   <= cosine_negative ? 12'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
        tone_odd <= lookup_odd;
    end

endmodule
