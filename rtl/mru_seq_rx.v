// Sequencer stream receiver: input register, packet framing and type decode.
module mru_seq_rx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,          // no window, result or start in progress after startup

    // SEQUENCER STREAM
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  seq_data,        // reserved bits are dropped at the input register
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         seq_valid,
    output wire         seq_ready,

    // DECODED PACKET
    output reg          cmd_valid,
    output reg  [3:0]   cmd_kind,        // one-hot: start, weight, record, NCO
    output reg  [6:0]   cmd_field_a,     // tag, lane or qubit
    output reg  [6:0]   cmd_field_b,     // segment or tone
    output reg          cmd_phase,
    output wire [127:0] cmd_data
);

    localparam KIND_START  = 0;
    localparam KIND_RECORD = 2;

    // INPUT REGISTER
    // Every packet is executed in the cycle after it completes and nothing downstream stalls, so
    // one registered beat is all the buffering that the registered ready needs. Only the header
    // bits that some packet type uses are kept.
    reg  [50:0] beat_bits;
    reg         beat_valid;
    reg         ready_reg;

    wire        push = seq_valid & ready_reg;

    always @(posedge clk) begin
        beat_bits <= {seq_data[63:60], seq_data[54:48], seq_data[40], seq_data[38:32], seq_data[31:0]};
    end

    // START GATE
    // A readout start closes the stream at its last beat, before it is decoded, and the stream
    // stays closed until the start has been handed on and enable shows its window and results.
    // Packets are so held at their header, because the ready flag is registered and cannot see
    // the type of the beat on offer.
    reg         start_open;
    reg         start_pending;

    wire        start_ends    = push & ~seq_data[63] & start_open;
    wire        start_handed  = cmd_valid & cmd_kind[KIND_START];

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid    <= 1'b0;
            ready_reg     <= 1'b0;
            start_open    <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            beat_valid <= push;
            ready_reg  <= enable & ~start_ends & ~start_pending;
            if (push)
                start_open <= seq_data[63] & (seq_data[62:60] == 3'd0);
            if (start_ends)
                start_pending <= 1'b1;
            else if (start_handed)
                start_pending <= 1'b0;
        end
    end

    assign seq_ready = ready_reg;

    // HEAD BEAT FIELDS
    wire [50:0] head       = beat_bits;
    wire        head_first = head[50];
    wire [2:0]  head_type  = head[49:47];
    wire [6:0]  head_a     = head[46:40];
    wire        head_phase = head[39];
    wire [6:0]  head_b     = head[38:32];
    wire [31:0] head_word  = head[31:0];

    // PACKET FRAMING
    reg         open;
    reg  [1:0]  beat;                    // data beats taken so far, plus one
    reg  [31:0] word_0;
    reg  [31:0] word_1;
    reg  [31:0] word_2;
    reg  [31:0] word_3;

    reg  [1:0]  last_beat;

    always @(*) begin
        case (1'b1)
            cmd_kind[KIND_START]:  last_beat = 2'd1;
            cmd_kind[KIND_RECORD]: last_beat = 2'd2;
            default:               last_beat = 2'd3;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            open      <= 1'b0;
            beat      <= 2'd0;
            cmd_valid <= 1'b0;
            cmd_kind  <= 4'd0;
        end else begin
            cmd_valid <= 1'b0;

            if (beat_valid & head_first) begin
                // A header always ends the open packet, complete or not.
                beat <= 2'd1;
                case (head_type)
                    3'd0: cmd_kind <= 4'b0001;
                    3'd1: cmd_kind <= 4'b0010;
                    3'd2: cmd_kind <= 4'b0100;
                    3'd3: cmd_kind <= 4'b1000;
                    default: cmd_kind <= 4'b0000;
                endcase
                open <= (head_type == 3'd0) | (head_type == 3'd1) | (head_type == 3'd2);
                if (head_type == 3'd3)
                    cmd_valid <= 1'b1;
            end else if (beat_valid & open) begin
                // Data beats with no packet open are dropped.
                beat <= beat + 2'd1;
                if (beat == last_beat) begin
                    open      <= 1'b0;
                    cmd_valid <= 1'b1;
                end
            end
        end
    end

    // PACKET WORDS
    always @(posedge clk) begin
        if (beat_valid & head_first) begin
            cmd_field_a <= head_a;
            cmd_field_b <= head_b;
            cmd_phase   <= head_phase;
            word_0      <= head_word;
        end
        if (beat_valid & ~head_first & open) begin
            case (beat)
                2'd1:    word_1 <= head_word;
                2'd2:    word_2 <= head_word;
                default: word_3 <= head_word;
            endcase
        end
    end

    assign cmd_data = {word_3, word_2, word_1, word_0};

endmodule
