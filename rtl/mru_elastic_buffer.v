// Elastic buffer that carries lane samples into the core clock and holds the marker until release.
module mru_elastic_buffer (
    input  wire        lane_clk,
    input  wire        lane_rst_n,
    input  wire [11:0] rx_i,
    input  wire [11:0] rx_q,
    input  wire        rx_marker,
    input  wire        rx_valid,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        arm,
    input  wire        rehunt,
    input  wire        release_window,
    input  wire        stop_window,
    output wire        read_slot,
    output wire        window_start,
    output wire        window_open,
    output wire        slot_first,
    output reg  [11:0] sample_i,
    output reg  [11:0] sample_q,
    output reg         sts_marker_ready,
    output wire        sts_error,
    output reg         sts_lane_up
);

    // Flush states, stepped in Gray order so that the other side reads a state or its
    // neighbour. Only a reset in DONE jumps two bits. The other side may then see RUN or
    // ACK for a cycle, and at worst runs one more round of the handshake. Each side checks
    // the other's pointer as well as its state, because the two can arrive a cycle apart.
    // Bit 0 set means that the side holds a flush open.
    localparam [1:0] RUN   = 2'b00;
    localparam [1:0] FLUSH = 2'b01;
    localparam [1:0] ACK   = 2'b11;
    localparam [1:0] DONE  = 2'b10;

    function [4:0] gray_to_binary;
        input [4:0] gray;
        begin
            gray_to_binary[4] = gray[4];
            gray_to_binary[3] = gray[4] ^ gray[3];
            gray_to_binary[2] = gray[4] ^ gray[3] ^ gray[2];
            gray_to_binary[1] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    function [4:0] binary_to_gray;
        input [4:0] binary;
        begin
            binary_to_gray = binary ^ {1'b0, binary[4:1]};
        end
    endfunction

    // STORAGE AND CROSSING REGISTERS
    reg [24:0] storage [0:15];              // marker, I, Q
    reg  [1:0] core_state;
    reg  [4:0] read_gray;

    // LANE SIDE
    reg [11:0] capture_i;
    reg [11:0] capture_q;
    reg        capture_marker;
    reg        capture_valid;

    always @(posedge lane_clk) begin
        capture_i      <= rx_i;
        capture_q      <= rx_q;
        capture_marker <= rx_marker;
    end

    always @(posedge lane_clk) begin
        if (!lane_rst_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= rx_valid;
    end

    reg  [1:0] lane_state;
    reg  [4:0] write_pointer;
    reg  [4:0] write_gray;
    reg        overflow;
    reg  [1:0] heartbeat;
    wire [1:0] core_state_seen;
    wire [4:0] read_gray_seen;

    mru_sync #(.WIDTH(2)) u_core_state_sync (
        .clk (lane_clk),
        .d   (core_state),
        .q   (core_state_seen)
    );

    mru_sync #(.WIDTH(5)) u_read_pointer_sync (
        .clk (lane_clk),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    wire [4:0] read_seen_pointer = gray_to_binary(read_gray_seen);
    wire [4:0] write_occupancy   = write_pointer - read_seen_pointer;
    wire       write_full        = write_occupancy[4];
    wire       core_flushing     = core_state_seen[0];
    wire       read_zero         = (read_gray_seen == 5'd0);
    wire       lane_run          = (lane_state == RUN);
    wire       lane_write        = lane_rst_n && lane_run && !core_flushing && capture_valid && !write_full;

    always @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            lane_state    <= FLUSH;
            write_pointer <= 5'd0;
            write_gray    <= 5'd0;
            overflow      <= 1'b0;
            heartbeat     <= 2'd0;
        end else begin
            heartbeat <= heartbeat + 2'd1;
            case (lane_state)
                RUN: begin
                    if (core_flushing) begin
                        lane_state    <= FLUSH;
                        write_pointer <= 5'd0;
                        write_gray    <= 5'd0;
                        overflow      <= 1'b0;
                    end else if (capture_valid && write_full) begin
                        overflow <= 1'b1;
                    end else if (capture_valid) begin
                        write_pointer <= write_pointer + 5'd1;
                        write_gray    <= binary_to_gray(write_pointer + 5'd1);
                    end
                end
                FLUSH: begin
                    if (core_flushing && read_zero)
                        lane_state <= ACK;
                end
                ACK: begin
                    if (core_state_seen[1] && read_zero)
                        lane_state <= DONE;
                end
                default: begin
                    if (!core_state_seen[0])
                        lane_state <= RUN;
                    else if (!core_state_seen[1])
                        lane_state <= ACK;  // the core restarted its flush
                end
            endcase
        end
    end

    always @(posedge lane_clk) begin
        if (lane_write)
            storage[write_pointer[3:0]] <= {capture_marker, capture_i, capture_q};
    end

    // Occupancy budget. The check looks one cycle back because a read pointer zeroed by a
    // core flush can arrive a cycle ahead of the core's state and look like a full buffer.
    wire counting = lane_rst_n && lane_run && !core_flushing;

    occupancy_budget: assert property (@(posedge lane_clk)
        $past(counting) && counting |-> $past(write_occupancy) <= 5'd14);

    // CORE SIDE
    reg  [4:0] read_pointer;
    reg        window;
    reg        read_phase;
    reg  [8:0] read_count;
    reg        error_pending;
    reg  [3:0] quiet_cycles;
    reg        heartbeat_last;
    wire [1:0] lane_state_seen;
    wire       overflow_seen;
    wire       heartbeat_seen;
    wire [4:0] write_gray_seen;

    assign sts_error = error_pending;

    mru_sync #(.WIDTH(4)) u_lane_status_sync (
        .clk (core_clk),
        .d   ({lane_state, overflow, heartbeat[1]}),
        .q   ({lane_state_seen, overflow_seen, heartbeat_seen})
    );

    mru_sync #(.WIDTH(5)) u_write_pointer_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    // The head word is read on the core clock. It was written with the write pointer that
    // shows it, and that pointer takes two core edges through its synchronizer, so the
    // word has settled before it is read.
    wire [4:0]  write_seen_pointer = gray_to_binary(write_gray_seen);
    wire [4:0]  read_occupancy     = write_seen_pointer - read_pointer;
    wire        empty              = (read_occupancy == 5'd0);
    wire        two_visible        = (read_occupancy >= 5'd2);
    wire [24:0] head               = storage[read_pointer[3:0]];
    wire        head_marker        = head[24];
    wire        lane_flushing      = lane_state_seen[0];
    wire        write_zero         = (write_gray_seen == 5'd0);
    wire        core_run           = (core_state == RUN);
    wire        lane_dead          = (quiet_cycles == 4'd15);
    wire        accepting          = core_run && !lane_flushing;

    // Read slots
    assign window_start = accepting && !window && arm && release_window && !error_pending;

    wire window_read = accepting && window && read_phase && !stop_window;
    wire last_read   = window_read && (read_count == 9'd511);
    wire underflow   = read_slot && empty;
    wire discard     = accepting && !window && !window_start && !empty && (!arm || !head_marker || rehunt);
    wire advance     = (read_slot && !empty) || discard;
    wire fault       = underflow || overflow_seen || lane_dead;
    wire error_flush = error_pending && !window;

    assign read_slot   = window_start || window_read;
    assign window_open = window;

    // A superset of the read slots, taken from registers alone for the NCO's tone select
    assign slot_first = release_window || (window && read_phase);

    wire marker_ready = accepting && !window && arm && !rehunt && !release_window && !error_pending
                        && !fault && !empty && head_marker && two_visible;

    // Flush handshake and read pointer
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_state    <= FLUSH;
            read_pointer  <= 5'd0;
            read_gray     <= 5'd0;
            window        <= 1'b0;
            read_phase    <= 1'b0;
            read_count    <= 9'd0;
            error_pending <= 1'b0;
        end else begin
            case (core_state)
                RUN: begin
                    if (lane_flushing || error_flush) begin
                        core_state   <= FLUSH;
                        read_pointer <= 5'd0;
                        read_gray    <= 5'd0;
                        window       <= 1'b0;
                        if (lane_flushing)
                            error_pending <= 1'b1;
                    end else begin
                        if (fault)
                            error_pending <= 1'b1;
                        if (advance) begin
                            read_pointer <= read_pointer + 5'd1;
                            read_gray    <= binary_to_gray(read_pointer + 5'd1);
                        end
                        if (window_start) begin
                            window     <= 1'b1;
                            read_phase <= 1'b0;
                            read_count <= 9'd1;
                        end else if (window) begin
                            read_phase <= !read_phase;
                            if (window_read)
                                read_count <= read_count + 9'd1;
                            if (last_read || stop_window)
                                window <= 1'b0;
                        end
                    end
                end
                FLUSH: begin
                    if (lane_flushing && write_zero)
                        core_state <= ACK;
                end
                ACK: begin
                    if (lane_state_seen[1] && write_zero)
                        core_state <= DONE;
                end
                default: begin
                    if (!lane_state_seen[0]) begin
                        core_state    <= RUN;
                        error_pending <= 1'b0;
                    end else if (!lane_state_seen[1]) begin
                        core_state <= ACK;  // the lane restarted its flush
                    end
                end
            endcase
        end
    end

    // Lane clock watch
    // The lane's heartbeat stops with its clock. After 15 quiet core cycles the lane is
    // taken as down, so a stopped lane never looks up.
    always @(posedge core_clk) begin
        heartbeat_last <= heartbeat_seen;
        if (!core_rst_n || !core_run || heartbeat_seen != heartbeat_last)
            quiet_cycles <= 4'd0;
        else if (!lane_dead)
            quiet_cycles <= quiet_cycles + 4'd1;
    end

    // Read data
    always @(posedge core_clk) begin
        if (read_slot) begin
            sample_i <= head[23:12];
            sample_q <= head[11:0];
        end
    end

    // Status
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            sts_marker_ready <= 1'b0;
            sts_lane_up      <= 1'b0;
        end else begin
            sts_marker_ready <= marker_ready;
            sts_lane_up      <= accepting && !error_pending && !fault;
        end
    end

endmodule
