// Watchers bound into every kit ICG cell, and the list of gates that each level must have.
`timescale 1ps/1ps

package gate_record;

    // WINDOWS
    typedef enum {SETTLING, RESET, IDLE} window_kind;

    window_kind window = SETTLING;

    // GATES FOUND
    // One entry a bound watcher, in the order of elaboration
    string names [$];
    int    reset_samples [$];
    int    reset_followed [$];
    int    reset_held [$];
    int    reset_edges [$];
    int    idle_samples [$];
    int    idle_held [$];
    int    idle_edges [$];

    function automatic string without_tail(string text, string tail);
        if (text.len() > tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail)
            return text.substr(0, text.len() - tail.len() - 1);
        return text;
    endfunction

    // A watcher's path less the bench, the cell and a threshold flavor's twin, so that the RTL
    // and both netlists give the wrapper's instance name
    function automatic string gate_name(string path);
        string name = path;
        for (int index = 0; index + 5 <= name.len(); index++)
            if (name.substr(index, index + 4) == ".dut.") begin
                name = name.substr(index + 5, name.len() - 1);
                break;
            end
        name = without_tail(name, ".watch");
        name = without_tail(name, ".twin");
        name = without_tail(name, ".u_icg");
        return name;
    endfunction

    function automatic int enroll(string path);
        names.push_back(gate_name(path));
        reset_samples.push_back(0);
        reset_followed.push_back(0);
        reset_held.push_back(0);
        reset_edges.push_back(0);
        idle_samples.push_back(0);
        idle_held.push_back(0);
        idle_edges.push_back(0);
        return names.size() - 1;
    endfunction

    function automatic void sample(int gate, logic level, logic gated);
        if (window == RESET) begin
            reset_samples[gate]++;
            if (gated === level)
                reset_followed[gate]++;
            if (gated === 1'b0)
                reset_held[gate]++;
        end else if (window == IDLE) begin
            idle_samples[gate]++;
            if (gated === 1'b0)
                idle_held[gate]++;
        end
    endfunction

    function automatic void gated_edge(int gate);
        if (window == RESET)
            reset_edges[gate]++;
        else if (window == IDLE)
            idle_edges[gate]++;
    endfunction

    // GATES EXPECTED
    // A gate whose enable has the reset term must follow the clock in reset. The next weight and
    // the mixer input have no reset and open on their load alone, and the memories' chip enables
    // are held off by the reset synchronizer, so those gates stay closed in reset.
    typedef enum {OPENS_IN_RESET, CLOSED_IN_RESET} reset_kind;

    reset_kind expected [string];
    string     expected_group [string];

    function automatic void expect_gate(string name, reset_kind kind, string group);
        expected[name]       = kind;
        expected_group[name] = group;
    endfunction

    // The 77 gates of a partition, under PREFIX
    function automatic void expect_lane(string prefix, string group);
        for (int tone = 0; tone < 8; tone++) begin
            string integrator = $sformatf("%stone_sum[%0d].u_integrator.", prefix, tone);

            expect_gate({integrator, "u_next_gate"}, CLOSED_IN_RESET, group);
            expect_gate({integrator, "u_current_gate"}, OPENS_IN_RESET, group);
            expect_gate({integrator, "u_product_gate"}, OPENS_IN_RESET, group);
            expect_gate({integrator, "u_difference_gate"}, OPENS_IN_RESET, group);
            expect_gate({integrator, "u_sum_gate"}, OPENS_IN_RESET, group);
            expect_gate({integrator, "u_snapshot_gate"}, OPENS_IN_RESET, group);
            expect_gate($sformatf("%stone_pair[%0d].u_mixer.slot[%0d].u_slot_gate", prefix, tone / 2, tone % 2),
                        OPENS_IN_RESET, group);
            expect_gate($sformatf("%stone_pair[%0d].u_nco.accumulator[%0d].u_phase_gate", prefix, tone / 2, tone % 2),
                        OPENS_IN_RESET, group);
            expect_gate($sformatf("%su_ctrl.tone_setting[%0d].u_setting_gate", prefix, tone), OPENS_IN_RESET, group);
        end
        for (int pair = 0; pair < 4; pair++)
            expect_gate($sformatf("%stone_pair[%0d].u_mixer.u_input_gate", prefix, pair), CLOSED_IN_RESET, group);
        expect_gate({prefix, "u_ctrl.u_readout_gate"}, OPENS_IN_RESET, group);
    endfunction

    // Gates found outside the list belong to the lanes when their path starts in one.
    function automatic string group_of(string name);
        if (expected_group.exists(name))
            return expected_group[name];
        if (name.len() > 7 && name.substr(0, 6) == "u_lane_")
            return "lanes";
        return "own";
    endfunction

    // A name whose last part starts with spare_
    function automatic bit is_spare(string name);
        for (int index = name.len() - 6; index >= 0; index--)
            if (name.substr(index, index + 5) == "spare_")
                return index == 0 || name[index - 1] == "." || name[index - 1] == "/";
        return 0;
    endfunction

    // REPORT
    // One summary line for the gates of GROUP, then a line for each failing gate. Returns the
    // failing gates' names.
    function automatic void report(string label, string group, ref string failing [$]);
        int    gates_expected = 0;
        int    gates_found = 0;
        int    open_expected = 0;
        int    open_passed = 0;
        int    closed_expected = 0;
        int    closed_passed = 0;
        int    idle_passed = 0;
        int    spares_exempt = 0;
        int    seen [string];
        string problems [$];
        string problem_names [$];

        foreach (expected[name])
            if (expected_group[name] == group)
                gates_expected++;

        foreach (names[gate]) begin
            string name = names[gate];
            bit    idle_closed;

            if (group_of(name) != group)
                continue;

            // A spare gate of the spare base is no gate of the design: its clock pin is tied, so
            // it is exempt while its clock and its gated clock never move.
            if (is_spare(name)) begin
                if (reset_samples[gate] + idle_samples[gate] + reset_edges[gate] + idle_edges[gate] == 0)
                    spares_exempt++;
                else begin
                    problems.push_back($sformatf("spare gate %s moved: %0d clock samples, %0d gated edges", name,
                                                 reset_samples[gate] + idle_samples[gate], reset_edges[gate] + idle_edges[gate]));
                    problem_names.push_back(name);
                end
                continue;
            end
            gates_found++;
            if ($test$plusargs("gate_detail"))
                $display("gate %s: reset %0d samples, %0d followed, %0d low, %0d edges; idle %0d samples, %0d low, %0d edges",
                         name, reset_samples[gate], reset_followed[gate], reset_held[gate], reset_edges[gate],
                         idle_samples[gate], idle_held[gate], idle_edges[gate]);

            if (seen.exists(name)) begin
                problems.push_back($sformatf("%s found twice", name));
                problem_names.push_back(name);
                continue;
            end
            seen[name] = gate;

            if (!expected.exists(name)) begin
                problems.push_back($sformatf("%s not in the design's list of gates", name));
                problem_names.push_back(name);
                continue;
            end

            if (expected[name] == OPENS_IN_RESET) begin
                open_expected++;
                if (reset_samples[gate] > 0 && reset_followed[gate] == reset_samples[gate])
                    open_passed++;
                else begin
                    problems.push_back($sformatf("%s not open in reset, followed the clock at %0d of %0d samples",
                                                 name, reset_followed[gate], reset_samples[gate]));
                    problem_names.push_back(name);
                end
            end else begin
                closed_expected++;
                if (reset_samples[gate] > 0 && reset_held[gate] == reset_samples[gate] && reset_edges[gate] == 0)
                    closed_passed++;
                else begin
                    problems.push_back($sformatf("%s not closed in reset, low at %0d of %0d samples, %0d edges",
                                                 name, reset_held[gate], reset_samples[gate], reset_edges[gate]));
                    problem_names.push_back(name);
                end
            end

            idle_closed = idle_samples[gate] > 0 && idle_held[gate] == idle_samples[gate] && idle_edges[gate] == 0;
            if (idle_closed)
                idle_passed++;
            else begin
                problems.push_back($sformatf("%s not closed when idle, low at %0d of %0d samples, %0d edges",
                                             name, idle_held[gate], idle_samples[gate], idle_edges[gate]));
                if (problem_names.size() == 0 || problem_names[$] != name)
                    problem_names.push_back(name);
            end
        end

        foreach (expected[name])
            if (expected_group[name] == group && !seen.exists(name)) begin
                problems.push_back($sformatf("%s missing", name));
                problem_names.push_back(name);
            end

        if (gates_found != gates_expected)
            problems.push_back($sformatf("%0d clock gates found, %0d expected", gates_found, gates_expected));

        $display("gates %s: %0d clock gates, open in reset %0d of %0d, closed in reset %0d of %0d, closed when idle %0d of %0d%s",
                 label, gates_found, open_passed, open_expected, closed_passed, closed_expected, idle_passed, gates_expected,
                 spares_exempt > 0 ? $sformatf(", %0d spare gates exempt (clock tied, still)", spares_exempt) : "");
        foreach (problems[index])
            $display("gates %s: FAIL %s", label, problems[index]);
        if (gates_found != gates_expected && problem_names.size() == 0)
            problem_names.push_back("gate count");
        foreach (problem_names[index])
            failing.push_back(problem_names[index]);
    endfunction

    // CLOSING LINE
    function automatic void close(string label, string failing [$]);
        string listed = "";

        foreach (failing[index]) begin
            if (index == 10) begin
                listed = {listed, $sformatf(" and %0d more", failing.size() - 10)};
                break;
            end
            listed = {listed, index == 0 ? "" : " ", failing[index]};
        end
        if (failing.size() == 0)
            $display("gate check %s: PASS", label);
        else begin
            $display("gate check %s: FAIL, %s", label, listed);
            $error("gate check %s failed on %0d gates", label, failing.size());
        end
    endfunction

endpackage

// WATCHER
module gate_watch (
    input wire clock,
    input wire gated_clock
);

    localparam int SAMPLE_DELAY = 200;      // ps after each edge of the cell's own clock pin

    int gate;

    initial
        gate = gate_record::enroll($sformatf("%m"));

    always @(posedge clock) begin
        #SAMPLE_DELAY;
        gate_record::sample(gate, 1'b1, gated_clock);
    end

    always @(negedge clock) begin
        #SAMPLE_DELAY;
        gate_record::sample(gate, 1'b0, gated_clock);
    end

    always @(posedge gated_clock)
        gate_record::gated_edge(gate);

endmodule

// BINDING
// The netlists may hold any drive of the kit's ICG (the top's memory gates are x4). Threshold
// flavors run on their RVT twin.
`define GATE_WATCH(cell) bind cell gate_watch watch (.clock(CLK), .gated_clock(GCLK));

`GATE_WATCH(ICGx1_ASAP7_75t_R)
`ifdef GATE_NETLIST
`GATE_WATCH(ICGx2_ASAP7_75t_R)
`GATE_WATCH(ICGx2p67DC_ASAP7_75t_R)
`GATE_WATCH(ICGx3_ASAP7_75t_R)
`GATE_WATCH(ICGx4_ASAP7_75t_R)
`GATE_WATCH(ICGx4DC_ASAP7_75t_R)
`GATE_WATCH(ICGx5_ASAP7_75t_R)
`GATE_WATCH(ICGx5p33DC_ASAP7_75t_R)
`GATE_WATCH(ICGx6p67DC_ASAP7_75t_R)
`GATE_WATCH(ICGx8DC_ASAP7_75t_R)
`endif
