// Four-state reset check of the lane partition from an unknown start.
`timescale 1ps/1ps

module reset_lane_tb;

    localparam int TONES = 8;
    localparam int RESET_CYCLES = 16;           // core cycles with both resets low
    localparam int SETTLE_CYCLES = 4;           // pin register, gate latch and the first gated edge
    localparam int RUN_CYCLES = 400;            // core cycles after the resets end
    localparam int SNAPSHOT_CYCLE = 300;        // snapshot request, after the flush has completed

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
    logic        core_rst_n = 1'b0;
    logic        lane_rst_n = 1'b0;
    logic [11:0] rx_i;
    logic [11:0] rx_q;
    logic        rx_marker;
    logic        rx_valid;
    logic        snap_req = 1'b0;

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

    mru_lane #(
        .TONES       (TONES),
        .SCAN_CHAINS (8)
    ) dut (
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
        .ctl_tone_active  ({TONES{1'b0}}),
        .cfg_write        (1'b0),
        .cfg_phase        (1'b0),
        .cfg_tone         (3'd0),
        .cfg_data         (32'd0),
        .wgt_data         (128'd0),
        .wgt_load         (1'b0),
        .snap_req         (snap_req),
        .snap_data        (snap_data),
        .snap_valid       (snap_valid),
        .sts_lane_up      (sts_lane_up),
        .sts_marker_ready (sts_marker_ready),
        .sts_error        (sts_error)
    );

    // GATED REGISTERS
    // Every tone stays idle, so its gate opens only while the reset forces it.
    logic [TONES-1:0] sum_known;
    logic [TONES-1:0] snapshot_known;
    logic [TONES-1:0] phase_known;

    for (genvar tone = 0; tone < TONES; tone++) begin : gated
        assign sum_known[tone]      = !$isunknown(dut.tone_sum[tone].u_integrator.sum);
        assign snapshot_known[tone] = !$isunknown(dut.tone_sum[tone].u_integrator.snapshot);
        assign phase_known[tone]    = !$isunknown(dut.tone_pair[tone / 2].u_nco.accumulator[tone % 2].phase);
    end

    // IDLE TONE GATES
    // A gate left open after the reset costs only power, which no functional test can see.
    bit               gates_watched = 1'b0;
    logic [TONES-1:0] gated_edge = '0;

    for (genvar tone = 0; tone < TONES; tone++) begin : gate_watch
        always @(posedge dut.tone_clk[tone])
            gated_edge[tone] = 1'b1;
    end

    // CHECKS
    // Outputs are read at every falling core edge from the end of SETTLE_CYCLES in reset.
    int    cycle = 0;
    bit    checking = 1'b0;
    string names [$];
    int    failing [string];
    int    lane_up_cycle = -1;

    task automatic observe(string name, bit good);
        if (!failing.exists(name)) begin
            failing[name] = 0;
            names.push_back(name);
        end
        if (!good)
            failing[name]++;
    endtask

    function automatic string padded(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    always @(posedge core_clk)
        cycle <= cycle + 1;

    always @(negedge core_clk) begin
        if (checking) begin
            observe("sts_lane_up", !$isunknown(sts_lane_up));
            observe("sts_marker_ready", !$isunknown(sts_marker_ready));
            observe("sts_error", !$isunknown(sts_error));
            observe("snap_valid", !$isunknown(snap_valid));
            observe("snap_data while snap_valid", snap_valid !== 1'b1 || !$isunknown(snap_data));
            for (int tone = 0; tone < TONES; tone++) begin
                observe($sformatf("tone %0d running sum", tone), sum_known[tone]);
                observe($sformatf("tone %0d snapshot", tone), snapshot_known[tone]);
                observe($sformatf("tone %0d NCO phase", tone), phase_known[tone]);
                observe($sformatf("tone %0d gate closed", tone), !gates_watched || !gated_edge[tone]);
            end
            gated_edge = '0;
            if (lane_up_cycle < 0 && sts_lane_up === 1'b1)
                lane_up_cycle = cycle;
        end
    end

    int snapshot_beats = 0;

    always @(negedge core_clk)
        if (snap_valid === 1'b1)
            snapshot_beats++;

    int failures = 0;

    initial begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        lane_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        gates_watched = 1'b1;

        repeat (SNAPSHOT_CYCLE - SETTLE_CYCLES) @(posedge core_clk);
        #100 snap_req = 1'b1;
        @(posedge core_clk);
        #100 snap_req = 1'b0;
        repeat (RUN_CYCLES - SNAPSHOT_CYCLE - 1) @(posedge core_clk);
        checking = 1'b0;

        foreach (names[index]) begin
            $display("reset mru_lane %s failing cycles %4d of %4d  %s", padded(names[index], 28),
                     failing[names[index]], RUN_CYCLES + RESET_CYCLES - SETTLE_CYCLES,
                     failing[names[index]] == 0 ? "PASS" : "FAIL");
            if (failing[names[index]] != 0)
                failures++;
        end
        $display("reset mru_lane %s beats %0d of %0d  %s", padded("snapshot readout", 28), snapshot_beats, TONES,
                 snapshot_beats == TONES ? "PASS" : "FAIL");
        if (snapshot_beats != TONES)
            failures++;
        $display("reset mru_lane sts_lane_up rises %0d cycles after the resets end", lane_up_cycle - RESET_CYCLES);

        if (failures == 0)
            $display("reset check mru_lane: PASS");
        else
            $error("reset check mru_lane: FAIL, %0d items", failures);
        $finish;
    end

endmodule
