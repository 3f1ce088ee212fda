// Lane partition: one feedline from converter samples to integrator snapshots.
module mru_lane #(
    parameter TONES = 8,
    parameter SCAN_CHAINS = 8
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   lane_rclk,
    input  wire                   lane_rst_n,
    input  wire [11:0]            rx_i,
    input  wire [11:0]            rx_q,
    input  wire                   rx_marker,
    input  wire                   rx_valid,
    input  wire                   scan_clk,
    input  wire                   scan_mode,
    input  wire                   scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SCAN_CHAINS-1:0] scan_in,  // stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SCAN_CHAINS-1:0] scan_out,
    input  wire                   ctl_arm,
    input  wire                   ctl_rehunt,
    input  wire                   ctl_release,
    input  wire                   ctl_stop,
    input  wire [TONES-1:0]       ctl_tone_active,
    input  wire                   cfg_write,
    input  wire                   cfg_phase,
    input  wire [2:0]             cfg_tone,
    input  wire [31:0]            cfg_data,
    input  wire [127:0]           wgt_data,
    input  wire                   wgt_load,
    input  wire                   snap_req,
    output wire [31:0]            snap_data,
    output wire                   snap_valid,
    output wire                   sts_lane_up,
    output wire                   sts_marker_ready,
    output wire                   sts_error
);

    localparam MIXERS = (TONES + 1) / 2;

    assign scan_out = {SCAN_CHAINS{1'b0}};

    // CLOCKS AND RESETS
    wire lane_clk;
    wire lane_reset_n;
    reg  core_reset_n;

    mru_clock_mux u_lane_clock_mux (
        .func_clk  (lane_rclk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (lane_clk)
    );

    mru_reset_sync u_lane_reset_sync (
        .clk       (lane_clk),
        .rst_n_in  (lane_rst_n),
        .rst_n_out (lane_reset_n)
    );

    always @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    // CONTROL
    wire                arm;
    wire                rehunt;
    wire                release_window;
    wire                stop_window;
    wire                read_slot;
    wire                window_start;
    wire                window_open;
    wire                slot_first;
    wire [TONES-1:0]    tone_clk;
    wire [32*TONES-1:0] start_phase;
    wire [32*TONES-1:0] phase_increment;
    wire                nco_hold;
    wire                nco_advance;
    wire                nco_select_odd;
    wire                sample_load;
    wire                integrator_clear;
    wire                integrator_add_even;
    wire                integrator_add_odd;
    wire                weight_swap;
    wire                snapshot_load;
    wire [16*TONES-1:0] weight_word;
    wire                weight_load;
    wire [32*TONES-1:0] snapshot;

    mru_lane_ctrl #(.TONES(TONES)) u_ctrl (
        .core_clk            (core_clk),
        .core_rst_n          (core_reset_n),
        .scan_en             (scan_en),
        .ctl_arm             (ctl_arm),
        .ctl_rehunt          (ctl_rehunt),
        .ctl_release         (ctl_release),
        .ctl_stop            (ctl_stop),
        .ctl_tone_active     (ctl_tone_active),
        .cfg_write           (cfg_write),
        .cfg_phase           (cfg_phase),
        .cfg_tone            (cfg_tone),
        .cfg_data            (cfg_data),
        .wgt_data            (wgt_data),
        .wgt_load            (wgt_load),
        .snap_req            (snap_req),
        .snap_data           (snap_data),
        .snap_valid          (snap_valid),
        .arm                 (arm),
        .rehunt              (rehunt),
        .release_window      (release_window),
        .stop_window         (stop_window),
        .read_slot           (read_slot),
        .window_start        (window_start),
        .window_open         (window_open),
        .slot_first          (slot_first),
        .tone_clk            (tone_clk),
        .start_phase         (start_phase),
        .phase_increment     (phase_increment),
        .nco_hold            (nco_hold),
        .nco_advance         (nco_advance),
        .nco_select_odd      (nco_select_odd),
        .sample_load         (sample_load),
        .integrator_clear    (integrator_clear),
        .integrator_add_even (integrator_add_even),
        .integrator_add_odd  (integrator_add_odd),
        .weight_swap         (weight_swap),
        .snapshot_load       (snapshot_load),
        .weight_word         (weight_word),
        .weight_load         (weight_load),
        .snapshot            (snapshot)
    );

    // ELASTIC BUFFER
    wire [11:0] buffer_sample_i;
    wire [11:0] buffer_sample_q;

    mru_elastic_buffer u_buffer (
        .lane_clk         (lane_clk),
        .lane_rst_n       (lane_reset_n),
        .rx_i             (rx_i),
        .rx_q             (rx_q),
        .rx_marker        (rx_marker),
        .rx_valid         (rx_valid),
        .core_clk         (core_clk),
        .core_rst_n       (core_reset_n),
        .arm              (arm),
        .rehunt           (rehunt),
        .release_window   (release_window),
        .stop_window      (stop_window),
        .read_slot        (read_slot),
        .window_start     (window_start),
        .window_open      (window_open),
        .slot_first       (slot_first),
        .sample_i         (buffer_sample_i),
        .sample_q         (buffer_sample_q),
        .sts_marker_ready (sts_marker_ready),
        .sts_error        (sts_error),
        .sts_lane_up      (sts_lane_up)
    );

    // NCOS AND MIXERS
    wire [14*TONES-1:0] mix_i;
    wire [14*TONES-1:0] mix_q;

    genvar mixer;
    generate
        for (mixer = 0; mixer < MIXERS; mixer = mixer + 1) begin : tone_pair
            localparam FIRST = 2 * mixer;
            localparam PAIR  = (FIRST + 1 < TONES) ? 2 : 1;

            wire [11:0] cosine;
            wire [11:0] sine;
            wire        tone_odd;

            mru_nco #(.PAIR(PAIR)) u_nco (
                .core_clk        (core_clk),
                .tone_clk        (tone_clk[FIRST +: PAIR]),
                .start_phase     (start_phase[32*FIRST +: 32*PAIR]),
                .phase_increment (phase_increment[32*FIRST +: 32*PAIR]),
                .hold_start      (nco_hold),
                .advance         (nco_advance),
                .select_odd      (nco_select_odd),
                .cosine          (cosine),
                .sine            (sine),
                .tone_odd        (tone_odd)
            );

            mru_mixer #(.PAIR(PAIR)) u_mixer (
                .core_clk    (core_clk),
                .tone_clk    (tone_clk[FIRST +: PAIR]),
                .sample_i    (buffer_sample_i),
                .sample_q    (buffer_sample_q),
                .sample_load (sample_load),
                .cosine      (cosine),
                .sine        (sine),
                .tone_odd    (tone_odd),
                .mix_i       (mix_i[14*FIRST +: 14*PAIR]),
                .mix_q       (mix_q[14*FIRST +: 14*PAIR])
            );
        end
    endgenerate

    // INTEGRATORS
    genvar tone;
    generate
        for (tone = 0; tone < TONES; tone = tone + 1) begin : tone_sum
            mru_integrator u_integrator (
                .core_clk      (core_clk),
                .tone_clk      (tone_clk[tone]),
                .core_rst_n    (core_reset_n),
                .weight_word   (weight_word[16*tone +: 16]),
                .weight_load   (weight_load),
                .weight_swap   (weight_swap),
                .mix_i         (mix_i[14*tone +: 14]),
                .mix_q         (mix_q[14*tone +: 14]),
                .clear         (integrator_clear),
                .add           ((tone % 2 == 0) ? integrator_add_even : integrator_add_odd),
                .snapshot_load (snapshot_load),
                .snapshot      (snapshot[32*tone +: 32])
            );
        end
    endgenerate

endmodule
