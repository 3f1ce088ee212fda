// Four-state check of every clock gate of the top level and its eight lanes, in reset and when idle.
`timescale 1ps/1ps

module gate_top_tb;

    localparam int LANES = 8;
    localparam int RESET_CYCLES = 24;           // core cycles with the core reset low
    localparam int RESET_SETTLE_CYCLES = 10;    // synchronizer, reset pipeline, partition pin register, gate latch
    localparam int RELEASE_SETTLE_CYCLES = 12;  // from the release, the same path and the gate latch
    localparam int FIRST_IDLE_CYCLES = 400;     // past seq_ready
    localparam int SECOND_IDLE_CYCLES = 200;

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
    // Every lane receives samples and markers, and the sequencer sends nothing, so no readout
    // is armed, no tone is active and no memory is read or written.
    logic                core_rst_n = 1'b0;
    logic [LANES-1:0]    lane_rst_n = '0;
    logic [12*LANES-1:0] rx_i;
    logic [12*LANES-1:0] rx_q;
    logic [LANES-1:0]    rx_marker;
    logic [LANES-1:0]    rx_valid;
    logic                res_ready;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_data
        always @(posedge lane_rclk[lane]) begin
            rx_i[12*lane +: 12] <= #400 12'($urandom);
            rx_q[12*lane +: 12] <= #400 12'($urandom);
            rx_marker[lane]     <= #400 ($urandom_range(0, 63) == 0);
            rx_valid[lane]      <= #400 1'b1;
        end
    end

    always @(posedge core_clk)
        res_ready <= #100 1'($urandom);

    wire        seq_ready;
    wire [31:0] res_data;
    wire        res_valid;
    wire [63:0] tone_cut;

    sheratan_mru dut (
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

    // WINDOWS
    // Windows change on a rising core edge, ahead of every watcher's sample. The second reset
    // starts from a known state, where a gate that the reset fails to open cannot hide behind
    // an unknown enable.
    task automatic core_reset(bit first);
        gate_record::window = gate_record::SETTLING;
        if (!first)
            core_rst_n = 1'b0;
        repeat (RESET_SETTLE_CYCLES) @(posedge core_clk);
        gate_record::window = gate_record::RESET;
        repeat (RESET_CYCLES - RESET_SETTLE_CYCLES) @(posedge core_clk);
        gate_record::window = gate_record::SETTLING;
        #100;
        core_rst_n = 1'b1;
        lane_rst_n = '1;
        @(posedge core_clk);
        repeat (RELEASE_SETTLE_CYCLES) @(posedge core_clk);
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
        for (int lane = 0; lane < LANES; lane++)
            gate_record::expect_lane($sformatf("u_lane_%0d.", lane), "lanes");
        for (int unit = 0; unit < 4; unit++)
            gate_record::expect_gate($sformatf("u_weight_fetch_%0d.u_sram.u_clock_gate", unit),
                                     gate_record::CLOSED_IN_RESET, "own");
        for (int unit = 0; unit < 2; unit++) begin
            gate_record::expect_gate($sformatf("u_likelihood_%0d.u_sram_even.u_clock_gate", unit),
                                     gate_record::CLOSED_IN_RESET, "own");
            gate_record::expect_gate($sformatf("u_likelihood_%0d.u_sram_odd.u_clock_gate", unit),
                                     gate_record::CLOSED_IN_RESET, "own");
        end

        core_reset(1'b1);
        idle(FIRST_IDLE_CYCLES);
        core_reset(1'b0);
        idle(SECOND_IDLE_CYCLES);
        #1000;

        gate_record::report({"sheratan_mru ", view}, "own", failing);
        gate_record::report({"sheratan_mru ", view, " lanes"}, "lanes", failing);
        $display("gates sheratan_mru %s: seq_ready %b at the end", view, seq_ready);
        gate_record::close({"sheratan_mru ", view}, failing);
        $finish;
    end

endmodule
