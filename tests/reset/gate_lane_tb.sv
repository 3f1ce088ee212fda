// Four-state check of every clock gate of the lane partition, in reset and when idle.
`timescale 1ps/1ps

module gate_lane_tb;

    localparam int RESET_CYCLES = 24;           // core cycles with the core reset low
    localparam int SETTLE_CYCLES = 6;           // pin register, gate enable and latch
    localparam int FIRST_IDLE_CYCLES = 400;     // past the flush and lane up
    localparam int SECOND_IDLE_CYCLES = 200;

    // CLOCKS
    logic core_clk = 1'b0;
    logic lane_rclk = 1'b0;

    always begin
        #470 core_clk = 1'b1;
        #471 core_clk = 1'b0;
    end

    initial begin
        #317;
        forever #941 lane_rclk = ~lane_rclk;
    end

    // STIMULUS
    // The lane receives samples and markers throughout, with no readout armed, every tone
    // inactive, no configuration or weight write and no snapshot request.
    logic        core_rst_n = 1'b0;
    logic        lane_rst_n = 1'b0;
    logic [11:0] rx_i;
    logic [11:0] rx_q;
    logic        rx_marker;
    logic        rx_valid;

    always @(posedge lane_rclk) begin
        rx_i      <= #400 12'($urandom);
        rx_q      <= #400 12'($urandom);
        rx_marker <= #400 ($urandom_range(0, 63) == 0);
        rx_valid  <= #400 1'b1;
    end

    wire [31:0] snap_data;
    wire        snap_valid;
    wire        sts_lane_up;
    wire        sts_marker_ready;
    wire        sts_error;

    mru_lane dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .lane_rclk        (lane_rclk),
        .lane_rst_n       (lane_rst_n),
        .rx_i             (rx_i),
        .rx_q             (rx_q),
        .rx_marker        (rx_marker),
        .rx_valid         (rx_valid),
        .scan_clk         (1'b0),
        .scan_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (8'd0),
        .scan_out         (),
        .ctl_arm          (1'b0),
        .ctl_rehunt       (1'b0),
        .ctl_release      (1'b0),
        .ctl_stop         (1'b0),
        .ctl_tone_active  (8'd0),
        .cfg_write        (1'b0),
        .cfg_phase        (1'b0),
        .cfg_tone         (3'd0),
        .cfg_data         (32'd0),
        .wgt_data         (128'd0),
        .wgt_load         (1'b0),
        .snap_req         (1'b0),
        .snap_data        (snap_data),
        .snap_valid       (snap_valid),
        .sts_lane_up      (sts_lane_up),
        .sts_marker_ready (sts_marker_ready),
        .sts_error        (sts_error)
    );

    // WINDOWS
    // Windows change on a rising core edge, ahead of every watcher's sample. The second reset
    // starts from a known state, where a gate that the reset fails to open cannot hide behind
    // an unknown enable.
    task automatic core_reset(bit first);
        gate_record::window = gate_record::SETTLING;
        if (!first)
            core_rst_n = 1'b0;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        gate_record::window = gate_record::RESET;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
        gate_record::window = gate_record::SETTLING;
        #100;
        core_rst_n = 1'b1;
        lane_rst_n = 1'b1;
        @(posedge core_clk);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
    endtask

    task automatic idle(int cycles);
        gate_record::window = gate_record::IDLE;
        repeat (cycles) @(posedge core_clk);
        gate_record::window = gate_record::SETTLING;
    endtask

    // CHECK
    string view;
    string failing [$];

    initial begin
        if (!$value$plusargs("view=%s", view))
            view = "rtl";
        gate_record::expect_lane("", "own");

        core_reset(1'b1);
        idle(FIRST_IDLE_CYCLES);
        core_reset(1'b0);
        idle(SECOND_IDLE_CYCLES);
        #1000;

        gate_record::report({"mru_lane ", view}, "own", failing);
        $display("gates mru_lane %s: sts_lane_up %b, sts_error %b at the end", view, sts_lane_up, sts_error);
        gate_record::close({"mru_lane ", view}, failing);
        $finish;
    end

endmodule
