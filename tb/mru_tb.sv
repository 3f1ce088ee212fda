// Self-checking testbench of the readout unit, driven by the generated cases.
`timescale 1ns/1fs

module mru_tb;

    localparam int LANES = 8;
    localparam int TONES = 8;
    localparam int QUBITS = LANES * TONES;
    localparam int STRIDES = 16;
    localparam int MARKER_PERIOD = 576;
    localparam int EPOCHS = 4;
    localparam int WINDOW = 512;

    // R is this many core cycles after the first core edge that follows the capture of the sample
    // after the marker on the last armed lane (the specification, section Deskew timing).
    localparam int DESKEW_LATENCY = 8;

    localparam int RESET_OUTPUT_CYCLES = 0;     // sample points after core_rst_n falls before the outputs must be low
    localparam int READY_LIMIT = 262;           // core cycles from the end of a core reset to seq_ready
    localparam int READY_LIMIT_RUNNING = 40;    // the same, with every lane clock running
    localparam int HUNT_LIMIT = 8192;           // core cycles from arming to errors when no lane is ready
    localparam int BUFFER_ENTRIES_MAX = 14;     // entries a lane may hold at release, at legal skew
    localparam int LATENCY_LIMIT = 48;          // core cycles from a stride's last sample to its last result
    localparam real DRIVE_DELAY_LANE = 0.4;     // ns after lane_rclk, inside the 120 ps to 850 ps window
    localparam real LANE_START = 1.0;           // ns, first lane_rclk rise at phase 0
    localparam real SCAN_PERIOD = 10.0;         // ns
    localparam int SCAN_BEAT_LIMIT = 64;        // scan clock cycles a beat may wait in scan mode
    localparam int SCAN_RESET_CYCLES = 20;      // reset cycles in scan, and core cycles after scan_mode falls

    localparam int MAX_READOUTS = 16;
    localparam int MAX_ALTERNATIVES = 2;
    localparam int MAX_BEATS = 136;
    localparam int MAX_GROUPS = 512;
    localparam int SCRIPT_LINES = 8192;
    localparam int EXPECT_LINES = 8192;
    localparam longint WATCHDOG_CYCLES = 60000;
    localparam int DONE_TIMEOUT = 12000;

    // SCRIPT OPERATIONS
    localparam int OP_SEQ = 8'h01;
    localparam int OP_WAIT_SEQ = 8'h02;
    localparam int OP_WAIT_CYCLES = 8'h03;
    localparam int OP_WAIT_DONE = 8'h04;
    localparam int OP_CORE_RESET = 8'h05;
    localparam int OP_CORE_RESET_ASSERT = 8'h06;
    localparam int OP_CORE_RESET_RELEASE = 8'h07;
    localparam int OP_LANE_RESET = 8'h08;
    localparam int OP_RES_READY = 8'h09;
    localparam int OP_ALIGN = 8'h0A;
    localparam int OP_AT_STRIDE = 8'h0B;
    localparam int OP_LANE_CLOCK = 8'h0C;
    localparam int OP_LANE_MARKERS = 8'h0D;
    localparam int OP_LANE_OFFSET = 8'h0E;
    localparam int OP_SEQ_READY_WINDOW = 8'h0F;
    localparam int OP_END = 8'h10;
    localparam int OP_SEQ_GAPS = 8'h11;
    localparam int OP_SCAN_ENTER = 8'h12;
    localparam int OP_SCAN_EXIT = 8'h13;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;

    // PORTS
    logic                    core_clk = 1'b0;
    logic                    core_rst_n = 1'b0;
    logic [LANES-1:0]        lane_rclk = '0;
    logic [LANES-1:0]        lane_rst_n = '0;
    logic [12*LANES-1:0]     rx_i = '0;
    logic [12*LANES-1:0]     rx_q = '0;
    logic [LANES-1:0]        rx_marker = '0;
    logic [LANES-1:0]        rx_valid = '0;
    logic [63:0]             seq_data = '0;
    logic                    seq_valid = 1'b0;
    wire                     seq_ready;
    wire [31:0]              res_data;
    wire                     res_valid;
    logic                    res_ready = 1'b0;
    wire [QUBITS-1:0]        tone_cut;
    logic                    scan_clk = 1'b0;
    logic                    scan_mode = 1'b0;
    logic                    scan_en = 1'b0;

    sheratan_mru dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane_rclk  (lane_rclk),
        .lane_rst_n (lane_rst_n),
        .rx_i       (rx_i),
        .rx_q       (rx_q),
        .rx_marker  (rx_marker),
        .rx_valid   (rx_valid),
        .seq_data   (seq_data),
        .seq_valid  (seq_valid),
        .seq_ready  (seq_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .tone_cut   (tone_cut),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    ('0),
        .scan_out   ()
    );

    // CASE DATA
    string test_name;
    real core_period;
    real drive_delay;
    logic [25:0] samples [0:EPOCHS*LANES*MARKER_PERIOD-1];
    logic [55:0] lane_words [0:LANES-1];
    logic [95:0] script [0:SCRIPT_LINES-1];
    logic [95:0] readout_words [0:MAX_READOUTS-1];
    logic [47:0] expect_words [0:EXPECT_LINES-1];

    int readout_count;
    logic [6:0] readout_tag [MAX_READOUTS];
    logic [63:0] readout_mask [MAX_READOUTS];
    logic [7:0] readout_timing [MAX_READOUTS];
    int readout_alternatives [MAX_READOUTS];
    bit readout_may_cut [MAX_READOUTS];
    bit readout_timeout [MAX_READOUTS];
    logic [31:0] expected_beat [MAX_READOUTS][MAX_ALTERNATIVES][EPOCHS][MAX_BEATS];
    int expected_count [MAX_READOUTS][MAX_ALTERNATIVES][EPOCHS];

    // LANE STATE
    real lane_period [LANES];
    real lane_start [LANES];
    bit lane_running [LANES];
    bit lane_markers [LANES];
    int lane_offset [LANES];
    longint lane_edge [LANES];          // index of the last rising edge in the lane's schedule
    longint lane_rises [LANES];
    real lane_first_rise [LANES];
    real lane_last_rise [LANES];
    real marker_time [LANES][MAX_GROUPS];
    longint marker_cycle [LANES][MAX_GROUPS];
    longint next_cycle [LANES][MAX_GROUPS];   // first core edge after the sample that follows the marker

    // CORE STATE
    longint cycle = -1;
    event drive_point;
    int failures = 0;
    bit finished = 1'b0;
    int ready_mode = READY_HIGH;
    longint ready_low_cycle = -1;       // last cycle with res_ready low
    logic [31:0] ready_lfsr = 32'h1D872B41;
    logic [31:0] gap_lfsr = 32'h6B43A9B5;
    bit seq_gaps = 1'b0;
    bit offered = 1'b0;
    logic [63:0] seq_queue [$];
    int seq_queue_readout [$];
    bit reset_phase = 1'b1;
    longint reset_fall_cycle = 0;
    longint reset_release_cycle = 0;
    longint ready_rise_cycle = 0;
    int ready_limit = READY_LIMIT;
    bit scan_phase = 1'b0;
    int reset_sample_points = 0;
    bit reset_reported = 1'b0;
    logic [QUBITS-1:0] tone_cut_last = '0;

    // READOUT STATE
    int started = 0;
    int current = 0;
    longint start_cycle [MAX_READOUTS];
    int planned_group [MAX_READOUTS];
    bit aligned_for_events [MAX_READOUTS];
    int group_of [MAX_READOUTS];
    bit done [MAX_READOUTS];
    bit was_cut [MAX_READOUTS];
    bit alive [MAX_READOUTS][MAX_ALTERNATIVES][EPOCHS];
    bit matched [MAX_READOUTS][MAX_ALTERNATIVES][EPOCHS][MAX_BEATS];
    int last_stride [MAX_READOUTS];
    longint last_beat_cycle [MAX_READOUTS][STRIDES+1];
    longint rise_cycle [QUBITS];
    int rises [QUBITS];
    bit fall_due [QUBITS];
    int result_stride [QUBITS];

    // FIGURES
    longint evaluations = 0;
    longint evaluation_cycles = 0;
    longint worst_latency = -1;
    longint samples_dropped = 0;
    int beats_compared = 0;
    int decisions_compared = 0;
    int errors_compared = 0;
    int tone_cuts_compared = 0;

    // CHECKS

    function automatic void fail(string message);
        failures++;
        if (failures <= 40)
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function automatic string describe(logic [31:0] beat);
        return $sformatf("%08h (lane %0d stride %0d error %0d tag %02h mask %02h values %02h)", beat,
                         beat[31:29], beat[28:24], beat[23], beat[22:16], beat[15:8], beat[7:0]);
    endfunction

    function automatic longint core_edge_after(real t);
        // Core edge m is at (m + 0.5) periods.
        return longint'($floor(t / core_period - 0.5)) + 1;
    endfunction

    // CASE LOADING

    task automatic load_case();
        string folder;
        folder = {"tests/cases/", test_name, "/"};
        foreach (samples[k]) samples[k] = '0;
        foreach (script[k]) script[k] = '0;
        foreach (readout_words[k]) readout_words[k] = '0;
        foreach (expect_words[k]) expect_words[k] = {8'hFF, 40'h0};
        foreach (lane_words[k]) lane_words[k] = '0;
        $readmemh("tests/cases/samples.hex", samples);
        $readmemh({folder, "lanes.hex"}, lane_words);
        $readmemh({folder, "script.hex"}, script);
        $readmemh({folder, "readouts.hex"}, readout_words);
        $readmemh({folder, "expect.hex"}, expect_words);

        readout_count = 0;
        for (int r = 0; r < MAX_READOUTS; r++) begin
            readout_may_cut[r] = readout_words[r][88];
            readout_timeout[r] = readout_words[r][89];
            readout_timing[r] = readout_words[r][87:80];
            readout_alternatives[r] = int'(readout_words[r][79:72]);
            readout_tag[r] = readout_words[r][70:64];
            readout_mask[r] = readout_words[r][63:0];
            if (readout_alternatives[r] != 0)
                readout_count = r + 1;
            for (int a = 0; a < MAX_ALTERNATIVES; a++)
                for (int e = 0; e < EPOCHS; e++)
                    expected_count[r][a][e] = 0;
        end
        for (int k = 0; k < EXPECT_LINES && expect_words[k][47:40] != 8'hFF; k++) begin
            automatic int r = int'(expect_words[k][47:40]);
            automatic int a = int'(expect_words[k][39:36]);
            automatic int e = int'(expect_words[k][35:32]);
            expected_beat[r][a][e][expected_count[r][a][e]] = expect_words[k][31:0];
            expected_count[r][a][e]++;
        end
        if (readout_count == 0)
            fail({"no readouts in ", folder});
    endtask

    // LANE DRIVERS

    function automatic void drive_sample(int lane, longint sample, real capture);
        longint position;
        int group;
        int index;
        logic [25:0] word;
        position = sample - lane_offset[lane];
        if (position < 0) begin
            word = samples[lane * MARKER_PERIOD + WINDOW + int'(sample % (MARKER_PERIOD - WINDOW))];
            word[24] = 1'b0;
        end else begin
            group = int'(position / MARKER_PERIOD);
            index = int'(position % MARKER_PERIOD);
            word = samples[((group % EPOCHS) * LANES + lane) * MARKER_PERIOD + index];
            if (!lane_markers[lane])
                word[24] = 1'b0;
            if (lane_running[lane] && lane_markers[lane] && group < MAX_GROUPS) begin
                if (index == 0) begin
                    marker_time[lane][group] = capture;
                    marker_cycle[lane][group] = core_edge_after(capture);
                end
                if (index == 1)
                    next_cycle[lane][group] = core_edge_after(capture);
            end
        end
        rx_valid[lane] = word[25];
        rx_marker[lane] = word[24];
        rx_i[12*lane +: 12] = word[23:12];
        rx_q[12*lane +: 12] = word[11:0];
    endfunction

    // The schedule runs on while a lane's clock is stopped, so the lane keeps its marker phase.
    task automatic lane_process(int lane);
        real rise;
        forever begin
            lane_edge[lane]++;
            rise = lane_start[lane] + real'(lane_edge[lane]) * lane_period[lane];
            #(rise - $realtime);
            if (lane_running[lane]) begin
                lane_rclk[lane] = 1'b1;
                if (lane_rises[lane] == 0)
                    lane_first_rise[lane] = $realtime;
                lane_last_rise[lane] = $realtime;
                lane_rises[lane]++;
            end
            #(DRIVE_DELAY_LANE);
            drive_sample(lane, lane_edge[lane], rise + lane_period[lane]);
            #(rise + lane_period[lane] / 2.0 - $realtime);
            lane_rclk[lane] = 1'b0;
        end
    endtask

    function automatic int next_group(int lane);
        longint position;
        position = lane_edge[lane] - lane_offset[lane];
        return position <= 0 ? 0 : int'((position - 1) / MARKER_PERIOD) + 1;
    endfunction

    function automatic longint predicted_marker_cycle(int lane, int group);
        real capture;
        capture = lane_start[lane] + real'(longint'(group) * MARKER_PERIOD + lane_offset[lane] + 1) * lane_period[lane];
        return core_edge_after(capture);
    endfunction

    // CORE CLOCK AND CYCLE

    task automatic core_clock();
        longint edge_index = 0;
        forever begin
            #((real'(edge_index) + 0.5) * core_period - $realtime);
            core_clk = 1'b1;
            #((real'(edge_index) + 1.0) * core_period - $realtime);
            core_clk = 1'b0;
            edge_index++;
        end
    endtask

    // With gaps on, a new beat may wait a few cycles before it is offered. Once offered, it is
    // held until taken.
    function automatic void offer();
        if (!offered && seq_queue.size() != 0 && seq_gaps) begin
            gap_lfsr = {gap_lfsr[30:0], gap_lfsr[31] ^ gap_lfsr[21] ^ gap_lfsr[1] ^ gap_lfsr[0]};
            if (gap_lfsr[1:0] == 2'b00) begin
                seq_valid = 1'b0;
                return;
            end
        end
        offered = seq_queue.size() != 0;
        seq_valid = offered;
        seq_data = offered ? seq_queue[0] : '0;
    endfunction

    function automatic void drive_ports();
        case (ready_mode)
            READY_HIGH: res_ready = 1'b1;
            READY_LOW: res_ready = 1'b0;
            default: begin
                ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
                res_ready = ready_lfsr[0];
            end
        endcase
        offer();
    endfunction

    // Inputs change shortly after each rising edge and outputs are read shortly before the next,
    // so a transfer is known at the edge that makes it.
    task automatic cycle_loop();
        forever begin
            @(posedge core_clk);
            cycle++;
            #(drive_delay);
            if (!scan_phase)
                drive_ports();
            -> drive_point;
            #(core_period - 2.0 * drive_delay);
            if (!scan_phase)
                sample_ports();
            if (cycle > WATCHDOG_CYCLES) begin
                fail("watchdog: the run did not finish");
                finish_run();
            end
        end
    endtask

    task automatic wait_cycle();
        @(drive_point);
    endtask

    // RESET CHECKS

    function automatic void check_reset_outputs();
        if (core_rst_n) begin
            reset_sample_points = 0;
            return;
        end
        reset_sample_points++;
        if (reset_sample_points <= RESET_OUTPUT_CYCLES || cycle < reset_fall_cycle || reset_reported)
            return;
        if (seq_ready !== 1'b0 || res_valid !== 1'b0 || tone_cut !== '0) begin
            reset_reported = 1'b1;
            fail($sformatf("outputs not low in core reset, %0d cycles after it fell: seq_ready %b res_valid %b tone_cut %016h",
                           cycle - reset_fall_cycle, seq_ready, res_valid, tone_cut));
        end
    endfunction

    function automatic void watch_ready();
        if (!reset_phase || !core_rst_n)
            return;
        if (seq_ready === 1'b1) begin
            reset_phase = 1'b0;
            ready_rise_cycle = cycle;
            if (tone_cut !== '0)
                fail($sformatf("tone_cut %016h not cleared by the core reset", tone_cut));
        end else if (cycle - reset_release_cycle == ready_limit) begin
            fail($sformatf("seq_ready still low %0d cycles after the core reset", ready_limit));
        end
    endfunction

    task automatic core_reset_assert();
        core_rst_n = 1'b0;
        reset_phase = 1'b1;
        reset_reported = 1'b0;
        reset_fall_cycle = cycle;
        for (int r = current; r < started; r++) begin
            if (!done[r]) begin
                if (!readout_may_cut[r])
                    fail($sformatf("core reset cut readout %0d, which should have finished", r));
                done[r] = 1'b1;
                was_cut[r] = 1'b1;
            end
        end
        current = started;
        for (int q = 0; q < QUBITS; q++) begin
            fall_due[q] = 1'b0;
            rises[q] = 0;
        end
    endtask

    task automatic core_reset_release();
        core_rst_n = 1'b1;
        reset_release_cycle = cycle;
        ready_limit = READY_LIMIT_RUNNING;
        for (int lane = 0; lane < LANES; lane++)
            if (!lane_running[lane])
                ready_limit = READY_LIMIT;
    endtask

    // TONE CUT

    function automatic void watch_tone_cut();
        int r;
        r = started - 1;
        for (int q = 0; q < QUBITS; q++) begin
            if (tone_cut[q] && !tone_cut_last[q]) begin
                if (reset_phase)
                    fail($sformatf("tone_cut[%0d] rose before seq_ready after a core reset", q));
                else if (r < 0 || !readout_mask[r][q] || done[r])
                    fail($sformatf("tone_cut[%0d] rose with no open readout naming it", q));
                else if (rises[q] != 0)
                    fail($sformatf("tone_cut[%0d] rose twice in readout %0d", q, r));
                rises[q]++;
                rise_cycle[q] = cycle;
            end
            if (!tone_cut[q] && tone_cut_last[q]) begin
                if (fall_due[q])
                    fall_due[q] = 1'b0;
                else if (!reset_phase)
                    fail($sformatf("tone_cut[%0d] fell with no readout start naming it", q));
            end
        end
    endfunction

    // SEQUENCER

    function automatic void start_readout(int r);
        int group;
        if (r != started) begin
            fail($sformatf("readout %0d started out of order, %0d expected", r, started));
            return;
        end
        for (int earlier = 0; earlier < r; earlier++) begin
            if (!done[earlier])
                fail($sformatf("readout %0d taken while results of readout %0d are still waiting", r, earlier));
        end
        if (r > 0 && !was_cut[r-1] && group_of[r-1] >= 0
                && cycle <= stride_end(r - 1, release_low(r - 1), last_stride[r-1]))
            fail($sformatf("readout %0d taken before the window of readout %0d closed", r, r - 1));

        start_cycle[r] = cycle;
        started = r + 1;
        for (int q = 0; q < QUBITS; q++) begin
            if (readout_mask[r][q]) begin
                fall_due[q] = tone_cut[q];
                rises[q] = 0;
                result_stride[q] = -1;
            end
        end

        // The group that an aligned start must take, for events timed from its release
        group = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!readout_timing[r][lane])
                continue;
            if (group == -1)
                group = next_group(lane);
            else if (group != next_group(lane))
                group = -2;
        end
        if (group >= 0 && predicted_marker_cycle(first_timing_lane(r), group) < cycle + 32)
            group = -2;
        planned_group[r] = group;
    endfunction

    function automatic void take_sequencer_beat();
        logic [63:0] beat;
        int readout;
        beat = seq_queue.pop_front();
        readout = seq_queue_readout.pop_front();
        offered = 1'b0;
        if (beat[63] && beat[62:60] inside {3'd1, 3'd2, 3'd3} && window_open())
            fail($sformatf("configuration header %016h taken while the window of readout %0d is open", beat, started - 1));
        if (readout >= 0)
            start_readout(readout);
    endfunction

    function automatic void push_beat(logic [63:0] beat, int readout);
        seq_queue.push_back(beat);
        seq_queue_readout.push_back(readout);
        if (!offered && !scan_phase)
            offer();
    endfunction

    // RELEASE TIMING

    function automatic int first_timing_lane(int r);
        for (int lane = 0; lane < LANES; lane++)
            if (readout_timing[r][lane])
                return lane;
        return 0;
    endfunction

    // Earliest possible release of a group, from the first timing lane's capture
    function automatic longint group_release_low(int r, int group);
        longint low;
        low = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            if (readout_timing[r][lane] && next_cycle[lane][group] >= 0
                    && (low < 0 || next_cycle[lane][group] < low))
                low = next_cycle[lane][group];
        end
        return low < 0 ? -1 : low + DESKEW_LATENCY;
    endfunction

    // Release of a group, from the last armed lane's capture
    function automatic longint group_release(int r, int group);
        longint high;
        high = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!readout_timing[r][lane])
                continue;
            if (next_cycle[lane][group] < 0)
                return -1;
            if (next_cycle[lane][group] > high)
                high = next_cycle[lane][group];
        end
        return high < 0 ? -1 : high + DESKEW_LATENCY;
    endfunction

    function automatic longint release_low(int r);
        return group_of[r] < 0 ? -1 : group_release_low(r, group_of[r]);
    endfunction

    function automatic longint stride_end(int r, longint release_at, int stride);
        return release_at + 64 * stride + 7;
    endfunction

    // A window is open from its start until the end of the last stride with a result. Before
    // the release is known, the earliest possible group gives the bound.
    function automatic bit window_open();
        int r;
        int group;
        int stride;
        longint release_at;
        r = started - 1;
        if (r < 0 || was_cut[r])
            return 1'b0;
        stride = 0;
        for (int a = 0; a < readout_alternatives[r]; a++)
            for (int e = 0; e < EPOCHS; e++)
                if (alive[r][a][e] && expected_count[r][a][e] > 0) begin
                    automatic int last = int'(expected_beat[r][a][e][expected_count[r][a][e]-1][28:24]);
                    if (stride == 0 || last < stride)
                        stride = last;
                end
        if (stride == 0)
            return 1'b0;
        group = group_of[r];
        if (group < 0) begin
            group = next_group(first_timing_lane(r));
            for (int g = 0; g < MAX_GROUPS; g++) begin
                if (marker_cycle[first_timing_lane(r)][g] > start_cycle[r]) begin
                    group = g;
                    break;
                end
            end
        end
        release_at = group_release_low(r, group);
        return release_at < 0 || cycle <= stride_end(r, release_at, stride);
    endfunction

    // RESULTS

    function automatic void infer_group(int r, int stride);
        int epoch;
        bit any;
        group_of[r] = -1;
        for (int g = MAX_GROUPS - 1; g >= 0; g--) begin
            automatic longint release_at = group_release_low(r, g);
            if (release_at >= 0 && stride_end(r, release_at, stride) < cycle) begin
                group_of[r] = g;
                break;
            end
        end
        if (group_of[r] < 0) begin
            fail($sformatf("readout %0d: no marker group can have released a stride %0d result by now", r, stride));
            return;
        end
        if (aligned_for_events[r] && group_of[r] != planned_group[r])
            fail($sformatf("readout %0d released on marker group %0d, the start was aligned for group %0d",
                           r, group_of[r], planned_group[r]));

        // The epoch of the group's data must be one that the beats so far match
        epoch = group_of[r] % EPOCHS;
        any = 1'b0;
        for (int a = 0; a < readout_alternatives[r]; a++)
            for (int e = 0; e < EPOCHS; e++)
                if (e != epoch)
                    alive[r][a][e] = 1'b0;
                else
                    any |= alive[r][a][e];
        if (!any)
            fail($sformatf("readout %0d: beats so far do not fit marker group %0d", r, group_of[r]));
    endfunction

    function automatic void take_result(logic [31:0] beat);
        int r;
        int lane;
        int stride;
        bit any;
        bit keep [MAX_ALTERNATIVES][EPOCHS];
        r = current;
        lane = int'(beat[31:29]);
        stride = int'(beat[28:24]);
        if (r >= started) begin
            fail({"result beat with no readout open: ", describe(beat)});
            samples_dropped += 32;
            return;
        end
        beats_compared++;
        if (beat[23])
            errors_compared++;
        else
            decisions_compared += $countones(beat[15:8]);
        if (stride < last_stride[r])
            fail($sformatf("readout %0d: stride %0d after stride %0d", r, stride, last_stride[r]));
        if (readout_timeout[r] && cycle < start_cycle[r] + HUNT_LIMIT)
            fail($sformatf("readout %0d: errors %0d cycles after its start, before the hunt limit", r, cycle - start_cycle[r]));
        if (stride > last_stride[r])
            last_stride[r] = stride;

        for (int tone = 0; tone < TONES; tone++) begin
            automatic int q = lane * TONES + tone;
            if (!beat[8 + tone])
                continue;
            if (rises[q] == 0 && readout_mask[r][q])
                fail($sformatf("result of qubit %0d sent before its tone_cut rose", q));
            result_stride[q] = stride;
        end

        if (stride >= 1 && group_of[r] < 0)
            infer_group(r, stride);
        if (stride >= 1 && stride <= STRIDES && group_of[r] >= 0) begin
            automatic longint earliest = stride_end(r, release_low(r), stride);
            if (cycle <= earliest)
                fail($sformatf("readout %0d: stride %0d result before the stride's last sample", r, stride));
            for (int tone = 0; tone < TONES; tone++)
                if (beat[8 + tone] && rise_cycle[lane * TONES + tone] <= earliest)
                    fail($sformatf("tone_cut[%0d] rose before the last sample of stride %0d", lane * TONES + tone, stride));
        end

        any = 1'b0;
        for (int a = 0; a < readout_alternatives[r]; a++) begin
            for (int e = 0; e < EPOCHS; e++) begin
                automatic int found = -1;
                keep[a][e] = alive[r][a][e];
                if (!alive[r][a][e])
                    continue;
                for (int k = 0; k < expected_count[r][a][e]; k++)
                    if (!matched[r][a][e][k] && expected_beat[r][a][e][k] == beat) begin
                        found = k;
                        break;
                    end
                if (found >= 0) begin
                    matched[r][a][e][found] = 1'b1;
                    any = 1'b1;
                end else begin
                    alive[r][a][e] = 1'b0;
                end
            end
        end
        if (!any) begin
            for (int a = 0; a < readout_alternatives[r]; a++)
                for (int e = 0; e < EPOCHS; e++)
                    alive[r][a][e] = keep[a][e];
            fail($sformatf("readout %0d: unexpected beat %s, expected %s", r, describe(beat),
                           expected_for(r, lane, stride)));
            samples_dropped += 32;
        end
        if (stride <= STRIDES)
            last_beat_cycle[r][stride] = cycle;

        for (int a = 0; a < readout_alternatives[r]; a++)
            for (int e = 0; e < EPOCHS; e++)
                if (alive[r][a][e] && missing(r, a, e) == 0) begin
                    finish_readout(r, a, e);
                    return;
                end
    endfunction

    function automatic string expected_for(int r, int lane, int stride);
        for (int a = 0; a < readout_alternatives[r]; a++)
            for (int e = 0; e < EPOCHS; e++)
                if (alive[r][a][e])
                    for (int k = 0; k < expected_count[r][a][e]; k++)
                        if (!matched[r][a][e][k] && expected_beat[r][a][e][k][31:29] == lane[2:0])
                            return describe(expected_beat[r][a][e][k]);
        return $sformatf("no further beat of lane %0d", lane);
    endfunction

    function automatic int missing(int r, int a, int e);
        int count;
        count = 0;
        for (int k = 0; k < expected_count[r][a][e]; k++)
            if (!matched[r][a][e][k])
                count++;
        return count;
    endfunction

    function automatic void finish_readout(int r, int a, int e);
        longint release_at;
        bit all_last;
        done[r] = 1'b1;
        current = r + 1;
        for (int q = 0; q < QUBITS; q++) begin
            if (!readout_mask[r][q])
                continue;
            tone_cuts_compared++;
            if (rises[q] != 1)
                fail($sformatf("readout %0d: tone_cut[%0d] rose %0d times", r, q, rises[q]));
        end
        $display("readout %0d tag %02h: %0d beats, marker group %0d, epoch %0d, alternative %0d",
                 r, readout_tag[r], expected_count[r][a][e], group_of[r], e, a);
        if (group_of[r] < 0)
            return;

        // Latency, buffer depth at release and throughput, for releases that follow the rule
        release_at = group_release(r, group_of[r]);
        if (release_at < 0 || a != 0)
            return;
        for (int stride = 1; stride <= STRIDES; stride++) begin
            automatic longint last = last_beat_cycle[r][stride];
            if (last < 0)
                continue;
            for (int q = 0; q < QUBITS; q++)
                if (readout_mask[r][q] && result_stride[q] == stride && rise_cycle[q] > last)
                    last = rise_cycle[q];
            if (last - stride_end(r, release_at, stride) > worst_latency)
                worst_latency = last - stride_end(r, release_at, stride);
            // The bound holds while the decoder takes every beat and every named lane was released.
            if (last - stride_end(r, release_at, stride) > LATENCY_LIMIT && ready_low_cycle < start_cycle[r]
                    && readout_timing[r] == named_lanes(r))
                fail($sformatf("readout %0d: last result of stride %0d %0d cycles after its last sample", r,
                               stride, last - stride_end(r, release_at, stride)));
        end
        check_buffer_depth(r, release_at);

        // Every qubit armed to stride 16 means that every stride evaluated all 64.
        all_last = readout_mask[r] == '1;
        for (int q = 0; q < QUBITS; q++)
            if (result_stride[q] != STRIDES)
                all_last = 1'b0;
        for (int k = 0; k < expected_count[r][a][e]; k++)
            if (expected_beat[r][a][e][k][23])
                all_last = 1'b0;
        if (all_last) begin
            evaluations += QUBITS * STRIDES;
            evaluation_cycles += 64 * STRIDES;
        end
    endfunction

    function automatic logic [7:0] named_lanes(int r);
        logic [7:0] lanes;
        for (int lane = 0; lane < LANES; lane++)
            lanes[lane] = |readout_mask[r][lane*TONES +: TONES];
        return lanes;
    endfunction

    // Between its marker and the release a lane's buffer only fills, so the samples captured up
    // to cycle R are its depth there.
    function automatic void check_buffer_depth(int r, longint release_at);
        real release_time;
        int depth;
        release_time = (real'(release_at) + 0.5) * core_period;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!readout_timing[r][lane])
                continue;
            depth = int'($floor((release_time - marker_time[lane][group_of[r]]) / lane_period[lane])) + 1;
            if (depth > BUFFER_ENTRIES_MAX)
                fail($sformatf("readout %0d: lane %0d holds %0d samples at release", r, lane, depth));
        end
    endfunction

    function automatic void sample_ports();
        bit seq_taken;
        bit res_taken;
        seq_taken = seq_valid && seq_ready === 1'b1;
        res_taken = res_valid === 1'b1 && res_ready;
        check_reset_outputs();
        watch_ready();
        if (core_rst_n && !reset_phase)
            watch_tone_cut();
        else
            check_tone_cut_falls_only();
        if (seq_taken)
            take_sequencer_beat();
        if (res_taken)
            take_result(res_data);
        if (!res_ready)
            ready_low_cycle = cycle;
        tone_cut_last = tone_cut;
    endfunction

    function automatic void check_tone_cut_falls_only();
        if ((tone_cut & ~tone_cut_last) != '0 && cycle > reset_fall_cycle + 1)
            fail($sformatf("tone_cut %016h rose during a core reset", tone_cut & ~tone_cut_last));
    endfunction

    // SCRIPT

    task automatic wait_done(int r);
        longint limit;
        limit = cycle + DONE_TIMEOUT;
        while (!(started > r && done[r]) && cycle < limit && !finished)
            wait_cycle();
        if (finished)
            return;
        if (started > r && done[r])
            return;
        if (started <= r) begin
            fail($sformatf("readout %0d was never taken", r));
        end else begin
            automatic int best_a = 0;
            automatic int best_e = 0;
            for (int a = 0; a < readout_alternatives[r]; a++)
                for (int e = 0; e < EPOCHS; e++)
                    if (alive[r][a][e] && (!alive[r][best_a][best_e] || missing(r, a, e) < missing(r, best_a, best_e))) begin
                        best_a = a;
                        best_e = e;
                    end
            fail($sformatf("readout %0d: %0d beats missing", r, missing(r, best_a, best_e)));
            for (int k = 0; k < expected_count[r][best_a][best_e]; k++)
                if (!matched[r][best_a][best_e][k]) begin
                    $display("  missing %s", describe(expected_beat[r][best_a][best_e][k]));
                    if (expected_beat[r][best_a][best_e][k][28:24] != 0)
                        samples_dropped += 32;
                end
        end
        finish_run();
    endtask

    task automatic align(int lane, longint offset);
        int group;
        longint target;
        group = next_group(lane);
        target = predicted_marker_cycle(lane, group) + offset;
        if (target <= cycle + 1)
            target = predicted_marker_cycle(lane, group + 1) + offset;
        while (cycle < target)
            wait_cycle();
    endtask

    task automatic at_stride(int r, int stride, longint offset);
        longint release_at;
        longint target;
        while (started <= r)
            wait_cycle();
        aligned_for_events[r] = 1'b1;
        if (planned_group[r] < 0) begin
            fail($sformatf("readout %0d was not started clear of a marker, so its release_at is not known", r));
            return;
        end
        release_at = -1;
        while (release_at < 0) begin
            release_at = group_release(r, planned_group[r]);
            if (release_at < 0)
                wait_cycle();
        end
        target = release_at + 64 * (stride - 1) + offset;
        if (cycle > target)
            fail($sformatf("readout %0d: cycle %0d for stride %0d already passed", r, target, stride));
        while (cycle < target)
            wait_cycle();
    endtask

    // SCAN SESSION
    // scan_mode changes while core_clk is low, so the clock mux makes no short pulse.
    // In scan every flop, the lanes' included, runs on scan_clk, so a core reset in scan must see
    // seq_ready within the bound that holds with every lane clock running.
    task automatic scan_enter();
        int waited;
        while (seq_queue.size() != 0)
            wait_cycle();
        wait_cycle();
        scan_phase = 1'b1;
        seq_valid = 1'b0;
        offered = 1'b0;
        @(negedge core_clk);
        #(drive_delay);
        scan_en = 1'b0;
        scan_clk = 1'b0;
        scan_mode = 1'b1;

        core_reset_assert();
        repeat (SCAN_RESET_CYCLES)
            scan_cycle();
        #(SCAN_PERIOD / 4.0);
        core_rst_n = 1'b1;
        waited = 0;
        while (seq_ready !== 1'b1 && waited <= READY_LIMIT) begin
            scan_cycle();
            waited++;
        end
        if (waited > READY_LIMIT_RUNNING)
            fail($sformatf("seq_ready rose %0d scan clock cycles after a core reset in scan", waited));
    endtask

    task automatic scan_cycle();
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
    endtask

    // The beats are offered on scan_clk. After the last one is taken the scan clock runs for
    // `edges` more cycles, and the core reset is asserted before scan_mode falls.
    task automatic scan_exit(int edges);
        int waited;
        waited = 0;
        while (seq_queue.size() != 0) begin
            seq_data = seq_queue[0];
            seq_valid = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b1;
            if (seq_ready === 1'b1) begin
                void'(seq_queue.pop_front());
                void'(seq_queue_readout.pop_front());
                waited = 0;
            end else begin
                waited++;
            end
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            seq_valid = 1'b0;
            if (waited > SCAN_BEAT_LIMIT) begin
                fail($sformatf("sequencer beat %016h not taken in scan mode", seq_queue[0]));
                seq_queue.delete();
                seq_queue_readout.delete();
            end
        end
        seq_data = '0;
        repeat (edges)
            scan_cycle();
        #(SCAN_PERIOD / 2.0);
        core_reset_assert();
        @(negedge core_clk);
        #(drive_delay);
        scan_mode = 1'b0;
        scan_phase = 1'b0;
        repeat (SCAN_RESET_CYCLES)
            wait_cycle();
        core_reset_release();
    endtask

    task automatic lane_reset(int lane, longint lane_cycles);
        lane_rst_n[lane] = 1'b0;
        #(real'(lane_cycles) * lane_period[lane]);
        lane_rst_n[lane] = 1'b1;
        wait_cycle();
    endtask

    // A phase other than 0 stops the clock once the lane's rising edges number phase - 1 mod 4.
    task automatic lane_clock(int lane, bit running, int phase);
        if (!running && phase != 0)
            while (lane_rises[lane] % 4 != phase - 1)
                wait_cycle();
        lane_running[lane] = running;
    endtask

    task automatic seq_ready_window(longint earliest, longint latest);
        while (reset_phase && cycle < reset_release_cycle + latest + 16)
            wait_cycle();
        if (reset_phase || ready_rise_cycle - reset_release_cycle < earliest
                || ready_rise_cycle - reset_release_cycle > latest)
            fail($sformatf("seq_ready rose %0d cycles after the core reset, %0d to %0d expected",
                           reset_phase ? -1 : ready_rise_cycle - reset_release_cycle, earliest, latest));
    endtask

    task automatic initial_reset();
        core_rst_n = 1'b0;
        lane_rst_n = '0;
        reset_phase = 1'b1;
        reset_fall_cycle = 12;      // the state is unknown until the reset has acted
        while (cycle < 16)
            wait_cycle();
        lane_rst_n = '1;
        while (cycle < 20)
            wait_cycle();
        core_reset_release();
    endtask

    task automatic run_script();
        int line;
        logic [7:0] operation;
        logic [7:0] a;
        logic [15:0] b;
        logic [63:0] data;
        initial_reset();
        line = 0;
        while (!finished) begin
            if (line >= SCRIPT_LINES) begin
                fail("script has no end");
                finish_run();
            end
            {operation, a, b, data} = script[line];
            line++;
            case (int'(operation))
                OP_SEQ: push_beat(data, a[0] ? int'(b) : -1);
                OP_WAIT_SEQ: while (seq_queue.size() != 0) wait_cycle();
                OP_WAIT_CYCLES: repeat (int'(data)) wait_cycle();
                OP_WAIT_DONE: wait_done(int'(b));
                OP_CORE_RESET: begin
                    core_reset_assert();
                    repeat (int'(data)) wait_cycle();
                    core_reset_release();
                end
                OP_CORE_RESET_ASSERT: core_reset_assert();
                OP_CORE_RESET_RELEASE: core_reset_release();
                OP_LANE_RESET: lane_reset(int'(a), longint'(data));
                OP_RES_READY: ready_mode = int'(a);
                OP_ALIGN: align(int'(a), longint'(data));
                OP_AT_STRIDE: at_stride(int'(b), int'(a), longint'(data));
                OP_LANE_CLOCK: lane_clock(int'(a), b[0], int'(data));
                OP_LANE_MARKERS: lane_markers[a] = b[0];
                OP_LANE_OFFSET: lane_offset[a] = int'(data);
                OP_SEQ_READY_WINDOW: seq_ready_window(longint'(data[63:32]), longint'(data[31:0]));
                OP_SEQ_GAPS: seq_gaps = a[0];
                OP_SCAN_ENTER: scan_enter();
                OP_SCAN_EXIT: scan_exit(int'(data));
                OP_END: finish_when_idle();
                default: begin
                    fail($sformatf("unknown script operation %02h at line %0d", operation, line - 1));
                    finish_run();
                end
            endcase
        end
    endtask

    task automatic finish_when_idle();
        for (int r = 0; r < readout_count && !finished; r++)
            wait_done(r);
        while (seq_queue.size() != 0 && cycle < WATCHDOG_CYCLES && !finished)
            wait_cycle();
        if (started != readout_count)
            fail($sformatf("%0d readouts taken, %0d expected", started, readout_count));
        finish_run();
    endtask

    // REPORT

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1'b1;
        if (test_name == "workload" || test_name == "clock_offset") begin
            report_lanes();
            report_skew();
            $display("compared with the model: %0d result beats (%0d decisions, %0d error beats), %0d tone_cut lines",
                     beats_compared, decisions_compared, errors_compared, tone_cuts_compared);
        end
        if (test_name == "workload") begin
            // The throughput figure is 64 x E / C. E counts one evaluation of each armed qubit at
            // every stride up to its result, and C runs from the first sample integrated (R+8) to
            // the last one of stride 16 (R+64x16+7). Only readouts that keep all 64 qubits armed
            // to stride 16 count.
            $display("FIGURE evals_per_64_cycles %0d", evaluation_cycles == 0 ? 0 : 64 * evaluations / evaluation_cycles);
            // Every wrong or missing beat counts its 32 samples as not integrated
            $display("FIGURE samples_dropped %0d", samples_dropped);
            // Worst stride, from its last sample (R+64s+7) to its last tone_cut rise or last beat
            $display("FIGURE decision_latency_cycles %0d", worst_latency);
            if (evaluation_cycles == 0)
                fail("no readout kept all 64 qubits armed to stride 16");
        end
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed", failures);
        $finish;
    endfunction

    // Period and phase as measured from the lane's own rising edges
    function automatic void report_lanes();
        for (int lane = 0; lane < LANES; lane++) begin
            automatic real period = (lane_last_rise[lane] - lane_first_rise[lane]) / real'(lane_rises[lane] - 1);
            $display("lane %0d period %.4f ps, %.1f ppm from %.4f ps, start phase %.3f (first rise %.1f ps)",
                     lane, period * 1000.0, (2.0 * core_period / period - 1.0) * 1.0e6, 2000.0 * core_period,
                     (lane_first_rise[lane] - LANE_START) / period, lane_first_rise[lane] * 1000.0);
        end
    endfunction

    function automatic void report_skew();
        real worst;
        int worst_readout;
        int early_lane;
        int late_lane;
        worst = 0.0;
        worst_readout = -1;
        early_lane = 0;
        late_lane = 0;
        for (int r = 0; r < started; r++) begin
            automatic real first = 0.0;
            automatic real last = 0.0;
            automatic int first_lane = 0;
            automatic int last_lane = 0;
            automatic bit any = 1'b0;
            if (group_of[r] < 0)
                continue;
            for (int lane = 0; lane < LANES; lane++) begin
                automatic real t = marker_time[lane][group_of[r]];
                if (!readout_timing[r][lane])
                    continue;
                if (!any || t < first) begin
                    first = t;
                    first_lane = lane;
                end
                if (!any || t > last) begin
                    last = t;
                    last_lane = lane;
                end
                any = 1'b1;
            end
            if (worst_readout < 0 || (last - first) / (2.0 * core_period) > worst) begin
                worst = (last - first) / (2.0 * core_period);
                worst_readout = r;
                early_lane = first_lane;
                late_lane = last_lane;
            end
        end
        if (worst_readout < 0)
            $display("largest lane-to-lane marker skew: no readout released");
        else
            $display("largest lane-to-lane marker skew %.3f samples, readout %0d, marker group %0d, lane %0d to lane %0d",
                     worst, worst_readout, group_of[worst_readout], early_lane, late_lane);
    endfunction

    // START

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test= plusarg");
            $finish;
        end
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.941;
        drive_delay = core_period / 8.0;
        load_case();

        for (int lane = 0; lane < LANES; lane++) begin
            automatic int ppm = int'($signed(lane_words[lane][15:0]));
            lane_period[lane] = 2.0 * core_period / (1.0 + real'(ppm) * 1.0e-6);
            lane_start[lane] = LANE_START + real'(lane_words[lane][23:16]) / 256.0 * lane_period[lane];
            lane_offset[lane] = int'(lane_words[lane][47:32]);
            lane_markers[lane] = !lane_words[lane][48];
            lane_running[lane] = 1'b1;
            lane_edge[lane] = -1;
            lane_rises[lane] = 0;
            for (int g = 0; g < MAX_GROUPS; g++) begin
                marker_cycle[lane][g] = -1;
                next_cycle[lane][g] = -1;
                marker_time[lane][g] = 0.0;
            end
        end
        for (int r = 0; r < MAX_READOUTS; r++) begin
            planned_group[r] = -1;
            aligned_for_events[r] = 1'b0;
            group_of[r] = -1;
            done[r] = 1'b0;
            was_cut[r] = 1'b0;
            last_stride[r] = 0;
            for (int s = 0; s <= STRIDES; s++)
                last_beat_cycle[r][s] = -1;
            for (int a = 0; a < MAX_ALTERNATIVES; a++)
                for (int e = 0; e < EPOCHS; e++) begin
                    alive[r][a][e] = a < readout_alternatives[r];
                    for (int k = 0; k < MAX_BEATS; k++)
                        matched[r][a][e][k] = 1'b0;
                end
        end
        for (int q = 0; q < QUBITS; q++) begin
            rise_cycle[q] = -1;
            rises[q] = 0;
            fall_due[q] = 1'b0;
            result_stride[q] = -1;
        end

        fork
            core_clock();
            cycle_loop();
        join_none
        for (int lane = 0; lane < LANES; lane++) begin
            automatic int index = lane;
            fork
                lane_process(index);
            join_none
        end
        run_script();
    end

endmodule
