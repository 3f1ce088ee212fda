// Lane arming, marker deskew and release, with equal-depth control pipelines to the lanes.
module mru_deskew #(
    parameter TONES = 8
) (
    input  wire               clk,
    input  wire               rst_n,

    // LANE STATUS
    input  wire [7:0]         sts_marker_ready,
    input  wire [7:0]         sts_lane_up,
    input  wire [7:0]         sts_error,
    output wire [7:0]         lane_up,

    // WINDOW
    input  wire               start_valid,
    input  wire [8*TONES-1:0] start_mask,
    input  wire               window_open,
    output reg                arm_pulse,       // arming began, fetch segment 0
    output reg                release_pulse,   // two cycles before ctl_release at the lanes
    output reg  [7:0]         error_lanes,     // pending qubits of these lanes get stride 0 errors
    output reg  [7:0]         lane_fail,       // released lane went down or reported an error
    output wire [7:0]         window_lanes,    // armed or released in this window

    // LANE CONTROL
    output wire [7:0]         ctl_arm,
    output wire [7:0]         ctl_rehunt,
    output wire [7:0]         ctl_release,
    output wire [7:0]         ctl_stop
);

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_HUNT  = 3'd1;
    localparam STATE_COUNT = 3'd2;
    localparam STATE_BLANK = 3'd3;
    localparam STATE_RUN   = 3'd4;

    localparam [12:0] HUNT_LIMIT  = 13'd8191;
    localparam [3:0]  COUNT_LAST  = 4'd11;
    localparam [2:0]  BLANK_LAST  = 3'd7;

    // Segment 0 reaches the lanes up to four cycles after the arm pulse and must be there two
    // cycles before R, so no ready is taken in the first four cycles of a hunt.
    localparam [12:0] ARM_SETTLE  = 13'd4;

    // STATUS INPUT REGISTERS
    reg [7:0] ready_reg;
    reg [7:0] up_reg;
    reg [7:0] error_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg <= 8'd0;
            up_reg    <= 8'd0;
            error_reg <= 8'd0;
        end else begin
            ready_reg <= sts_marker_ready;
            up_reg    <= sts_lane_up;
            error_reg <= sts_error;
        end
    end

    assign lane_up = up_reg;

    // LANES NAMED BY THE START
    reg [7:0] named;
    integer   lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            named[lane] = |start_mask[lane*TONES +: TONES];
    end

    // DESKEW CONTROL
    reg [2:0]  state;
    reg [7:0]  arm;
    reg [7:0]  released;
    reg        second_count;
    reg [12:0] hunt_timer;
    reg [3:0]  ready_count;
    reg [2:0]  blank_count;
    reg [7:0]  rehunt_center;
    reg [7:0]  release_center;
    reg [7:0]  stop_center;

    wire [7:0] ready_armed = ready_reg & arm;
    wire       settled     = hunt_timer >= ARM_SETTLE;
    wire       any_ready   = (|ready_armed) & settled;
    wire       all_ready   = ready_armed == arm;
    wire       timed_out   = hunt_timer == HUNT_LIMIT;   // from arming, also across a rehunt

    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            arm            <= 8'd0;
            released       <= 8'd0;
            second_count   <= 1'b0;
            hunt_timer     <= 13'd0;
            ready_count    <= 4'd0;
            blank_count    <= 3'd0;
            rehunt_center  <= 8'd0;
            release_center <= 8'd0;
            stop_center    <= 8'd0;
            arm_pulse      <= 1'b0;
            release_pulse  <= 1'b0;
            error_lanes    <= 8'd0;
            lane_fail      <= 8'd0;
        end else begin
            rehunt_center  <= 8'd0;
            release_center <= 8'd0;
            stop_center    <= 8'd0;
            arm_pulse      <= 1'b0;
            release_pulse  <= 1'b0;
            error_lanes    <= 8'd0;

            if (hunt_timer != HUNT_LIMIT)
                hunt_timer <= hunt_timer + 13'd1;

            case (state)
                STATE_IDLE: begin
                    if (start_valid) begin
                        error_lanes  <= named & ~up_reg;
                        lane_fail    <= 8'd0;
                        released     <= 8'd0;
                        arm          <= named & up_reg;
                        hunt_timer   <= 13'd0;
                        second_count <= 1'b0;
                        arm_pulse    <= |(named & up_reg);
                        if (|(named & up_reg))
                            state <= STATE_HUNT;
                    end
                end

                STATE_HUNT: begin
                    if (any_ready) begin
                        if (all_ready) begin
                            release_center <= arm;
                            released       <= arm;
                            release_pulse  <= 1'b1;
                            state          <= STATE_RUN;
                        end else begin
                            ready_count <= 4'd1;
                            state       <= STATE_COUNT;
                        end
                    end else if (timed_out) begin
                        error_lanes <= arm;
                        arm         <= 8'd0;
                        state       <= STATE_IDLE;
                    end
                end

                STATE_COUNT: begin
                    if (all_ready) begin
                        release_center <= arm;
                        released       <= arm;
                        release_pulse  <= 1'b1;
                        state          <= STATE_RUN;
                    end else if (ready_count == COUNT_LAST) begin
                        if (!second_count) begin
                            rehunt_center <= arm;
                            second_count  <= 1'b1;
                            blank_count   <= 3'd0;
                            state         <= STATE_BLANK;
                        end else begin
                            // Drop the lanes still not ready and release the rest.
                            error_lanes    <= arm & ~ready_reg;
                            arm            <= ready_armed;
                            release_center <= ready_armed;
                            released       <= ready_armed;
                            release_pulse  <= 1'b1;
                            state          <= STATE_RUN;
                        end
                    end else begin
                        ready_count <= ready_count + 4'd1;
                    end
                end

                // Readies that were raised before the rehunt reached the lanes are still in flight.
                STATE_BLANK: begin
                    blank_count <= blank_count + 3'd1;
                    if (timed_out) begin
                        error_lanes <= arm;
                        arm         <= 8'd0;
                        state       <= STATE_IDLE;
                    end else if (blank_count == BLANK_LAST) begin
                        state <= STATE_HUNT;
                    end
                end

                // ctl_arm stays high through the release cycle, so it falls one cycle after it.
                STATE_RUN: begin
                    arm       <= 8'd0;
                    lane_fail <= lane_fail | (released & (error_reg | ~up_reg));
                    if (!window_open) begin
                        stop_center <= released;
                        state       <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    assign window_lanes = arm | released;

    // RELEASE PIPELINE
    // Every control line takes the same two flops to the lane pins, so that ctl_release reaches
    // every lane in the same cycle and ctl_arm keeps its relation to it.
    reg [7:0] arm_stage;
    reg [7:0] rehunt_stage;
    reg [7:0] release_stage;
    reg [7:0] stop_stage;
    reg [7:0] arm_out;
    reg [7:0] rehunt_out;
    reg [7:0] release_out;
    reg [7:0] stop_out;

    always @(posedge clk) begin
        if (!rst_n) begin
            arm_stage     <= 8'd0;
            rehunt_stage  <= 8'd0;
            release_stage <= 8'd0;
            stop_stage    <= 8'd0;
            arm_out       <= 8'd0;
            rehunt_out    <= 8'd0;
            release_out   <= 8'd0;
            stop_out      <= 8'd0;
        end else begin
            arm_stage     <= arm;
            rehunt_stage  <= rehunt_center;
            release_stage <= release_center;
            stop_stage    <= stop_center;
            arm_out       <= arm_stage;
            rehunt_out    <= rehunt_stage;
            release_out   <= release_stage;
            stop_out      <= stop_stage;
        end
    end

    assign ctl_arm     = arm_out;
    assign ctl_rehunt  = rehunt_out;
    assign ctl_release = release_out;
    assign ctl_stop    = stop_out;

endmodule
