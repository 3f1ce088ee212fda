// Result store, beat arbitration and the result stream's output register slice.
module mru_result_tx #(
    parameter TONES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // READOUT
    input  wire                 start_valid,
    input  wire [6:0]           start_tag,
    input  wire                 release_pulse,
    input  wire                 window_open,

    // STRIDE 0 ERRORS
    input  wire                 error_write,
    input  wire [8*TONES-1:0]   error_mask,

    // PIPELINE 0 RESULTS
    input  wire                 result_valid_0,
    input  wire                 result_value_0,
    input  wire                 result_error_0,
    input  wire [5:0]           result_qubit_0,
    input  wire [4:0]           result_stride_0,
    input  wire                 lane_done_0,
    input  wire [2:0]           done_lane_0,
    input  wire                 stride_done_0,

    // PIPELINE 1 RESULTS
    input  wire                 result_valid_1,
    input  wire                 result_value_1,
    input  wire                 result_error_1,
    input  wire [5:0]           result_qubit_1,
    input  wire [4:0]           result_stride_1,
    input  wire                 lane_done_1,
    input  wire [2:0]           done_lane_1,
    input  wire                 stride_done_1,

    // RESULT STREAM
    output reg  [31:0]          res_data,
    output reg                  res_valid,
    input  wire                 res_ready,

    output reg                  results_waiting
);

    localparam QUBITS = 8 * TONES;

    integer qubit;
    integer lane;
    integer tone;
    integer slot;

    // STORE
    reg [QUBITS-1:0]   waiting;          // result present and not yet sent
    reg [QUBITS-1:0]   is_error;
    reg [QUBITS-1:0]   value;
    reg [5*QUBITS-1:0] stride;
    reg [6:0]          tag;

    // EVALUATION PROGRESS
    reg [39:0] lane_evaluated;           // last stride evaluated, 5 bits a lane
    reg [4:0]  pipe_evaluated_0;
    reg [4:0]  pipe_evaluated_1;
    reg        released;
    reg        closed;                   // window closed, every result is in the store
    reg        window_seen;
    reg [4:0]  send_stride;

    // DUE RESULTS
    reg [QUBITS-1:0] due;

    always @(*) begin
        for (qubit = 0; qubit < QUBITS; qubit = qubit + 1)
            due[qubit] = waiting[qubit] & (stride[5*qubit +: 5] == send_stride);
    end

    reg [7:0] lane_has_error;
    reg [7:0] lane_has_decision;
    reg [7:0] eligible;
    reg [7:0] lane_mask [0:7];
    reg [7:0] lane_values [0:7];

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_has_error[lane]    = |(due[lane*TONES +: TONES] & is_error[lane*TONES +: TONES]);
            lane_has_decision[lane] = |(due[lane*TONES +: TONES] & ~is_error[lane*TONES +: TONES]);
            eligible[lane]          = (lane_has_error[lane] | lane_has_decision[lane])
                                    & (closed | (lane_evaluated[5*lane +: 5] >= send_stride));
            lane_mask[lane]   = 8'd0;
            lane_values[lane] = 8'd0;
            for (tone = 0; tone < TONES; tone = tone + 1) begin
                // Errors go first, and never share a beat with decisions.
                lane_mask[lane][tone]   = due[lane*TONES + tone]
                                        & (is_error[lane*TONES + tone] == lane_has_error[lane]);
                lane_values[lane][tone] = lane_mask[lane][tone] & value[lane*TONES + tone]
                                        & ~lane_has_error[lane];
            end
        end
    end

    // CANDIDATE REGISTER
    // The per-lane candidates are registered to cut the path from the store to the slice. The
    // registered view lags the store by one cycle, so the lane taken in the previous cycle is
    // masked until its candidate has been formed again.
    reg [7:0]  ready_lanes;
    reg [7:0]  ready_error;
    reg [63:0] ready_mask;
    reg [63:0] ready_values;
    reg [4:0]  ready_stride;
    reg [7:0]  recent;

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            ready_mask[8*lane +: 8]   <= lane_mask[lane];
            ready_values[8*lane +: 8] <= lane_values[lane];
        end
        ready_error  <= lane_has_error;
        ready_stride <= send_stride;
    end

    // ROUND ROBIN
    // The grant is one-hot, and the lanes above the last grant go first.
    reg  [7:0] above_last;               // lanes above the last grant
    wire [7:0] offered = ready_lanes & ~recent;
    wire [7:0] first   = offered & above_last;
    wire [7:0] pool    = (|first) ? first : offered;
    wire [7:0] grant   = pool & (~pool + 8'd1);
    wire       granted = |offered;

    reg  [2:0] grant_lane;
    reg  [7:0] beat_mask;
    reg  [7:0] beat_values;
    reg        beat_error;

    always @(*) begin
        grant_lane  = 3'd0;
        beat_mask   = 8'd0;
        beat_values = 8'd0;
        beat_error  = 1'b0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            grant_lane  = grant_lane | ({3{grant[lane]}} & lane[2:0]);
            beat_mask   = beat_mask | ({8{grant[lane]}} & ready_mask[8*lane +: 8]);
            beat_values = beat_values | ({8{grant[lane]}} & ready_values[8*lane +: 8]);
            beat_error  = beat_error | (grant[lane] & ready_error[lane]);
        end
    end

    wire [31:0] beat = {grant_lane, ready_stride, beat_error, tag, beat_mask, beat_values};

    // OUTPUT SLICE AND SKID REGISTER
    // The store hands over a beat only while the skid register is empty, which is a registered
    // condition, so res_ready reaches nothing but the slice's load enable and the skid flag.
    reg  [31:0] skid_data;
    reg         skid_valid;

    wire        take       = granted & ~skid_valid;
    wire        slice_load = ~res_valid | res_ready;

    always @(posedge clk) begin
        if (take)
            skid_data <= beat;
        if (slice_load)
            res_data <= skid_valid ? skid_data : beat;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            res_valid  <= 1'b0;
        end else begin
            if (slice_load) begin
                res_valid  <= skid_valid | take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // STORE UPDATE
    reg [QUBITS-1:0] sent;

    always @(*) begin
        sent = {QUBITS{1'b0}};
        for (tone = 0; tone < TONES; tone = tone + 1)
            for (lane = 0; lane < 8; lane = lane + 1)
                sent[lane*TONES + tone] = take & grant[lane] & ready_mask[8*lane + tone];
    end

    reg  [QUBITS-1:0] write_0;
    reg  [QUBITS-1:0] write_1;
    wire [QUBITS-1:0] write_error = {QUBITS{error_write}} & error_mask;

    always @(*) begin
        for (qubit = 0; qubit < QUBITS; qubit = qubit + 1) begin
            write_0[qubit] = result_valid_0 & ({26'd0, result_qubit_0} == qubit);
            write_1[qubit] = result_valid_1 & ({26'd0, result_qubit_1} == qubit);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= {QUBITS{1'b0}};
        end else if (start_valid) begin
            waiting <= {QUBITS{1'b0}};
        end else begin
            waiting <= (waiting & ~sent) | write_0 | write_1 | write_error;
        end
    end

    always @(posedge clk) begin
        for (qubit = 0; qubit < QUBITS; qubit = qubit + 1) begin
            if (write_error[qubit]) begin
                is_error[qubit]        <= 1'b1;
                value[qubit]           <= 1'b0;
                stride[5*qubit +: 5]   <= 5'd0;
            end else if (write_0[qubit]) begin
                is_error[qubit]        <= result_error_0;
                value[qubit]           <= result_value_0;
                stride[5*qubit +: 5]   <= result_stride_0;
            end else if (write_1[qubit]) begin
                is_error[qubit]        <= result_error_1;
                value[qubit]           <= result_value_1;
                stride[5*qubit +: 5]   <= result_stride_1;
            end
        end
        if (start_valid)
            tag <= start_tag;
    end

    // STRIDE ORDER
    // The send stride moves on once nothing is due at it and no lane can still produce a result
    // for it. Stride 0 closes at the release. A window that closes early stops the gather
    // part way through a stride, so its close counts as every lane evaluated.
    wire stride_closed = closed
                       | ((send_stride == 5'd0) ? released
                       : (pipe_evaluated_0 >= send_stride) & (pipe_evaluated_1 >= send_stride));

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_evaluated   <= 40'd0;
            pipe_evaluated_0 <= 5'd0;
            pipe_evaluated_1 <= 5'd0;
            released         <= 1'b0;
            closed           <= 1'b0;
            window_seen      <= 1'b0;
            send_stride      <= 5'd0;
            above_last       <= 8'hFF;
            ready_lanes      <= 8'd0;
            recent           <= 8'd0;
        end else if (start_valid) begin
            lane_evaluated   <= 40'd0;
            pipe_evaluated_0 <= 5'd0;
            pipe_evaluated_1 <= 5'd0;
            released         <= 1'b0;
            closed           <= 1'b0;
            window_seen      <= 1'b0;
            send_stride      <= 5'd0;
            ready_lanes      <= 8'd0;
            recent           <= 8'd0;
        end else begin
            window_seen <= window_open;
            if (window_seen & ~window_open)
                closed <= 1'b1;
            ready_lanes <= eligible;
            recent      <= {8{take}} & grant;
            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (lane_done_0 & (done_lane_0 == slot[2:0]))
                    lane_evaluated[5*slot +: 5] <= result_stride_0;
                if (lane_done_1 & (done_lane_1 == slot[2:0]))
                    lane_evaluated[5*slot +: 5] <= result_stride_1;
            end
            if (stride_done_0)
                pipe_evaluated_0 <= result_stride_0;
            if (stride_done_1)
                pipe_evaluated_1 <= result_stride_1;
            if (release_pulse)
                released <= 1'b1;
            if (~|due & stride_closed & (send_stride != 5'd16))
                send_stride <= send_stride + 5'd1;
            if (take)
                above_last <= ~((grant << 1) - 8'd1);
        end
    end

    // START HOLD
    always @(posedge clk) begin
        if (!rst_n)
            results_waiting <= 1'b0;
        else
            results_waiting <= (|waiting) | skid_valid | res_valid;
    end

endmodule
