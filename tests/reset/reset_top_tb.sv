// Four-state reset check of the top level with its eight lanes from an unknown start.
`timescale 1ps/1ps

module reset_top_tb;

    localparam int LANES = 8;
    localparam int TONES = 8;
    localparam int RESET_CYCLES = 20;           // core cycles with every reset low
    localparam int SETTLE_CYCLES = 2;           // the reset synchronizer takes the hold low at once
    localparam int LANE_SETTLE_CYCLES = 8;      // synchronizer, reset pipeline, partition pin register, first gated edge
    localparam int GATE_SETTLE_CYCLES = 10;     // from the release, the same path and the gate latch
    localparam int RUN_CYCLES = 400;            // core cycles after the resets end, past seq_ready

    // CLOCKS
    logic             core_clk = 1'b0;
    logic [LANES-1:0] lane_rclk = '0;

    always begin
        #470 core_clk = 1'b1;
        #471 core_clk = 1'b0;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_clock
        initial begin
            #(229 * lane + 31);
            forever #(940 + lane % 3) lane_rclk[lane] = ~lane_rclk[lane];
        end
    end

    // STIMULUS
    logic                core_rst_n = 1'b0;
    logic [LANES-1:0]    lane_rst_n = '0;
    logic [12*LANES-1:0] rx_i;
    logic [12*LANES-1:0] rx_q;
    logic [LANES-1:0]    rx_marker;
    logic [LANES-1:0]    rx_valid;
    logic                res_ready;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_data
        always @(posedge lane_rclk[lane]) begin
            rx_i[12*lane +: 12]  <= #400 12'($urandom);
            rx_q[12*lane +: 12]  <= #400 12'($urandom);
            rx_marker[lane]      <= #400 ($urandom_range(0, 63) == 0);
            rx_valid[lane]       <= #400 1'b1;
        end
    end

    always @(posedge core_clk)
        res_ready <= #100 1'($urandom);

    wire                   seq_ready;
    wire [31:0]            res_data;
    wire                   res_valid;
    wire [LANES*TONES-1:0] tone_cut;

    sheratan_mru #(
        .TONES       (TONES),
        .SCAN_CHAINS (68)
    ) dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane_rclk  (lane_rclk),
        .lane_rst_n (lane_rst_n),
        .rx_i       (rx_i),
        .rx_q       (rx_q),
        .rx_marker  (rx_marker),
        .rx_valid   (rx_valid),
        .seq_data   (64'd0),
        .seq_valid  (1'b0),
        .seq_ready  (seq_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .tone_cut   (tone_cut),
        .scan_clk   (1'b0),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (68'd0),
        .scan_out   ()
    );

    // GATED REGISTERS OF EVERY LANE
    // No readout is started, so every tone enable stays low and a gated edge after the reset
    // has passed the lanes means a gate left open.
    logic [LANES*TONES-1:0] sum_known;
    logic [LANES*TONES-1:0] snapshot_known;
    logic [LANES*TONES-1:0] gated_edge = '0;
    bit                     gates_watched = 1'b0;
    logic [LANES*TONES-1:0] opened_in_reset = '0;
    bit                     second_reset = 1'b0;

`define GATED_LANE(index) \
    for (genvar tone = 0; tone < TONES; tone++) begin : gated_lane_``index \
        assign sum_known[index*TONES + tone] = !$isunknown(dut.u_lane_``index.tone_sum[tone].u_integrator.sum); \
        assign snapshot_known[index*TONES + tone] = !$isunknown(dut.u_lane_``index.tone_sum[tone].u_integrator.snapshot); \
        always @(posedge dut.u_lane_``index.tone_clk[tone]) begin \
            gated_edge[index*TONES + tone] = 1'b1; \
            if (second_reset) \
                opened_in_reset[index*TONES + tone] = 1'b1; \
        end \
    end

    `GATED_LANE(0)
    `GATED_LANE(1)
    `GATED_LANE(2)
    `GATED_LANE(3)
    `GATED_LANE(4)
    `GATED_LANE(5)
    `GATED_LANE(6)
    `GATED_LANE(7)

    // CHECKS
    // Outputs are read at every falling core edge from SETTLE_CYCLES into the reset on.
    int    cycle = 0;
    bit    checking = 1'b0;
    string names [$];
    int    failing [string];
    int    ready_cycle = -1;
    int    failures = 0;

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
            observe("seq_ready", !$isunknown(seq_ready));
            observe("res_valid", !$isunknown(res_valid));
            observe("res_data while res_valid", res_valid !== 1'b1 || !$isunknown(res_data));
            observe("tone_cut", !$isunknown(tone_cut));
            observe("low in reset", core_rst_n || (seq_ready === 1'b0 && res_valid === 1'b0 && tone_cut === '0));
            for (int lane = 0; lane < LANES; lane++) begin
                observe($sformatf("lane %0d running sums", lane), cycle < LANE_SETTLE_CYCLES || &sum_known[lane*TONES +: TONES]);
                observe($sformatf("lane %0d snapshots", lane), cycle < LANE_SETTLE_CYCLES || &snapshot_known[lane*TONES +: TONES]);
                observe($sformatf("lane %0d status", lane), cycle < LANE_SETTLE_CYCLES
                        || !$isunknown({dut.sts_lane_up[lane], dut.sts_marker_ready[lane], dut.sts_error[lane]}));
                observe($sformatf("lane %0d gates closed", lane), !gates_watched || gated_edge[lane*TONES +: TONES] == '0);
            end
            gated_edge = '0;
            if (ready_cycle < 0 && seq_ready === 1'b1)
                ready_cycle = cycle;
        end
    end

    initial begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        lane_rst_n = '1;
        repeat (GATE_SETTLE_CYCLES) @(posedge core_clk);
        gates_watched = 1'b1;
        repeat (RUN_CYCLES - GATE_SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b0;

        // From the unknown start an unknown tone enable clocks the gated registers anyway, so
        // a gate that the reset fails to open is only seen in a second reset from a known state.
        second_reset = 1'b1;
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        second_reset = 1'b0;

        foreach (names[index]) begin
            $display("reset sheratan_mru %s failing cycles %4d of %4d  %s", padded(names[index], 24),
                     failing[names[index]], RUN_CYCLES + RESET_CYCLES - SETTLE_CYCLES,
                     failing[names[index]] == 0 ? "PASS" : "FAIL");
            if (failing[names[index]] != 0)
                failures++;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            automatic int opened = $countones(opened_in_reset[lane*TONES +: TONES]);
            $display("reset sheratan_mru %s gates %0d of %0d  %s", padded($sformatf("lane %0d open in reset", lane), 24),
                     opened, TONES, opened == TONES ? "PASS" : "FAIL");
            if (opened != TONES)
                failures++;
        end
        $display("reset sheratan_mru seq_ready rises %0d cycles after the resets end", ready_cycle - RESET_CYCLES);

        if (failures == 0)
            $display("reset check sheratan_mru: PASS");
        else
            $error("reset check sheratan_mru: FAIL, %0d items", failures);
        $finish;
    end

endmodule
