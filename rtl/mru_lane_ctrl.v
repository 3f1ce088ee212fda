// Lane control: pin registers, sample timing, tone clock gates, NCO settings and snapshot readout.
module mru_lane_ctrl #(
    parameter TONES = 8
) (
    input  wire                core_clk,
    input  wire                core_rst_n,
    input  wire                scan_en,
    input  wire                ctl_arm,
    input  wire                ctl_rehunt,
    input  wire                ctl_release,
    input  wire                ctl_stop,
    input  wire [TONES-1:0]    ctl_tone_active,
    input  wire                cfg_write,
    input  wire                cfg_phase,
    input  wire [2:0]          cfg_tone,
    input  wire [31:0]         cfg_data,
    input  wire [127:0]        wgt_data,
    input  wire                wgt_load,
    input  wire                snap_req,
    output reg  [31:0]         snap_data,
    output reg                 snap_valid,
    output reg                 arm,
    output reg                 rehunt,
    output reg                 release_window,
    output reg                 stop_window,
    input  wire                read_slot,
    input  wire                window_start,
    input  wire                window_open,
    input  wire                slot_first,
    output wire [TONES-1:0]    tone_clk,
    output wire [32*TONES-1:0] start_phase,
    output wire [32*TONES-1:0] phase_increment,
    output wire                nco_hold,
    output wire                nco_advance,
    output wire                nco_select_odd,
    output wire                sample_load,
    output wire                integrator_clear,
    output wire                integrator_add_even,
    output wire                integrator_add_odd,
    output wire                weight_swap,
    output wire                snapshot_load,
    output reg  [16*TONES-1:0] weight_word,
    output reg                 weight_load,
    input  wire [32*TONES-1:0] snapshot
);

    // PIN REGISTERS
    reg [TONES-1:0] tone_active;
    reg             config_write;
    reg             config_phase;
    reg [2:0]       config_tone;
    reg [31:0]      config_data;
    reg             snapshot_request;

    always @(posedge core_clk) begin
        arm              <= ctl_arm;
        rehunt           <= ctl_rehunt;
        release_window   <= ctl_release;
        stop_window      <= ctl_stop;
        tone_active      <= ctl_tone_active;
        config_write     <= cfg_write;
        config_phase     <= cfg_phase;
        config_tone      <= cfg_tone;
        config_data      <= cfg_data;
        weight_word      <= wgt_data[16*TONES-1:0];
        weight_load      <= wgt_load;
        snapshot_request <= snap_req;
    end

    // TONE CLOCK GATES AND NCO SETTINGS
    // A gate opens during reset as well, so that the registers behind it see the reset.
    genvar tone;
    generate
        for (tone = 0; tone < TONES; tone = tone + 1) begin : tone_setting
            localparam [2:0] INDEX = tone;
            reg [31:0] start;
            reg [31:0] increment;

            mru_clock_gate u_clock_gate (
                .clk         (core_clk),
                .enable      (tone_active[tone] || !core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (tone_clk[tone])
            );

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    start     <= 32'd0;
                    increment <= 32'd0;
                end else if (config_write && config_tone == INDEX) begin
                    if (config_phase)
                        start <= config_data;
                    else
                        increment <= config_data;
                end
            end

            assign start_phase[32*tone +: 32]     = start;
            assign phase_increment[32*tone +: 32] = increment;
        end
    endgenerate

    // SAMPLE TIMING
    // Bit k of slot_delay is the read slot of k cycles before. A read in cycle R+1+2n
    // reaches the even tones' sums in R+8+2n and the odd tones' in R+9+2n. The weight
    // swap four cycles after a segment's first read is the only cycle that is both after
    // the odd lane's weight load and before the segment's first product.
    reg [9:1] slot_delay;
    reg [4:1] segment_first;
    reg [9:1] stride_last;
    reg [4:0] stride_sample;                // sample within the stride

    wire [4:0] sample_number = window_start ? 5'd0 : stride_sample;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            slot_delay    <= 9'd0;
            stride_sample <= 5'd0;
        end else begin
            slot_delay <= {slot_delay[8:1], read_slot};
            if (read_slot)
                stride_sample <= sample_number + 5'd1;
        end
    end

    always @(posedge core_clk) begin
        segment_first <= {segment_first[3:1], sample_number[1:0] == 2'd0};
        stride_last   <= {stride_last[8:1], sample_number == 5'd31};
    end

    assign nco_hold            = !window_open;
    assign nco_select_odd      = !slot_first;
    assign nco_advance         = slot_delay[1];
    assign integrator_clear    = window_start;
    assign sample_load         = slot_delay[2];
    assign weight_swap         = slot_delay[4] && segment_first[4];
    assign integrator_add_even = slot_delay[7];
    assign integrator_add_odd  = slot_delay[8];
    assign snapshot_load       = slot_delay[9] && stride_last[9];

    // SNAPSHOT READOUT
    localparam integer LAST = TONES - 1;
    localparam [2:0]   LAST_TONE = LAST[2:0];

    wire [31:0] snapshot_word [0:TONES-1];

    generate
        for (tone = 0; tone < TONES; tone = tone + 1) begin : snapshot_select
            assign snapshot_word[tone] = snapshot[32*tone +: 32];
        end
    endgenerate

    reg        reading;
    reg  [2:0] read_tone;
    wire       readout_start = snapshot_request && !reading;
    wire [2:0] tone_index    = reading ? read_tone : 3'd0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            reading    <= 1'b0;
            read_tone  <= 3'd0;
            snap_valid <= 1'b0;
            snap_data  <= 32'd0;
        end else begin
            snap_valid <= readout_start || reading;
            if (readout_start || reading)
                snap_data <= snapshot_word[tone_index];
            if (readout_start) begin
                reading   <= 1'b1;
                read_tone <= 3'd1;
            end else if (reading) begin
                read_tone <= read_tone + 3'd1;
                if (read_tone == LAST_TONE)
                    reading <= 1'b0;
            end
        end
    end

endmodule
