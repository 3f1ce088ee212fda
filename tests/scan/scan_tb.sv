// Scan shift through every chain of a stitched netlist, and the memories across a scan session.
`timescale 1ps/1ps

module scan_tb;

`include "chains.svh"

    localparam int SCAN_HALF_PERIOD = 5000;     // 100 MHz
    localparam int EXTRA_BITS = 64;             // compared on every chain after the longest has filled
    localparam int SHIFTS = LONGEST + EXTRA_BITS;
    localparam int RESET_HOLD_CYCLES = 20;      // core cycles after scan_mode falls, at least 16
    localparam int SETTLE_CYCLES = 300;         // core cycles after the reset ends, past seq_ready

    // CLOCKS AND TEST CONTROLS
    logic              scan_clk = 1'b0;
    logic              scan_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic              core_rst_n = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic              core_clk = 1'b0;
    logic              shifting = 1'b0;     // chains under test

    always begin
        #470 core_clk = 1'b1;
        #471 core_clk = 1'b0;
    end

`ifdef SCAN_TOP
    // TOP LEVEL
    localparam string LEVEL = "sheratan_mru";
    logic [7:0]  lane_rclk = '0;
    logic [7:0]  lane_rst_n = '1;
    logic [95:0] rx_i;
    logic [95:0] rx_q;
    logic [7:0]  rx_marker;
    logic [7:0]  rx_valid;
    wire         seq_ready;
    wire [31:0]  res_data;
    wire         res_valid;
    wire [63:0]  tone_cut;

    for (genvar lane = 0; lane < 8; lane++) begin : lane_clock
        initial begin
            #(113 * lane + 7);
            forever #941 lane_rclk[lane] = ~lane_rclk[lane];
        end
    end

    // The shift constraints take the lane data and lane resets as held by the
    // tester, because in shift every scan flop takes SI. They change here on
    // every core cycle while the chains shift, and every chain must still
    // read back exactly.
    always @(posedge core_clk) begin
        rx_i       <= {3{$urandom}};
        rx_q       <= {3{$urandom}};
        rx_marker  <= '0;
        rx_valid   <= 8'hff;
        lane_rst_n <= shifting ? 8'($urandom) : 8'hff;
    end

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
        .res_ready  (1'b1),
        .tone_cut   (tone_cut),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

`include "memories.svh"

`else
    // LANE PARTITION
    // In shift the top drives the scan clock into the partition's core_clk pin as well.
    localparam string LEVEL = "mru_lane";
    logic        lane_rclk = 1'b0;
    logic        lane_rst_n = 1'b1;
    logic [11:0] rx_i = 12'h5a3;
    logic [11:0] rx_q = 12'h0c6;
    wire  [31:0] snap_data;
    wire         snap_valid;
    wire         sts_lane_up;
    wire         sts_marker_ready;
    wire         sts_error;

    always #941 lane_rclk = ~lane_rclk;

    // Lane data and lane reset change while the chains shift, as at the top
    always @(posedge lane_rclk) begin
        rx_i       <= shifting ? 12'($urandom) : 12'h5a3;
        rx_q       <= shifting ? 12'($urandom) : 12'h0c6;
        lane_rst_n <= shifting ? 1'($urandom) : 1'b1;
    end

    mru_lane dut (
        .core_clk         (scan_clk),
        .core_rst_n       (core_rst_n),
        .lane_rclk        (lane_rclk),
        .lane_rst_n       (lane_rst_n),
        .rx_i             (rx_i),
        .rx_q             (rx_q),
        .rx_marker        (1'b0),
        .rx_valid         (1'b1),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .ctl_arm          (1'b0),
        .ctl_rehunt       (1'b0),
        .ctl_release      (1'b0),
        .ctl_stop         (1'b0),
        .ctl_tone_active  (8'h00),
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
`endif

    // SHIFT
    // Inputs change after the falling edge and outputs are read there too.
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
        scan_in = bits;
        #SCAN_HALF_PERIOD scan_clk = 1'b1;
        #SCAN_HALF_PERIOD scan_clk = 1'b0;
        #1 seen = scan_out;
    endtask

    int  failures = 0;
    int  first_known [CHAINS];
    int  compared [CHAINS];
    int  mismatches [CHAINS];
    bit  sent [CHAINS][1:SHIFTS];

    // CHAINS
    // Every flop starts unknown, so a chain output turns known exactly when the first
    // shifted bit has passed every flop of the chain.
    task automatic check_chains();
        logic [CHAINS-1:0] bits;
        logic [CHAINS-1:0] seen;

        for (int chain = 0; chain < CHAINS; chain++) begin
            first_known[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        shifting = 1'b1;
        for (int count = 1; count <= SHIFTS; count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][count] = 1'($urandom);
                bits[chain] = sent[chain][count];
            end
            shift(bits, seen);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (first_known[chain] == 0 && !$isunknown(seen[chain]))
                    first_known[chain] = count;
                if (count >= CHAIN_LENGTH[chain]) begin
                    compared[chain]++;
                    if (seen[chain] !== (sent[chain][count - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain]))
                        mismatches[chain]++;
                end
            end
        end
        shifting = 1'b0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            bit pass = first_known[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0 && compared[chain] > 0;
            $display("scan chain %2d  length %4d  measured %4d  bits compared %4d  mismatches %4d  %s",
                     chain, CHAIN_LENGTH[chain], first_known[chain], compared[chain], mismatches[chain],
                     pass ? "PASS" : "FAIL");
            if (!pass)
                failures++;
        end
    endtask

`ifdef SCAN_TOP
    // MEMORIES ACROSS A SCAN SESSION
    // The last pattern loads a 1 into every flop, which sets the configuration write
    // strobes and the read requests that drive the memory enables.
    int enable_edges [MEMORIES];

    for (genvar memory = 0; memory < MEMORIES; memory++) begin : enable_watch
        always @(posedge memory_clock[memory])
            if (memory_enable[memory] !== 1'b0)
                enable_edges[memory]++;
    end

    task automatic check_memories();
        logic [CHAINS-1:0] bits;
        logic [CHAINS-1:0] seen;
        int changed [MEMORIES];

        for (int remaining = LONGEST - 1; remaining >= 0; remaining--) begin
            for (int chain = 0; chain < CHAINS; chain++)
                bits[chain] = remaining < CHAIN_LENGTH[chain] ? CHAIN_ONES[chain][remaining] : 1'b0;
            shift(bits, seen);
        end

        // The interface asks for core_rst_n before scan_mode falls. The fault run turns the order round.
        if ($test$plusargs("leave_scan_before_reset")) begin
            scan_en = 1'b0;
            scan_mode = 1'b0;
            repeat (4) @(posedge core_clk);
            core_rst_n = 1'b0;
        end else begin
            core_rst_n = 1'b0;
            repeat (2) @(posedge core_clk);
            scan_en = 1'b0;
            scan_mode = 1'b0;
        end
        repeat (RESET_HOLD_CYCLES) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);

        count_changed_words(changed);
        for (int memory = 0; memory < MEMORIES; memory++) begin
            bit pass = changed[memory] == 0 && enable_edges[memory] == 0;
            string name = memory_name(memory);
            while (name.len() < 36)
                name = {name, " "};
            $display("scan memory %s words changed %4d  enabled clock edges %4d  %s",
                     name, changed[memory], enable_edges[memory], pass ? "PASS" : "FAIL");
            if (!pass)
                failures++;
        end
    endtask
`endif

    initial begin
`ifdef SCAN_TOP
        preload_memories();
`endif
        check_chains();
`ifdef SCAN_TOP
        check_memories();
`endif
        if (failures == 0)
            $display("scan check %s: PASS", LEVEL);
        else
            $error("scan check %s: FAIL, %0d items", LEVEL, failures);
        $finish;
    end

endmodule
