// Weight memory of one lane pair and the segment stream to its two lanes.
module mru_weight_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         reset_hold_n,

    // WINDOW EVENTS
    input  wire         arm_pulse,
    input  wire         release_pulse,
    input  wire         window_open,
    input  wire [1:0]   lane_select,    // lanes of the pair that take part in the window

    // CONFIGURATION WRITE
    input  wire         write,
    input  wire [7:0]   write_addr,
    input  wire [127:0] write_data,

    // LANE PAIR BUS
    output reg  [127:0] wgt_data,
    output reg  [1:0]   wgt_load        // bit 0 even lane, bit 1 odd lane
);

    // Segment n+1 words leave the memory 8 cycles apart, the first at window cycle 8, so each
    // lane sees wgt_load in cycles R+8n+10 (even) and R+8n+11 (odd).
    localparam [9:0] STREAM_LAST = 10'd1017;

    // EVENT REGISTERS
    reg arm_seen;
    reg release_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            arm_seen     <= 1'b0;
            release_seen <= 1'b0;
        end else begin
            arm_seen     <= arm_pulse;
            release_seen <= release_pulse;
        end
    end

    // SEGMENT 0 AT ARMING
    reg first_odd;

    always @(posedge clk) begin
        if (!rst_n)
            first_odd <= 1'b0;
        else
            first_odd <= arm_seen;
    end

    // SEGMENT STREAM
    // The counter holds the window cycle, zero at R.
    reg        streaming;
    reg [9:0]  window_cycle;

    always @(posedge clk) begin
        if (!rst_n) begin
            streaming    <= 1'b0;
            window_cycle <= 10'd0;
        end else if (release_seen) begin
            streaming    <= 1'b1;
            window_cycle <= 10'd0;
        end else if (streaming) begin
            window_cycle <= window_cycle + 10'd1;
            if (!window_open | (window_cycle == STREAM_LAST))
                streaming <= 1'b0;
        end
    end

    wire stream_read = streaming & window_open & (window_cycle[9:3] != 7'd0) & (window_cycle[2:1] == 2'b00);

    // MEMORY PORT
    // Configuration writes only come while no window is open, so they never meet a read.
    wire       read      = arm_seen | first_odd | stream_read;
    wire [7:0] read_addr = stream_read ? {window_cycle[9:3], window_cycle[0]} : {7'd0, first_odd};
    wire [127:0] read_data;

    mru_sram_256x128 u_sram (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .reset_hold_n (reset_hold_n),
        .ce           (write | read),
        .we           (write),
        .addr         (write ? write_addr : read_addr),
        .wdata        (write_data),
        .rdata        (read_data)
    );

    // READ DATA REGISTER
    reg       read_even;
    reg       read_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_even <= 1'b0;
            read_odd  <= 1'b0;
            wgt_load  <= 2'b00;
        end else begin
            read_even <= read & ~read_addr[0];
            read_odd  <= read & read_addr[0];
            wgt_load  <= {read_odd, read_even} & lane_select;
        end
    end

    always @(posedge clk) begin
        if (read_even | read_odd)
            wgt_data <= read_data;
    end

endmodule
