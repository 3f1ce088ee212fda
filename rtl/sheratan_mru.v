// Top level of the mid-circuit readout unit: eight lane partitions and the shared decision logic.
module sheratan_mru #(
    parameter TONES       = 8,
    parameter SCAN_CHAINS = 68
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire [7:0]             lane_rclk,
    input  wire [7:0]             lane_rst_n,
    input  wire [95:0]            rx_i,
    input  wire [95:0]            rx_q,
    input  wire [7:0]             rx_marker,
    input  wire [7:0]             rx_valid,
    input  wire [63:0]            seq_data,
    input  wire                   seq_valid,
    output wire                   seq_ready,
    output wire [31:0]            res_data,
    output wire                   res_valid,
    input  wire                   res_ready,
    output wire [8*TONES-1:0]     tone_cut,
    input  wire                   scan_clk,
    input  wire                   scan_mode,
    input  wire                   scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SCAN_CHAINS-1:0] scan_in,       // bits 67:64 are the top's chains, stitched later
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam QUBITS = 8 * TONES;
    localparam HALF   = 4 * TONES;

    // Reset pipeline taps
    localparam RESET_SEQ_RX     = 0;
    localparam RESET_CONFIG     = 1;
    localparam RESET_DESKEW     = 2;
    localparam RESET_FETCH      = 3;
    localparam RESET_GATHER     = 7;
    localparam RESET_LIKELIHOOD = 9;
    localparam RESET_DECISION   = 11;
    localparam RESET_RESULT_TX  = 12;
    localparam RESET_UNITS      = 13;

    // CLOCK
    wire clk;

    mru_clock_mux u_clock_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk)
    );

    // RESET
    wire                   sync_rst_n;
    wire                   port_hold_n;
    wire [RESET_UNITS-1:0] unit_rst_n;
    wire [7:0]             lane_core_rst_n;

    mru_reset_ctrl #(
        .UNITS (RESET_UNITS)
    ) u_reset_ctrl (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .sync_rst_n  (sync_rst_n),
        .port_hold_n (port_hold_n),
        .unit_rst_n  (unit_rst_n),
        .lane_rst_n  (lane_core_rst_n)
    );

    // PORT HOLD IN RESET
    // The synchronous resets reach the port flops only through the reset pipeline, so a hold
    // that falls with core_rst_n keeps the ports low until they do.
    wire              seq_ready_flop;
    wire              res_valid_flop;
    wire [QUBITS-1:0] tone_cut_flop;

    assign seq_ready = seq_ready_flop & port_hold_n;
    assign res_valid = res_valid_flop & port_hold_n;
    assign tone_cut  = tone_cut_flop & {QUBITS{port_hold_n}};

    // SCAN
    // The top's own chains are stitched in the layout.
    assign scan_out[SCAN_CHAINS-1:64] = {(SCAN_CHAINS-64){1'b0}};

    // LANE SIGNALS
    wire [7:0]       ctl_arm;
    wire [7:0]       ctl_rehunt;
    wire [7:0]       ctl_release;
    wire [7:0]       ctl_stop;
    wire [QUBITS-1:0] ctl_tone_active;
    wire [7:0]       cfg_write;
    wire             cfg_phase;
    wire [2:0]       cfg_tone;
    wire [31:0]      cfg_data;
    wire [127:0]     wgt_data_0;
    wire [127:0]     wgt_data_1;
    wire [127:0]     wgt_data_2;
    wire [127:0]     wgt_data_3;
    wire [7:0]       wgt_load;
    wire [7:0]       snap_req;
    wire [255:0]     snap_data;
    wire [7:0]       snap_valid;
    wire [7:0]       sts_lane_up;
    wire [7:0]       sts_marker_ready;
    wire [7:0]       sts_error;

    // SEQUENCER
    wire         seq_enable;
    wire         cmd_valid;
    wire [3:0]   cmd_kind;
    wire [6:0]   cmd_field_a;
    wire [6:0]   cmd_field_b;
    wire         cmd_phase;
    wire [127:0] cmd_data;

    mru_seq_rx u_seq_rx (
        .clk         (clk),
        .rst_n       (unit_rst_n[RESET_SEQ_RX]),
        .enable      (seq_enable),
        .seq_data    (seq_data),
        .seq_valid   (seq_valid),
        .seq_ready   (seq_ready_flop),
        .cmd_valid   (cmd_valid),
        .cmd_kind    (cmd_kind),
        .cmd_field_a (cmd_field_a),
        .cmd_field_b (cmd_field_b),
        .cmd_phase   (cmd_phase),
        .cmd_data    (cmd_data)
    );

    // CONFIGURATION
    wire [7:0]        lane_up;
    wire              window_open;
    wire              results_waiting;
    wire              start_valid;
    wire [6:0]        start_tag;
    wire [QUBITS-1:0] start_mask;
    wire [3:0]        weight_write;
    wire [7:0]        weight_addr;
    wire [127:0]      weight_data;
    wire [1:0]        record_write;
    wire [4:0]        record_addr;
    wire [91:0]       record_data;

    mru_config #(
        .TONES (TONES)
    ) u_config (
        .clk             (clk),
        .rst_n           (unit_rst_n[RESET_CONFIG]),
        .all_lanes_up    (&lane_up),
        .window_open     (window_open),
        .results_waiting (results_waiting),
        .seq_enable      (seq_enable),
        .cmd_valid       (cmd_valid),
        .cmd_kind        (cmd_kind),
        .cmd_field_a     (cmd_field_a),
        .cmd_field_b     (cmd_field_b),
        .cmd_phase       (cmd_phase),
        .cmd_data        (cmd_data),
        .start_valid     (start_valid),
        .start_tag       (start_tag),
        .start_mask      (start_mask),
        .weight_write    (weight_write),
        .weight_addr     (weight_addr),
        .weight_data     (weight_data),
        .record_write    (record_write),
        .record_addr     (record_addr),
        .record_data     (record_data),
        .cfg_write       (cfg_write),
        .cfg_phase       (cfg_phase),
        .cfg_tone        (cfg_tone),
        .cfg_data        (cfg_data)
    );

    // DESKEW
    wire       arm_pulse;
    wire       release_pulse;
    wire [7:0] error_lanes;
    wire [7:0] lane_fail;
    wire [7:0] window_lanes;

    mru_deskew #(
        .TONES (TONES)
    ) u_deskew (
        .clk              (clk),
        .rst_n            (unit_rst_n[RESET_DESKEW]),
        .sts_marker_ready (sts_marker_ready),
        .sts_lane_up      (sts_lane_up),
        .sts_error        (sts_error),
        .lane_up          (lane_up),
        .start_valid      (start_valid),
        .start_mask       (start_mask),
        .window_open      (window_open),
        .arm_pulse        (arm_pulse),
        .release_pulse    (release_pulse),
        .error_lanes      (error_lanes),
        .lane_fail        (lane_fail),
        .window_lanes     (window_lanes),
        .ctl_arm          (ctl_arm),
        .ctl_rehunt       (ctl_rehunt),
        .ctl_release      (ctl_release),
        .ctl_stop         (ctl_stop)
    );

    // WEIGHT FETCH
    mru_weight_fetch u_weight_fetch_0 (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_FETCH]),
        .scan_mode     (scan_mode),
        .reset_hold_n  (sync_rst_n),
        .arm_pulse     (arm_pulse),
        .release_pulse (release_pulse),
        .window_open   (window_open),
        .lane_select   (window_lanes[1:0]),
        .write         (weight_write[0]),
        .write_addr    (weight_addr),
        .write_data    (weight_data),
        .wgt_data      (wgt_data_0),
        .wgt_load      (wgt_load[1:0])
    );

    mru_weight_fetch u_weight_fetch_1 (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_FETCH+1]),
        .scan_mode     (scan_mode),
        .reset_hold_n  (sync_rst_n),
        .arm_pulse     (arm_pulse),
        .release_pulse (release_pulse),
        .window_open   (window_open),
        .lane_select   (window_lanes[3:2]),
        .write         (weight_write[1]),
        .write_addr    (weight_addr),
        .write_data    (weight_data),
        .wgt_data      (wgt_data_1),
        .wgt_load      (wgt_load[3:2])
    );

    mru_weight_fetch u_weight_fetch_2 (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_FETCH+2]),
        .scan_mode     (scan_mode),
        .reset_hold_n  (sync_rst_n),
        .arm_pulse     (arm_pulse),
        .release_pulse (release_pulse),
        .window_open   (window_open),
        .lane_select   (window_lanes[5:4]),
        .write         (weight_write[2]),
        .write_addr    (weight_addr),
        .write_data    (weight_data),
        .wgt_data      (wgt_data_2),
        .wgt_load      (wgt_load[5:4])
    );

    mru_weight_fetch u_weight_fetch_3 (
        .clk           (clk),
        .rst_n         (unit_rst_n[RESET_FETCH+3]),
        .scan_mode     (scan_mode),
        .reset_hold_n  (sync_rst_n),
        .arm_pulse     (arm_pulse),
        .release_pulse (release_pulse),
        .window_open   (window_open),
        .lane_select   (window_lanes[7:6]),
        .write         (weight_write[3]),
        .write_addr    (weight_addr),
        .write_data    (weight_data),
        .wgt_data      (wgt_data_3),
        .wgt_load      (wgt_load[7:6])
    );

    // DECISION
    wire [QUBITS-1:0] pending;
    wire              error_write;
    wire [QUBITS-1:0] error_mask;

    wire        result_valid_0;
    wire        result_value_0;
    wire        result_error_0;
    wire [5:0]  result_qubit_0;
    wire [4:0]  result_stride_0;
    wire        lane_done_0;
    wire [2:0]  done_lane_0;
    wire        stride_done_0;
    wire        result_valid_1;
    wire        result_value_1;
    wire        result_error_1;
    wire [5:0]  result_qubit_1;
    wire [4:0]  result_stride_1;
    wire        lane_done_1;
    wire [2:0]  done_lane_1;
    wire        stride_done_1;

    mru_decision #(
        .TONES (TONES)
    ) u_decision (
        .clk             (clk),
        .rst_n           (unit_rst_n[RESET_DECISION]),
        .start_valid     (start_valid),
        .start_mask      (start_mask),
        .error_lanes     (error_lanes),
        .result_valid_0  (result_valid_0),
        .result_qubit_0  (result_qubit_0),
        .result_valid_1  (result_valid_1),
        .result_qubit_1  (result_qubit_1),
        .window_open     (window_open),
        .pending         (pending),
        .error_write     (error_write),
        .error_mask      (error_mask),
        .tone_cut        (tone_cut_flop),
        .ctl_tone_active (ctl_tone_active)
    );

    // LIKELIHOOD PIPELINE 0, LANES 0 TO 3
    wire        evaluate_0;
    wire        snap_error_0;
    wire [1:0]  snap_lane_0;
    wire [2:0]  snap_tone_0;
    wire [4:0]  snap_stride_0;
    wire [31:0] snapshot_0;
    wire        snap_lane_last_0;
    wire        snap_stride_last_0;
    wire        record_read_0;
    wire [4:0]  record_read_addr_0;

    mru_gather #(
        .TONES (TONES),
        .DELAY (1)
    ) u_gather_0 (
        .clk             (clk),
        .rst_n           (unit_rst_n[RESET_GATHER]),
        .release_pulse   (release_pulse),
        .window_open     (window_open),
        .lane_select     (window_lanes[3:0]),
        .lane_fail       (lane_fail[3:0]),
        .pending         (pending[HALF-1:0]),
        .snap_req        (snap_req[3:0]),
        .snap_data       (snap_data[127:0]),
        .snap_valid      (snap_valid[3:0]),
        .record_read     (record_read_0),
        .record_addr     (record_read_addr_0),
        .out_evaluate    (evaluate_0),
        .out_error       (snap_error_0),
        .out_lane        (snap_lane_0),
        .out_tone        (snap_tone_0),
        .out_stride      (snap_stride_0),
        .out_snapshot    (snapshot_0),
        .out_lane_last   (snap_lane_last_0),
        .out_stride_last (snap_stride_last_0)
    );

    mru_likelihood #(
        .TONES     (TONES),
        .LANE_BASE (0)
    ) u_likelihood_0 (
        .clk               (clk),
        .rst_n             (unit_rst_n[RESET_LIKELIHOOD]),
        .scan_mode         (scan_mode),
        .reset_hold_n      (sync_rst_n),
        .record_write      (record_write[0]),
        .record_write_addr (record_addr),
        .record_write_data (record_data),
        .record_read       (record_read_0),
        .record_read_addr  (record_read_addr_0),
        .in_evaluate       (evaluate_0),
        .in_error          (snap_error_0),
        .in_lane           (snap_lane_0),
        .in_tone           (snap_tone_0),
        .in_stride         (snap_stride_0),
        .in_snapshot       (snapshot_0),
        .in_lane_last      (snap_lane_last_0),
        .in_stride_last    (snap_stride_last_0),
        .result_valid      (result_valid_0),
        .result_value      (result_value_0),
        .result_error      (result_error_0),
        .result_qubit      (result_qubit_0),
        .result_stride     (result_stride_0),
        .lane_done         (lane_done_0),
        .done_lane         (done_lane_0),
        .stride_done       (stride_done_0)
    );

    // LIKELIHOOD PIPELINE 1, LANES 4 TO 7
    wire        evaluate_1;
    wire        snap_error_1;
    wire [1:0]  snap_lane_1;
    wire [2:0]  snap_tone_1;
    wire [4:0]  snap_stride_1;
    wire [31:0] snapshot_1;
    wire        snap_lane_last_1;
    wire        snap_stride_last_1;
    wire        record_read_1;
    wire [4:0]  record_read_addr_1;

    mru_gather #(
        .TONES (TONES),
        .DELAY (0)
    ) u_gather_1 (
        .clk             (clk),
        .rst_n           (unit_rst_n[RESET_GATHER+1]),
        .release_pulse   (release_pulse),
        .window_open     (window_open),
        .lane_select     (window_lanes[7:4]),
        .lane_fail       (lane_fail[7:4]),
        .pending         (pending[QUBITS-1:HALF]),
        .snap_req        (snap_req[7:4]),
        .snap_data       (snap_data[255:128]),
        .snap_valid      (snap_valid[7:4]),
        .record_read     (record_read_1),
        .record_addr     (record_read_addr_1),
        .out_evaluate    (evaluate_1),
        .out_error       (snap_error_1),
        .out_lane        (snap_lane_1),
        .out_tone        (snap_tone_1),
        .out_stride      (snap_stride_1),
        .out_snapshot    (snapshot_1),
        .out_lane_last   (snap_lane_last_1),
        .out_stride_last (snap_stride_last_1)
    );

    mru_likelihood #(
        .TONES     (TONES),
        .LANE_BASE (4)
    ) u_likelihood_1 (
        .clk               (clk),
        .rst_n             (unit_rst_n[RESET_LIKELIHOOD+1]),
        .scan_mode         (scan_mode),
        .reset_hold_n      (sync_rst_n),
        .record_write      (record_write[1]),
        .record_write_addr (record_addr),
        .record_write_data (record_data),
        .record_read       (record_read_1),
        .record_read_addr  (record_read_addr_1),
        .in_evaluate       (evaluate_1),
        .in_error          (snap_error_1),
        .in_lane           (snap_lane_1),
        .in_tone           (snap_tone_1),
        .in_stride         (snap_stride_1),
        .in_snapshot       (snapshot_1),
        .in_lane_last      (snap_lane_last_1),
        .in_stride_last    (snap_stride_last_1),
        .result_valid      (result_valid_1),
        .result_value      (result_value_1),
        .result_error      (result_error_1),
        .result_qubit      (result_qubit_1),
        .result_stride     (result_stride_1),
        .lane_done         (lane_done_1),
        .done_lane         (done_lane_1),
        .stride_done       (stride_done_1)
    );

    // RESULTS
    mru_result_tx #(
        .TONES (TONES)
    ) u_result_tx (
        .clk             (clk),
        .rst_n           (unit_rst_n[RESET_RESULT_TX]),
        .start_valid     (start_valid),
        .start_tag       (start_tag),
        .release_pulse   (release_pulse),
        .window_open     (window_open),
        .error_write     (error_write),
        .error_mask      (error_mask),
        .result_valid_0  (result_valid_0),
        .result_value_0  (result_value_0),
        .result_error_0  (result_error_0),
        .result_qubit_0  (result_qubit_0),
        .result_stride_0 (result_stride_0),
        .lane_done_0     (lane_done_0),
        .done_lane_0     (done_lane_0),
        .stride_done_0   (stride_done_0),
        .result_valid_1  (result_valid_1),
        .result_value_1  (result_value_1),
        .result_error_1  (result_error_1),
        .result_qubit_1  (result_qubit_1),
        .result_stride_1 (result_stride_1),
        .lane_done_1     (lane_done_1),
        .done_lane_1     (done_lane_1),
        .stride_done_1   (stride_done_1),
        .res_data        (res_data),
        .res_valid       (res_valid_flop),
        .res_ready       (res_ready),
        .results_waiting (results_waiting)
    );

    // LANE PARTITIONS
    mru_lane u_lane_0 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[0]),
        .lane_rclk        (lane_rclk[0]),
        .lane_rst_n       (lane_rst_n[0]),
        .rx_i             (rx_i[11:0]),
        .rx_q             (rx_q[11:0]),
        .rx_marker        (rx_marker[0]),
        .rx_valid         (rx_valid[0]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:0]),
        .scan_out         (scan_out[7:0]),
        .ctl_arm          (ctl_arm[0]),
        .ctl_rehunt       (ctl_rehunt[0]),
        .ctl_release      (ctl_release[0]),
        .ctl_stop         (ctl_stop[0]),
        .ctl_tone_active  (ctl_tone_active[0*TONES +: TONES]),
        .cfg_write        (cfg_write[0]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_0),
        .wgt_load         (wgt_load[0]),
        .snap_req         (snap_req[0]),
        .snap_data        (snap_data[31:0]),
        .snap_valid       (snap_valid[0]),
        .sts_lane_up      (sts_lane_up[0]),
        .sts_marker_ready (sts_marker_ready[0]),
        .sts_error        (sts_error[0])
    );

    mru_lane u_lane_1 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[1]),
        .lane_rclk        (lane_rclk[1]),
        .lane_rst_n       (lane_rst_n[1]),
        .rx_i             (rx_i[23:12]),
        .rx_q             (rx_q[23:12]),
        .rx_marker        (rx_marker[1]),
        .rx_valid         (rx_valid[1]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:8]),
        .scan_out         (scan_out[15:8]),
        .ctl_arm          (ctl_arm[1]),
        .ctl_rehunt       (ctl_rehunt[1]),
        .ctl_release      (ctl_release[1]),
        .ctl_stop         (ctl_stop[1]),
        .ctl_tone_active  (ctl_tone_active[1*TONES +: TONES]),
        .cfg_write        (cfg_write[1]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_0),
        .wgt_load         (wgt_load[1]),
        .snap_req         (snap_req[1]),
        .snap_data        (snap_data[63:32]),
        .snap_valid       (snap_valid[1]),
        .sts_lane_up      (sts_lane_up[1]),
        .sts_marker_ready (sts_marker_ready[1]),
        .sts_error        (sts_error[1])
    );

    mru_lane u_lane_2 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[2]),
        .lane_rclk        (lane_rclk[2]),
        .lane_rst_n       (lane_rst_n[2]),
        .rx_i             (rx_i[35:24]),
        .rx_q             (rx_q[35:24]),
        .rx_marker        (rx_marker[2]),
        .rx_valid         (rx_valid[2]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:16]),
        .scan_out         (scan_out[23:16]),
        .ctl_arm          (ctl_arm[2]),
        .ctl_rehunt       (ctl_rehunt[2]),
        .ctl_release      (ctl_release[2]),
        .ctl_stop         (ctl_stop[2]),
        .ctl_tone_active  (ctl_tone_active[2*TONES +: TONES]),
        .cfg_write        (cfg_write[2]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_1),
        .wgt_load         (wgt_load[2]),
        .snap_req         (snap_req[2]),
        .snap_data        (snap_data[95:64]),
        .snap_valid       (snap_valid[2]),
        .sts_lane_up      (sts_lane_up[2]),
        .sts_marker_ready (sts_marker_ready[2]),
        .sts_error        (sts_error[2])
    );

    mru_lane u_lane_3 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[3]),
        .lane_rclk        (lane_rclk[3]),
        .lane_rst_n       (lane_rst_n[3]),
        .rx_i             (rx_i[47:36]),
        .rx_q             (rx_q[47:36]),
        .rx_marker        (rx_marker[3]),
        .rx_valid         (rx_valid[3]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:24]),
        .scan_out         (scan_out[31:24]),
        .ctl_arm          (ctl_arm[3]),
        .ctl_rehunt       (ctl_rehunt[3]),
        .ctl_release      (ctl_release[3]),
        .ctl_stop         (ctl_stop[3]),
        .ctl_tone_active  (ctl_tone_active[3*TONES +: TONES]),
        .cfg_write        (cfg_write[3]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_1),
        .wgt_load         (wgt_load[3]),
        .snap_req         (snap_req[3]),
        .snap_data        (snap_data[127:96]),
        .snap_valid       (snap_valid[3]),
        .sts_lane_up      (sts_lane_up[3]),
        .sts_marker_ready (sts_marker_ready[3]),
        .sts_error        (sts_error[3])
    );

    mru_lane u_lane_4 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[4]),
        .lane_rclk        (lane_rclk[4]),
        .lane_rst_n       (lane_rst_n[4]),
        .rx_i             (rx_i[59:48]),
        .rx_q             (rx_q[59:48]),
        .rx_marker        (rx_marker[4]),
        .rx_valid         (rx_valid[4]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[39:32]),
        .scan_out         (scan_out[39:32]),
        .ctl_arm          (ctl_arm[4]),
        .ctl_rehunt       (ctl_rehunt[4]),
        .ctl_release      (ctl_release[4]),
        .ctl_stop         (ctl_stop[4]),
        .ctl_tone_active  (ctl_tone_active[4*TONES +: TONES]),
        .cfg_write        (cfg_write[4]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_2),
        .wgt_load         (wgt_load[4]),
        .snap_req         (snap_req[4]),
        .snap_data        (snap_data[159:128]),
        .snap_valid       (snap_valid[4]),
        .sts_lane_up      (sts_lane_up[4]),
        .sts_marker_ready (sts_marker_ready[4]),
        .sts_error        (sts_error[4])
    );

    mru_lane u_lane_5 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[5]),
        .lane_rclk        (lane_rclk[5]),
        .lane_rst_n       (lane_rst_n[5]),
        .rx_i             (rx_i[71:60]),
        .rx_q             (rx_q[71:60]),
        .rx_marker        (rx_marker[5]),
        .rx_valid         (rx_valid[5]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[47:40]),
        .scan_out         (scan_out[47:40]),
        .ctl_arm          (ctl_arm[5]),
        .ctl_rehunt       (ctl_rehunt[5]),
        .ctl_release      (ctl_release[5]),
        .ctl_stop         (ctl_stop[5]),
        .ctl_tone_active  (ctl_tone_active[5*TONES +: TONES]),
        .cfg_write        (cfg_write[5]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_2),
        .wgt_load         (wgt_load[5]),
        .snap_req         (snap_req[5]),
        .snap_data        (snap_data[191:160]),
        .snap_valid       (snap_valid[5]),
        .sts_lane_up      (sts_lane_up[5]),
        .sts_marker_ready (sts_marker_ready[5]),
        .sts_error        (sts_error[5])
    );

    mru_lane u_lane_6 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[6]),
        .lane_rclk        (lane_rclk[6]),
        .lane_rst_n       (lane_rst_n[6]),
        .rx_i             (rx_i[83:72]),
        .rx_q             (rx_q[83:72]),
        .rx_marker        (rx_marker[6]),
        .rx_valid         (rx_valid[6]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[55:48]),
        .scan_out         (scan_out[55:48]),
        .ctl_arm          (ctl_arm[6]),
        .ctl_rehunt       (ctl_rehunt[6]),
        .ctl_release      (ctl_release[6]),
        .ctl_stop         (ctl_stop[6]),
        .ctl_tone_active  (ctl_tone_active[6*TONES +: TONES]),
        .cfg_write        (cfg_write[6]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_3),
        .wgt_load         (wgt_load[6]),
        .snap_req         (snap_req[6]),
        .snap_data        (snap_data[223:192]),
        .snap_valid       (snap_valid[6]),
        .sts_lane_up      (sts_lane_up[6]),
        .sts_marker_ready (sts_marker_ready[6]),
        .sts_error        (sts_error[6])
    );

    mru_lane u_lane_7 (
        .core_clk         (clk),
        .core_rst_n       (lane_core_rst_n[7]),
        .lane_rclk        (lane_rclk[7]),
        .lane_rst_n       (lane_rst_n[7]),
        .rx_i             (rx_i[95:84]),
        .rx_q             (rx_q[95:84]),
        .rx_marker        (rx_marker[7]),
        .rx_valid         (rx_valid[7]),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[63:56]),
        .scan_out         (scan_out[63:56]),
        .ctl_arm          (ctl_arm[7]),
        .ctl_rehunt       (ctl_rehunt[7]),
        .ctl_release      (ctl_release[7]),
        .ctl_stop         (ctl_stop[7]),
        .ctl_tone_active  (ctl_tone_active[7*TONES +: TONES]),
        .cfg_write        (cfg_write[7]),
        .cfg_phase        (cfg_phase),
        .cfg_tone         (cfg_tone),
        .cfg_data         (cfg_data),
        .wgt_data         (wgt_data_3),
        .wgt_load         (wgt_load[7]),
        .snap_req         (snap_req[7]),
        .snap_data        (snap_data[255:224]),
        .snap_valid       (snap_valid[7]),
        .sts_lane_up      (sts_lane_up[7]),
        .sts_marker_ready (sts_marker_ready[7]),
        .sts_error        (sts_error[7])
    );

endmodule
