// Core resets that fall just before a memory access, each followed by a check of every stored word.
`timescale 1ps/1ps

module memory_reset_tb;

    localparam int LANES = 8;
    localparam int TONES = 8;
    localparam int CORE_PERIOD = 941;
    localparam int LANE_PERIOD = 2 * CORE_PERIOD;
    localparam int DRIVE_DELAY = 200;           // ps after a core edge
    localparam int SAMPLE_LEAD = 100;           // ps before a core edge
    localparam int LANE_DRIVE_DELAY = 400;      // ps after a lane edge
    localparam int MARKER_PERIOD = 576;         // samples
    localparam int RESET_CYCLES = 16;
    localparam int READY_LIMIT = 300;           // core cycles from a reset's release to seq_ready
    localparam int ACCESS_LIMIT = 4000;         // core cycles from a readout start to the access
    localparam int WATCHDOG_CYCLES = 60000;

    localparam int WEIGHT_WORDS = 256;
    localparam int RECORD_WORDS = 32;
    localparam int ALL_WORDS = 4 * WEIGHT_WORDS + 4 * RECORD_WORDS;

    // CLOCKS
    logic             core_clk = 1'b0;
    logic [LANES-1:0] lane_rclk = '0;
    int               cycle = 0;                // core edges so far

    always begin
        #470 core_clk = 1'b1;
        #471 core_clk = 1'b0;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // Every lane runs at exactly half the core rate, its edges clear of the core edges.
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_clock
        initial begin
            #(100 + 40 * lane);
            forever begin
                lane_rclk[lane] = 1'b1;
                #(LANE_PERIOD / 2);
                lane_rclk[lane] = 1'b0;
                #(LANE_PERIOD / 2);
            end
        end
    end

    // LANE SAMPLES
    // Every sample is valid, and all lanes carry a marker on the same sample.
    logic [12*LANES-1:0] rx_i = '0;
    logic [12*LANES-1:0] rx_q = '0;
    logic [LANES-1:0]    rx_marker = '0;
    logic [LANES-1:0]    rx_valid = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_data
        int sample = 0;
        always @(posedge lane_rclk[lane]) begin
            #(LANE_DRIVE_DELAY);
            rx_i[12*lane +: 12] = 12'(sample * 37 + lane * 11);
            rx_q[12*lane +: 12] = 12'(sample * 53 - lane * 7);
            rx_marker[lane]     = sample % MARKER_PERIOD == 0;
            rx_valid[lane]      = 1'b1;
            sample++;
        end
    end

    // UNIT
    logic                   core_rst_n = 1'b0;
    logic [LANES-1:0]       lane_rst_n = '0;
    logic [63:0]            seq_data = '0;
    logic                   seq_valid = 1'b0;
    wire                    seq_ready;
    wire [31:0]             res_data;
    wire                    res_valid;
    wire [LANES*TONES-1:0]  tone_cut;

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
        .seq_data   (seq_data),
        .seq_valid  (seq_valid),
        .seq_ready  (seq_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (1'b1),
        .tone_cut   (tone_cut),
        .scan_clk   (1'b0),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (68'd0),
        .scan_out   ()
    );

    // MEMORY ARRAYS
    // Weight memory k is that of lane pair k. Record memory m is the even (m even) or odd (m odd)
    // memory of likelihood pipeline m / 2.
`ifdef WEIGHT_HALVES
`define WEIGHT_WORD(pair, address) {dut.u_weight_fetch_``pair.u_sram.u_macro_high.u_check.memory[address], \
    dut.u_weight_fetch_``pair.u_sram.u_macro_low.u_check.memory[address]}
`else
`define WEIGHT_WORD(pair, address) dut.u_weight_fetch_``pair.u_sram.u_macro.u_check.memory[address]
`endif
`define RECORD_WORD(pipeline, half, address) dut.u_likelihood_``pipeline.u_sram_``half.u_macro.u_check.memory[address]

    function automatic logic [127:0] weight_word(int pair, int address);
        case (pair)
            0: return `WEIGHT_WORD(0, address);
            1: return `WEIGHT_WORD(1, address);
            2: return `WEIGHT_WORD(2, address);
            default: return `WEIGHT_WORD(3, address);
        endcase
    endfunction

    task automatic set_weight_word(int pair, int address, logic [127:0] word);
        case (pair)
            0: `WEIGHT_WORD(0, address) = word;
            1: `WEIGHT_WORD(1, address) = word;
            2: `WEIGHT_WORD(2, address) = word;
            default: `WEIGHT_WORD(3, address) = word;
        endcase
    endtask

    function automatic logic [45:0] record_word(int memory, int address);
        case (memory)
            0: return `RECORD_WORD(0, even, address);
            1: return `RECORD_WORD(0, odd, address);
            2: return `RECORD_WORD(1, even, address);
            default: return `RECORD_WORD(1, odd, address);
        endcase
    endfunction

    task automatic set_record_word(int memory, int address, logic [45:0] word);
        case (memory)
            0: `RECORD_WORD(0, even, address) = word;
            1: `RECORD_WORD(0, odd, address) = word;
            2: `RECORD_WORD(1, even, address) = word;
            default: `RECORD_WORD(1, odd, address) = word;
        endcase
    endtask

    // SHADOW COPY
    logic [127:0] weight_shadow [4][WEIGHT_WORDS];
    logic [45:0]  record_shadow [4][RECORD_WORDS];

    // Every record holds min_stride and max_stride at 15, so no qubit decides before stride 16
    // and a window stays open for all its strides.
    task automatic load_memories();
        for (int pair = 0; pair < 4; pair++)
            for (int address = 0; address < WEIGHT_WORDS; address++) begin
                weight_shadow[pair][address] = {$urandom, $urandom, $urandom, $urandom};
                set_weight_word(pair, address, weight_shadow[pair][address]);
            end
        for (int memory = 0; memory < 4; memory++)
            for (int address = 0; address < RECORD_WORDS; address++) begin
                record_shadow[memory][address] = {$urandom, $urandom};
                if (memory % 2 == 0)
                    record_shadow[memory][address][7:0] = 8'hFF;
                set_record_word(memory, address, record_shadow[memory][address]);
            end
    endtask

    task automatic restore_memories();
        for (int pair = 0; pair < 4; pair++)
            for (int address = 0; address < WEIGHT_WORDS; address++)
                set_weight_word(pair, address, weight_shadow[pair][address]);
        for (int memory = 0; memory < 4; memory++)
            for (int address = 0; address < RECORD_WORDS; address++)
                set_record_word(memory, address, record_shadow[memory][address]);
    endtask

    // Words that differ from the shadow copy, each reported
    function automatic int changed_words();
        int changed = 0;
        for (int pair = 0; pair < 4; pair++)
            for (int address = 0; address < WEIGHT_WORDS; address++)
                if (weight_word(pair, address) !== weight_shadow[pair][address]) begin
                    changed++;
                    $display("  weight memory %0d word %0d: %032h, %032h stored", pair, address,
                             weight_word(pair, address), weight_shadow[pair][address]);
                end
        for (int memory = 0; memory < 4; memory++)
            for (int address = 0; address < RECORD_WORDS; address++)
                if (record_word(memory, address) !== record_shadow[memory][address]) begin
                    changed++;
                    $display("  record memory %0d (pipeline %0d %0s) word %0d: %012h, %012h stored", memory,
                             memory / 2, memory % 2 ? "odd" : "even", address, record_word(memory, address),
                             record_shadow[memory][address]);
                end
        return changed;
    endfunction

    // SEQUENCER
    task automatic tick();
        @(posedge core_clk);
        #(DRIVE_DELAY);
    endtask

    // A beat is offered at a drive point and taken at the edge that finds seq_ready high. The
    // task returns at the drive point after that edge.
    task automatic send_beat(logic [63:0] beat);
        bit taken;
        seq_data  = beat;
        seq_valid = 1'b1;
        do begin
            #(CORE_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
            taken = seq_ready === 1'b1;
            tick();
        end while (!taken);
        seq_valid = 1'b0;
        seq_data  = '0;
    endtask

    task automatic send_start(int tag);
        send_beat({1'b1, 3'd0, 4'd0, 8'(tag), 16'd0, 32'hFFFF_FFFF});
        send_beat({1'b0, 31'd0, 32'hFFFF_FFFF});
    endtask

    task automatic send_weight(int lane, int segment, logic [127:0] word);
        send_beat({1'b1, 3'd1, 4'd0, 8'(lane), 16'(segment), word[31:0]});
        send_beat({1'b0, 31'd0, word[63:32]});
        send_beat({1'b0, 31'd0, word[95:64]});
        send_beat({1'b0, 31'd0, word[127:96]});
    endtask

    // RESET
    task automatic wait_ready(output bit ready);
        int waited = 0;
        while ((seq_ready !== 1'b1 || dut.lane_up !== 8'hFF) && waited < READY_LIMIT) begin
            tick();
            waited++;
        end
        ready = seq_ready === 1'b1 && dut.lane_up === 8'hFF;
    endtask

    // From a drive point: core_rst_n falls `offset` ps before the next edge (after it for a
    // negative offset), and the gated clock of the watched memory is read 1 ps after that edge.
    // Returns at the edge's drive point.
    string clock_seen;
    int    cut_edge;

    task automatic cut(int offset, string memory);
        logic level;
        if (offset > 0) begin
            #(CORE_PERIOD - DRIVE_DELAY - offset);
            core_rst_n = 1'b0;
            #(offset + 1);
        end else begin
            #(CORE_PERIOD - DRIVE_DELAY + 1);
        end
        case (memory)
            "weight 0": level = dut.u_weight_fetch_0.u_sram.memory_clk;
            "weight 1": level = dut.u_weight_fetch_1.u_sram.memory_clk;
            "weight 2": level = dut.u_weight_fetch_2.u_sram.memory_clk;
            "weight 3": level = dut.u_weight_fetch_3.u_sram.memory_clk;
            default:    level = dut.u_likelihood_0.u_sram_odd.memory_clk;
        endcase
        clock_seen = level === 1'b1 ? "rose" : level === 1'b0 ? "stayed low" : "unknown";
        if (offset <= 0) begin
            #(-offset - 1);
            core_rst_n = 1'b0;
            #(DRIVE_DELAY + offset);
        end else begin
            #(DRIVE_DELAY - 1);
        end
        cut_edge = cycle;
    endtask

    // In reset the memories are compared with the shadow copy and put back, so that one case
    // never feeds the next, and the unit is taken out of reset again.
    int failures = 0;
    int cases = 0;

    function automatic string offset_text(int offset);
        return offset > 0 ? $sformatf("%0d ps before", offset) : $sformatf("%0d ps after", -offset);
    endfunction

    task automatic finish_case(string title, string timing, int changed, bit ready_before);
        bit    ready;
        bit    good;
        string verdict;
        restore_memories();
        core_rst_n = 1'b1;
        wait_ready(ready);
        good = ready_before && changed == 0 && clock_seen != "unknown" && ready;
        verdict = good ? "PASS" : "FAIL";
        $display("memory reset cut %0s: core edge %0d, %0s, memory clock %0s, %0d of %0d words changed%0s  %0s", title,
                 cut_edge, timing, clock_seen, changed, ALL_WORDS,
                 !ready_before ? ", access not reached" : !ready ? ", seq_ready not back" : "", verdict);
        cases++;
        if (!good)
            failures++;
    endtask

    // CASE A: WEIGHT READ IN A WINDOW
    // Segment n's words are read in window cycles 8n (even lane) and 8n+1 (odd lane), and every
    // pair's memory reads at the same edge.
    task automatic weight_read(int offset, int segment, int odd);
        int  target;
        int  waited;
        bit  reached;
        int  changed;
        send_start(cases);
        target  = 8 * segment + odd;
        waited  = 0;
        reached = 1'b0;
        while (!reached && waited < ACCESS_LIMIT) begin
            tick();
            waited++;
            reached = dut.u_weight_fetch_0.stream_read === 1'b1 && dut.u_weight_fetch_0.window_cycle == target
                      && dut.u_weight_fetch_0.u_sram.ce === 1'b1 && dut.u_weight_fetch_0.u_sram.we === 1'b0;
        end
        cut(offset, "weight 0");
        repeat (RESET_CYCLES) tick();
        changed = changed_words();
        finish_case($sformatf("weight read %0s", offset_text(offset)),
                    $sformatf("window cycle %0d, word %0d (segment %0d %0s)", target, 2 * segment + odd, segment,
                              odd ? "odd" : "even"),
                    changed, reached);
    endtask

    // CASE B: TEST RECORD READ IN A WINDOW
    // Each pipeline reads its 32 records in 32 consecutive cycles of every stride.
    task automatic record_read(int offset, int address);
        int waited;
        bit reached;
        int changed;
        int stride;
        int step;
        send_start(cases);
        waited  = 0;
        reached = 1'b0;
        while (!reached && waited < ACCESS_LIMIT) begin
            tick();
            waited++;
            reached = dut.window_open === 1'b1 && dut.u_likelihood_0.u_sram_odd.ce === 1'b1
                      && dut.u_likelihood_0.u_sram_odd.we === 1'b0 && dut.u_likelihood_0.u_sram_odd.addr == address;
        end
        stride = dut.u_gather_0.stride;
        step   = dut.u_gather_0.step;
        cut(offset, "record");
        repeat (RESET_CYCLES) tick();
        changed = changed_words();
        finish_case($sformatf("record read %0s", offset_text(offset)),
                    $sformatf("stride %0d step %0d, record %0d", stride, step, address),
                    changed, reached);
    endtask

    // CASE C: WEIGHT WRITE
    // The last beat is taken at edge E, chip enable and write enable are high from edge E+2, and
    // the word is written at edge E+3. The written word must hold the old word or the new one.
    task automatic weight_write(int offset, int lane, int segment);
        logic [127:0] word;
        logic [127:0] found;
        int           pair;
        int           address;
        int           last_beat;
        int           waited;
        bit           reached;
        int           changed;
        string        outcome;
        pair    = lane / 2;
        address = 2 * segment + lane % 2;
        word    = {$urandom, $urandom, $urandom, $urandom};
        send_weight(lane, segment, word);
        last_beat = cycle;
        waited  = 0;
        reached = 1'b0;
        while (!reached && waited < 8) begin
            reached = weight_enables(pair, address);
            if (!reached) begin
                tick();
                waited++;
            end
        end
        reached = reached && cycle == last_beat + 2;
        cut(offset, $sformatf("weight %0d", pair));
        repeat (RESET_CYCLES) tick();
        found = weight_word(pair, address);
        if (found === word) begin
            outcome = "the new word";
            weight_shadow[pair][address] = word;
        end else if (found === weight_shadow[pair][address]) begin
            outcome = "the old word";
        end else begin
            outcome = "neither word";
        end
        changed = changed_words();
        finish_case($sformatf("weight write %0s", offset_text(offset)),
                    $sformatf("last beat + %0d, weight memory %0d word %0d holds %0s", cut_edge - last_beat, pair, address,
                              outcome),
                    changed, reached);
    endtask

    // LANDING OF A WRITE
    // A core reset that falls before edge E+2 must cancel the write whole, and one that falls
    // after it must let the word land, as the interface note gives (Requests that meet).
    task automatic write_landing(int offset, int lane, int segment);
        logic [127:0] word;
        logic [127:0] old;
        logic [127:0] found;
        int           pair;
        int           address;
        int           last_beat;
        int           changed;
        bit           lands;
        bit           good;
        bit           good_ready;
        string        outcome;
        pair    = lane / 2;
        address = 2 * segment + lane % 2;
        old     = weight_shadow[pair][address];
        word    = {$urandom, $urandom, $urandom, $urandom};
        lands   = offset < 0;
        send_weight(lane, segment, word);
        last_beat = cycle;
        while (cycle < last_beat + 1)
            tick();
        cut(offset, $sformatf("weight %0d", pair));
        repeat (RESET_CYCLES) tick();
        found = weight_word(pair, address);
        outcome = found === word ? "the new word" : found === old ? "the old word" : "neither word";
        if (found === word)
            weight_shadow[pair][address] = word;
        changed = changed_words();
        good = changed == 0 && (lands ? found === word : found === old);
        restore_memories();
        core_rst_n = 1'b1;
        wait_ready(good_ready);
        good = good && good_ready;
        $display("memory reset landing %0s edge E+2: weight memory %0d word %0d holds %0s, %0d of %0d words changed  %0s",
                 offset_text(offset), pair, address, outcome, changed, ALL_WORDS, good ? "PASS" : "FAIL");
        cases++;
        if (!good)
            failures++;
    endtask

    function automatic bit weight_enables(int pair, int address);
        case (pair)
            0: return dut.u_weight_fetch_0.u_sram.ce === 1'b1 && dut.u_weight_fetch_0.u_sram.we === 1'b1
                      && dut.u_weight_fetch_0.u_sram.addr == address;
            1: return dut.u_weight_fetch_1.u_sram.ce === 1'b1 && dut.u_weight_fetch_1.u_sram.we === 1'b1
                      && dut.u_weight_fetch_1.u_sram.addr == address;
            2: return dut.u_weight_fetch_2.u_sram.ce === 1'b1 && dut.u_weight_fetch_2.u_sram.we === 1'b1
                      && dut.u_weight_fetch_2.u_sram.addr == address;
            default: return dut.u_weight_fetch_3.u_sram.ce === 1'b1 && dut.u_weight_fetch_3.u_sram.we === 1'b1
                      && dut.u_weight_fetch_3.u_sram.addr == address;
        endcase
    endfunction

    // A write with no reset must land, so that the write cases compare the right word.
    task automatic control_write(int lane, int segment);
        logic [127:0] word;
        int           pair;
        int           address;
        int           changed;
        pair    = lane / 2;
        address = 2 * segment + lane % 2;
        word    = {$urandom, $urandom, $urandom, $urandom};
        send_weight(lane, segment, word);
        repeat (4) tick();
        weight_shadow[pair][address] = word;
        changed = changed_words();
        $display("memory reset control write: weight memory %0d word %0d, %0d of %0d words differ  %0s", pair, address,
                 changed, ALL_WORDS, changed == 0 ? "PASS" : "FAIL");
        cases++;
        if (changed != 0) begin
            failures++;
            restore_memories();
        end
    endtask

    // RUN
    initial begin
        bit ready;
        repeat (RESET_CYCLES) tick();
        lane_rst_n = '1;
        repeat (4) tick();
        core_rst_n = 1'b1;
        wait_ready(ready);
        if (!ready) begin
            $error("memory reset check: FAIL, seq_ready never rose after the first reset");
            $finish;
        end

        // The memories have no reset, so they are loaded once the unit is out of reset.
        load_memories();
        control_write(5, 2);

        weight_read(10, 3, 0);
        weight_read(20, 4, 1);
        weight_read(30, 6, 0);
        weight_read(-20, 7, 0);

        record_read(10, 5);
        record_read(20, 13);
        record_read(30, 22);

        weight_write(10, 0, 5);
        weight_write(20, 3, 9);
        weight_write(30, 6, 100);

        write_landing(10, 1, 20);
        write_landing(-10, 4, 30);

        if (failures == 0)
            $display("memory reset check: PASS, %0d cases", cases);
        else
            $error("memory reset check: FAIL, %0d of %0d cases", failures, cases);
        $finish;
    end

    initial begin
        #(longint'(WATCHDOG_CYCLES) * CORE_PERIOD);
        $error("memory reset check: FAIL, the run did not finish");
        $finish;
    end

endmodule
