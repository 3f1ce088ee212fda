// Packet execution: memory writes, NCO writes, readout starts and the startup hold.
module mru_config #(
    parameter TONES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // STREAM GATE
    input  wire                 all_lanes_up,
    input  wire                 window_open,
    input  wire                 results_waiting,
    output wire                 seq_enable,

    // DECODED PACKET
    input  wire                 cmd_valid,
    input  wire [3:0]           cmd_kind,
    input  wire [6:0]           cmd_field_a,
    input  wire [6:0]           cmd_field_b,
    input  wire                 cmd_phase,
    input  wire [127:0]         cmd_data,

    // READOUT START
    output reg                  start_valid,
    output reg  [6:0]           start_tag,
    output reg  [8*TONES-1:0]   start_mask,

    // WEIGHT MEMORY WRITE
    output reg  [3:0]           weight_write,    // one per lane pair
    output reg  [7:0]           weight_addr,
    output reg  [127:0]         weight_data,

    // RECORD MEMORY WRITE
    output reg  [1:0]           record_write,    // one per pipeline
    output reg  [4:0]           record_addr,
    output reg  [91:0]          record_data,

    // NCO WRITE
    output reg  [7:0]           cfg_write,
    output reg                  cfg_phase,
    output reg  [2:0]           cfg_tone,
    output reg  [31:0]          cfg_data
);

    localparam QUBITS = 8 * TONES;

    localparam KIND_START  = 0;
    localparam KIND_WEIGHT = 1;
    localparam KIND_RECORD = 2;
    localparam KIND_NCO    = 3;

    // STARTUP HOLD
    reg [7:0] startup_count;
    reg       started;

    always @(posedge clk) begin
        if (!rst_n) begin
            startup_count <= 8'd0;
            started       <= 1'b0;
        end else if (!started) begin
            startup_count <= startup_count + 8'd1;
            if (all_lanes_up | (startup_count == 8'd255))
                started <= 1'b1;
        end
    end

    // STREAM GATE
    // The stream stays closed from a readout start until its window has closed and its results
    // have been sent, so every packet that reaches this unit is executed at once. The start is
    // passed on one cycle before the window flag rises, which start_valid covers.
    assign seq_enable = started & ~window_open & ~results_waiting & ~start_valid;

    // RECORD ADDRESS
    wire [5:0] record_qubit = cmd_field_a[5:0];
    reg  [2:0] record_lane;
    reg  [2:0] record_base;        // low bits of lane x TONES
    integer    lane;
    integer    base;

    always @(*) begin
        record_lane = 3'd0;
        record_base = 3'd0;
        for (lane = 1; lane < 8; lane = lane + 1) begin
            base = lane * TONES;
            if ({26'd0, record_qubit} >= base) begin
                record_lane = lane[2:0];
                record_base = base[2:0];
            end
        end
    end

    wire [2:0] record_tone     = record_qubit[2:0] - record_base;
    wire       record_in_range  = {26'd0, record_qubit} < QUBITS;

    // NCO TARGET
    wire [2:0] nco_lane = cmd_field_a[2:0];
    wire [2:0] nco_tone = cmd_field_b[2:0];
    wire       nco_in_range = {29'd0, nco_tone} < TONES;

    // EXECUTE
    always @(posedge clk) begin
        if (!rst_n) begin
            start_valid  <= 1'b0;
            weight_write <= 4'd0;
            record_write <= 2'd0;
            cfg_write    <= 8'd0;
        end else begin
            start_valid  <= cmd_valid & cmd_kind[KIND_START];
            weight_write <= {4{cmd_valid & cmd_kind[KIND_WEIGHT]}} & (4'd1 << cmd_field_a[2:1]);
            record_write <= {2{cmd_valid & cmd_kind[KIND_RECORD] & record_in_range}} & (2'd1 << record_lane[2]);
            cfg_write    <= {8{cmd_valid & cmd_kind[KIND_NCO] & nco_in_range}} & (8'd1 << nco_lane);
        end
    end

    always @(posedge clk) begin
        if (cmd_valid & cmd_kind[KIND_START]) begin
            start_tag  <= cmd_field_a;
            start_mask <= cmd_data[QUBITS-1:0];
        end
        if (cmd_valid & cmd_kind[KIND_WEIGHT]) begin
            weight_addr <= {cmd_field_b[6:0], cmd_field_a[0]};
            weight_data <= cmd_data;
        end
        if (cmd_valid & cmd_kind[KIND_RECORD]) begin
            record_addr <= {record_lane[1:0], record_tone};
            record_data <= cmd_data[91:0];
        end
        if (cmd_valid & cmd_kind[KIND_NCO]) begin
            cfg_phase <= cmd_phase;
            cfg_tone  <= nco_tone;
            cfg_data  <= cmd_data[31:0];
        end
    end

endmodule
