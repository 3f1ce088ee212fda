// Kit cells that the RTL instantiates, with a clock gate that checks its enable timing.

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    // PIN TIMING
    // asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib, cell ICGx1_ASAP7_75t_R, setup_rising and
    // hold_rising of ENA and SE against CLK (rise_constraint for a rising pin, fall_constraint
    // for a falling one), at 20 ps transition on both pins. Times are in ps, the unit of files
    // without a timescale.
    localparam real ENABLE_SETUP_RISE = 44.9469;
    localparam real ENABLE_SETUP_FALL = 35.645;
    localparam real ENABLE_HOLD_RISE  = -21.5889;
    localparam real ENABLE_HOLD_FALL  = -23.2674;
    localparam real TEST_SETUP_RISE   = 42.5935;
    localparam real TEST_SETUP_FALL   = 34.4892;
    localparam real TEST_HOLD_RISE    = -21.5658;
    localparam real TEST_HOLD_FALL    = -19.4875;

    // The zero-delay latch follows ENA up to the edge, so a change after edge + hold (negative
    // here) would latch the new value where the cell keeps the old one. The setup window is
    // therefore taken up to the edge, and with these figures the hold check never fires.
    realtime clock_time  = -1.0e9;
    realtime enable_time = -1.0e9;
    realtime test_time   = -1.0e9;
    real     enable_setup;
    real     enable_hold;
    real     test_setup;
    real     test_hold;

    reg clock_level;
    reg enable_level;
    reg test_level;
    reg enable_latch;
    reg clipped = 1'b0;
    reg gated;

    function setup_missed(input realtime changed, input real setup);
        setup_missed = changed < clock_time && clock_time - changed < setup;
    endfunction

    function hold_missed(input realtime changed, input real hold);
        hold_missed = changed > clock_time && changed - clock_time < hold;
    endfunction

    // All three pins in one process, so that the order of their events in a time step is kept.
    always @(CLK or ENA or SE) begin
        if (ENA !== enable_level) begin
            enable_setup = ENA === 1'b0 ? ENABLE_SETUP_FALL : ENABLE_SETUP_RISE;
            enable_hold  = ENA === 1'b0 ? ENABLE_HOLD_FALL : ENABLE_HOLD_RISE;
            if (CLK === 1'b1 && SE !== 1'b1 && hold_missed($realtime, enable_hold))
                clip("ENA hold missed");
            enable_time  = $realtime;
            enable_level = ENA;
        end

        if (SE !== test_level) begin
            test_setup = SE === 1'b0 ? TEST_SETUP_FALL : TEST_SETUP_RISE;
            test_hold  = SE === 1'b0 ? TEST_HOLD_FALL : TEST_HOLD_RISE;
            if (CLK === 1'b1 && ENA !== 1'b1 && hold_missed($realtime, test_hold))
                clip("SE hold missed");
            test_time  = $realtime;
            test_level = SE;
        end

        if (CLK !== clock_level) begin
            if (clock_level === 1'b0 && CLK === 1'b1) begin
                clock_time = $realtime;
                if (SE !== 1'b1 && setup_missed(enable_time, enable_setup))
                    clip("ENA setup missed");
                else if (ENA !== 1'b1 && setup_missed(test_time, test_setup))
                    clip("SE setup missed");
            end
            if (CLK === 1'b0)
                clipped = 1'b0;
            clock_level = CLK;
        end

        if (CLK === 1'b0)
            enable_latch = ENA | SE;
        gated = clipped ? 1'bx : CLK & enable_latch;
    end

    // The gated clock is unknown until CLK falls.
    task clip(input [8*20-1:0] cause);
        begin
            clipped = 1'b1;
            $display("%m: %0s at %0t ps, gated clock unknown for this cycle", cause, $realtime);
        end
    endtask

    assign GCLK = gated;

endmodule

module INVx2_ASAP7_75t_R (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
