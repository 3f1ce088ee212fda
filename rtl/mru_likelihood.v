// Test records, log-likelihood and threshold decision for one half of the lanes.
module mru_likelihood #(
    parameter TONES     = 8,
    parameter LANE_BASE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         reset_hold_n,

    // RECORD MEMORY PORT
    input  wire         record_write,
    input  wire [4:0]   record_write_addr,
    input  wire [91:0]  record_write_data,
    input  wire         record_read,
    input  wire [4:0]   record_read_addr,

    // SNAPSHOT
    input  wire         in_evaluate,
    input  wire         in_error,
    input  wire [1:0]   in_lane,
    input  wire [2:0]   in_tone,
    input  wire [4:0]   in_stride,
    input  wire [31:0]  in_snapshot,
    input  wire         in_lane_last,
    input  wire         in_stride_last,

    // RESULT
    output reg          result_valid,
    output reg          result_value,
    output reg          result_error,
    output reg  [5:0]   result_qubit,
    output reg  [4:0]   result_stride,
    output reg          lane_done,
    output reg  [2:0]   done_lane,
    output reg          stride_done
);

    localparam integer COUNT      = TONES;
    localparam integer FIRST      = LANE_BASE;
    localparam [5:0]   TONES_WIDE = COUNT[5:0];
    localparam [2:0]   LANE_FIRST = FIRST[2:0];

    // RECORD MEMORIES
    // Configuration writes only come while no window is open, so they never meet a read.
    wire        port_enable = record_write | record_read;
    wire [4:0]  port_addr   = record_write ? record_write_addr : record_read_addr;
    wire [45:0] odd_data;
    wire [45:0] even_data;

    mru_sram_32x46 u_sram_odd (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .reset_hold_n (reset_hold_n),
        .ce           (port_enable),
        .we           (record_write),
        .addr         (port_addr),
        .wdata        (record_write_data[91:46]),
        .rdata        (odd_data)
    );

    mru_sram_32x46 u_sram_even (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .reset_hold_n (reset_hold_n),
        .ce           (port_enable),
        .we           (record_write),
        .addr         (port_addr),
        .wdata        (record_write_data[45:0]),
        .rdata        (even_data)
    );

    // RECORD REGISTER
    reg [91:0] record;

    always @(posedge clk) begin
        record <= {odd_data, even_data};
    end

    wire signed [15:0] scale      = record[91:76];
    wire signed [19:0] offset     = record[75:56];
    wire        [23:0] upper      = record[55:32];
    wire        [23:0] lower      = record[31:8];
    wire        [3:0]  min_stride = record[7:4];
    wire        [3:0]  max_stride = record[3:0];

    // STAGE 1: PARTIAL PRODUCTS
    // The snapshot is split into bytes, so that each product is a 16 by 8 multiply and the
    // carry-propagate adds fall on both stages alike.
    wire [3:0] stride_index = in_stride[3:0] - 4'd1;

    wire signed [24:0] product_0      = scale * $signed({1'b0, in_snapshot[7:0]});
    wire signed [24:0] product_1      = scale * $signed({1'b0, in_snapshot[15:8]});
    wire signed [24:0] product_2      = scale * $signed({1'b0, in_snapshot[23:16]});
    wire signed [23:0] product_3      = scale * $signed(in_snapshot[31:24]);
    wire signed [25:0] offset_product = offset * $signed({1'b0, in_stride});

    reg signed [24:0] m1_product_0;
    reg signed [24:0] m1_product_1;
    reg signed [24:0] m1_product_2;
    reg signed [23:0] m1_product_3;
    reg signed [25:0] m1_offset;
    reg        [23:0] m1_upper;
    reg        [23:0] m1_lower;
    reg               m1_early;
    reg               m1_final;
    reg               m1_evaluate;
    reg               m1_error;
    reg        [1:0]  m1_lane;
    reg        [2:0]  m1_tone;
    reg        [4:0]  m1_stride;
    reg               m1_lane_last;
    reg               m1_stride_last;

    always @(posedge clk) begin
        m1_product_0 <= product_0;
        m1_product_1 <= product_1;
        m1_product_2 <= product_2;
        m1_product_3 <= product_3;
        m1_offset    <= offset_product;
        m1_upper     <= upper;
        m1_lower     <= lower;
        m1_early     <= stride_index < min_stride;
        m1_final     <= stride_index >= max_stride;
        m1_error     <= in_error;
        m1_lane      <= in_lane;
        m1_tone      <= in_tone;
        m1_stride    <= in_stride;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m1_evaluate    <= 1'b0;
            m1_lane_last   <= 1'b0;
            m1_stride_last <= 1'b0;
        end else begin
            m1_evaluate    <= in_evaluate;
            m1_lane_last   <= in_lane_last;
            m1_stride_last <= in_stride_last;
        end
    end

    // STAGE 2: LIKELIHOOD
    // Adding offset x stride above bit 22 before the shift gives the same floor as adding it after.
    wire signed [47:0] term_0      = {{23{m1_product_0[24]}}, m1_product_0};
    wire signed [47:0] term_1      = {{15{m1_product_1[24]}}, m1_product_1, 8'd0};
    wire signed [47:0] term_2      = {{7{m1_product_2[24]}}, m1_product_2, 16'd0};
    wire signed [47:0] term_3      = {m1_product_3, 24'd0};
    wire signed [47:0] offset_term = {m1_offset, 22'd0};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [47:0] sum = term_0 + term_1 + term_2 + term_3 + offset_term;   // bits 21:0 only carry
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [25:0] m2_likelihood;
    reg        [23:0] m2_upper;
    reg        [23:0] m2_lower;
    reg               m2_early;
    reg               m2_final;
    reg               m2_evaluate;
    reg               m2_error;
    reg        [1:0]  m2_lane;
    reg        [2:0]  m2_tone;
    reg        [4:0]  m2_stride;
    reg               m2_lane_last;
    reg               m2_stride_last;

    always @(posedge clk) begin
        m2_likelihood <= sum[47:22];
        m2_upper      <= m1_upper;
        m2_lower      <= m1_lower;
        m2_early      <= m1_early;
        m2_final      <= m1_final;
        m2_error      <= m1_error;
        m2_lane       <= m1_lane;
        m2_tone       <= m1_tone;
        m2_stride     <= m1_stride;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m2_evaluate    <= 1'b0;
            m2_lane_last   <= 1'b0;
            m2_stride_last <= 1'b0;
        end else begin
            m2_evaluate    <= m1_evaluate;
            m2_lane_last   <= m1_lane_last;
            m2_stride_last <= m1_stride_last;
        end
    end

    // STAGE 3: DECISION
    wire signed [25:0] upper_wide = {{2{m2_upper[23]}}, m2_upper};
    wire signed [25:0] lower_wide = {{2{m2_lower[23]}}, m2_lower};
    wire               at_upper   = m2_likelihood >= upper_wide;
    wire               at_lower   = m2_likelihood <= lower_wide;
    wire               decided    = ~m2_early & (at_upper | at_lower | m2_final);
    wire               value      = at_upper | (~at_lower & ~m2_likelihood[25]);
    wire [2:0]         lane       = LANE_FIRST + {1'b0, m2_lane};
    wire [5:0]         qubit      = lane * TONES_WIDE + {3'd0, m2_tone};

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            lane_done    <= 1'b0;
            stride_done  <= 1'b0;
        end else begin
            result_valid <= m2_evaluate & (m2_error | decided);
            lane_done    <= m2_lane_last;
            stride_done  <= m2_stride_last;
        end
    end

    always @(posedge clk) begin
        result_value  <= ~m2_error & value;
        result_error  <= m2_error;
        result_qubit  <= qubit;
        result_stride <= m2_stride;
        done_lane     <= lane;
    end

endmodule
