// Snapshot gather for one half of the lanes: requests, transport and the one-a-cycle mux.
module mru_gather #(
    parameter TONES = 8,
    parameter DELAY = 0          // request delay in cycles, 1 for pipeline 0 and 0 for pipeline 1
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // WINDOW
    input  wire                 release_pulse,
    input  wire                 window_open,
    input  wire [3:0]           lane_select,    // lanes released in this window
    input  wire [3:0]           lane_fail,
    input  wire [4*TONES-1:0]   pending,        // armed qubits of this half without a result

    // LANES
    output reg  [3:0]           snap_req,
    input  wire [127:0]         snap_data,
    input  wire [3:0]           snap_valid,

    // RECORD READ
    output wire                 record_read,
    output wire [4:0]           record_addr,

    // SNAPSHOT TO THE LIKELIHOOD STAGE
    output reg                  out_evaluate,
    output reg                  out_error,
    output reg  [1:0]           out_lane,
    output reg  [2:0]           out_tone,
    output reg  [4:0]           out_stride,
    output reg  [31:0]          out_snapshot,
    output reg                  out_lane_last,
    output reg                  out_stride_last
);

    localparam integer LAST       = TONES - 1;
    localparam integer COUNT      = TONES;
    localparam [2:0]   TONE_LAST  = LAST[2:0];
    localparam [4:0]   TONES_WIDE = COUNT[4:0];
    localparam [5:0] STEP_LOAD = 6'd56 - DELAY;

    // STRIDE SCHEDULE
    // step is zero in the cycle that loads lane 0's request for the stride, so that snap_req
    // reaches the lane in cycle R+64s+9 (pipeline 1) or R+64s+10 (pipeline 0). The stride count
    // starts at all ones because the first boundary after R carries no samples.
    reg        running;
    reg [5:0]  step;
    reg [4:0]  stride;
    reg        release_seen;

    always @(posedge clk) begin
        if (!rst_n)
            release_seen <= 1'b0;
        else
            release_seen <= release_pulse;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 6'd0;
            stride  <= 5'd0;
        end else if (release_seen) begin
            running <= 1'b1;
            step    <= STEP_LOAD;
            stride  <= 5'd31;
        end else if (running) begin
            step <= step + 6'd1;
            if (step == 6'd63)
                stride <= stride + 5'd1;
            if (!window_open | ((stride == 5'd16) & (step == 6'd63)))
                running <= 1'b0;
        end
    end

    wire stride_active = running & window_open & (stride != 5'd0) & (stride != 5'd31);

    // REQUESTS
    integer lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            snap_req <= 4'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1)
                snap_req[lane] <= stride_active & lane_select[lane] & ({26'd0, step} == lane * TONES);
        end
    end

    // RECORD READ SEQUENCE
    // The record address leads the snapshot mux by one cycle, which is the memory's read latency.
    // A window can close while the sequence still walks lanes without pending qubits, so the
    // sequence stops with it and never runs on into the next window.
    reg       read_active;
    reg [1:0] read_lane;
    reg [2:0] read_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_lane   <= 2'd0;
            read_tone   <= 3'd0;
        end else if (stride_active & (step == 6'd2)) begin
            read_active <= 1'b1;
            read_lane   <= 2'd0;
            read_tone   <= 3'd0;
        end else if (read_active & ~window_open) begin
            read_active <= 1'b0;
        end else if (read_active) begin
            if (read_tone == TONE_LAST) begin
                read_tone <= 3'd0;
                read_lane <= read_lane + 2'd1;
                if (read_lane == 2'd3)
                    read_active <= 1'b0;
            end else begin
                read_tone <= read_tone + 3'd1;
            end
        end
    end

    assign record_read = read_active & window_open;
    assign record_addr = {read_lane, read_tone};

    // TRANSPORT REGISTERS
    reg [31:0] lane_data [0:3];
    reg [3:0]  lane_valid;

    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            lane_data[lane] <= snap_data[32*lane +: 32];
    end

    always @(posedge clk) begin
        if (!rst_n)
            lane_valid <= 4'd0;
        else
            lane_valid <= snap_valid;
    end

    // SNAPSHOT MUX
    reg       mux_active;
    reg [1:0] mux_lane;
    reg [2:0] mux_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            mux_active <= 1'b0;
            mux_lane   <= 2'd0;
            mux_tone   <= 3'd0;
        end else begin
            mux_active <= read_active & window_open;
            mux_lane   <= read_lane;
            mux_tone   <= read_tone;
        end
    end

    // Lane failures are sampled at the stride boundary, so that a failure seen after the end of
    // stride s gives errors at stride s+1, and one lane never mixes errors and decisions in a stride.
    reg [3:0] stride_fail;

    always @(posedge clk) begin
        if (!rst_n)
            stride_fail <= 4'd0;
        else if (running & (step == 6'd0))
            stride_fail <= lane_fail;
    end

    wire [4:0] mux_qubit = mux_lane * TONES_WIDE + {2'd0, mux_tone};

    always @(posedge clk) begin
        if (!rst_n) begin
            out_evaluate    <= 1'b0;
            out_error       <= 1'b0;
            out_lane_last   <= 1'b0;
            out_stride_last <= 1'b0;
        end else begin
            out_evaluate    <= mux_active & window_open & pending[mux_qubit];
            out_error       <= stride_fail[mux_lane] | ~lane_valid[mux_lane];
            out_lane_last   <= mux_active & (mux_tone == TONE_LAST);
            out_stride_last <= mux_active & (mux_tone == TONE_LAST) & (mux_lane == 2'd3);
        end
    end

    always @(posedge clk) begin
        out_lane     <= mux_lane;
        out_tone     <= mux_tone;
        out_stride   <= stride;
        out_snapshot <= lane_data[mux_lane];
    end

endmodule
