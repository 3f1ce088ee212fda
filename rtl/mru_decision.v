// Per-qubit armed state, tone-cut lines, tone activity and the window flag.
module mru_decision #(
    parameter TONES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // READOUT START
    input  wire                 start_valid,
    input  wire [8*TONES-1:0]   start_mask,

    // STRIDE 0 ERRORS
    input  wire [7:0]           error_lanes,

    // PIPELINE RESULTS
    input  wire                 result_valid_0,
    input  wire [5:0]           result_qubit_0,
    input  wire                 result_valid_1,
    input  wire [5:0]           result_qubit_1,

    // STATE
    output reg                  window_open,
    output wire [8*TONES-1:0]   pending,          // armed and without a result
    output wire                 error_write,
    output wire [8*TONES-1:0]   error_mask,

    // PORTS
    output reg  [8*TONES-1:0]   tone_cut,
    output reg  [8*TONES-1:0]   ctl_tone_active
);

    localparam QUBITS = 8 * TONES;

    reg [QUBITS-1:0] armed;

    assign pending = armed & ~tone_cut;

    // STRIDE 0 ERRORS
    reg [QUBITS-1:0] error_lane_qubits;
    integer          lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            error_lane_qubits[lane*TONES +: TONES] = {TONES{error_lanes[lane]}};
    end

    assign error_mask  = error_lane_qubits & pending;
    assign error_write = |error_lanes;

    // RESULT DECODE
    reg [QUBITS-1:0] result_set;
    integer          qubit;

    always @(*) begin
        for (qubit = 0; qubit < QUBITS; qubit = qubit + 1)
            result_set[qubit] = (result_valid_0 & ({26'd0, result_qubit_0} == qubit))
                              | (result_valid_1 & ({26'd0, result_qubit_1} == qubit))
                              | error_mask[qubit];
    end

    // TONE CUT AND ARMING
    // Stride 0 errors for a start come one cycle after it, so a line that was high still shows
    // one low cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            armed           <= {QUBITS{1'b0}};
            tone_cut        <= {QUBITS{1'b0}};
            ctl_tone_active <= {QUBITS{1'b0}};
        end else begin
            if (start_valid)
                armed <= start_mask;
            tone_cut        <= (tone_cut & ~({QUBITS{start_valid}} & start_mask)) | result_set;
            ctl_tone_active <= pending;
        end
    end

    // WINDOW
    always @(posedge clk) begin
        if (!rst_n)
            window_open <= 1'b0;
        else if (start_valid)
            window_open <= |start_mask;
        else if (~|pending)
            window_open <= 1'b0;
    end

endmodule
