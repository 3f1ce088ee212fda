// Memory macro model that checks its pin timing and corrupts the word of a failed access.
module checked_macro #(
    parameter WORDS        = 256,
    parameter ADDRESS_BITS = 8,
    parameter BITS         = 128
) (
    input  wire                    clk,
    input  wire                    ce_in,
    input  wire                    we_in,
    input  wire [ADDRESS_BITS-1:0] addr_in,
    input  wire [BITS-1:0]         wd_in,
    output reg  [BITS-1:0]         rd_out
);

    // PIN TIMING
    // fakeram_256x128.lib, fakeram_32x46.lib and fakeram_256x64.lib (the kit's NLDM views) give
    // 0.050 ns in every entry of the setup_rising and hold_rising tables of ce_in, we_in, addr_in
    // and wd_in against clk, rising and falling. Times are in ps, the unit of files without a
    // timescale.
    localparam real SETUP = 50.0;
    localparam real HOLD  = 50.0;

    reg [BITS-1:0] memory [0:WORDS-1];

    realtime clock_time   = -1.0e9;
    realtime enable_time  = -1.0e9;
    realtime write_time   = -1.0e9;
    realtime address_time = -1.0e9;
    realtime data_time    = -1.0e9;

    reg                    clock_level = 1'b0;
    reg                    accessed;            // the last rising edge may have reached the array
    reg                    accessed_write;
    reg [ADDRESS_BITS-1:0] accessed_address;
    reg [ADDRESS_BITS-1:0] address_level;
    reg [ADDRESS_BITS-1:0] address_before;      // addr_in before its last change
    integer                word;
    reg                    known;

    // A change in the same time step as the edge is a register's own clock-to-output.
    function setup_missed(input realtime changed);
        setup_missed = changed < clock_time && clock_time - changed < SETUP;
    endfunction

    function hold_missed(input realtime changed);
        hold_missed = changed > clock_time && changed - clock_time < HOLD;
    endfunction

    // CORRUPTION
    // Only a word that held something is reported, so the unknown start stays quiet.
    task corrupt(input [ADDRESS_BITS-1:0] address, input [8*40-1:0] cause);
        begin
            if (^address === 1'bx) begin
                known = 1'b0;
                for (word = 0; word < WORDS; word = word + 1) begin
                    known = known || memory[word] !== {BITS{1'bx}};
                    memory[word] = {BITS{1'bx}};
                end
                if (known)
                    $display("%m: %0s at %0t ps with an unknown address, every word corrupted", cause, $realtime);
            end else if (address < WORDS) begin
                if (memory[address] !== {BITS{1'bx}})
                    $display("%m: %0s at %0t ps, word %0d corrupted", cause, $realtime, address);
                memory[address] = {BITS{1'bx}};
            end
        end
    endtask

    // ACCESS AT A CLEAN EDGE
    task access;
        begin
            if (setup_missed(enable_time) || setup_missed(write_time) || setup_missed(address_time)
                    || (accessed_write && setup_missed(data_time))) begin
                corrupt(addr_in, "setup missed");
                if (setup_missed(address_time))
                    corrupt(address_before, "setup missed");
                rd_out <= {BITS{1'bx}};
            end else if (ce_in !== 1'b1 || we_in === 1'bx) begin
                if (accessed_write)
                    corrupt(addr_in, "unknown enable");
                rd_out <= {BITS{1'bx}};
            end else if (we_in) begin
                if (^addr_in === 1'bx)
                    corrupt(addr_in, "write with an unknown address");
                else if (addr_in < WORDS)
                    memory[addr_in] <= wd_in;
            end else begin
                rd_out <= (^addr_in === 1'bx || addr_in >= WORDS) ? {BITS{1'bx}} : memory[addr_in];
            end
        end
    endtask

    // CLOCK
    // A rise from or to an unknown level is a corrupting access of the addressed word.
    always @(clk) begin
        if (clock_level !== 1'b1 && clk !== 1'b0 && clk !== clock_level) begin
            clock_time       = $realtime;
            accessed_address = addr_in;
            if (clk !== 1'b1 || clock_level !== 1'b0) begin
                accessed       = 1'b1;
                accessed_write = 1'b1;
                corrupt(addr_in, "clock unknown");
                rd_out <= {BITS{1'bx}};
            end else begin
                accessed       = ce_in !== 1'b0 || setup_missed(enable_time);
                accessed_write = we_in !== 1'b0 || setup_missed(write_time);
                if (accessed)
                    access;
            end
        end
        clock_level = clk;
    end

    // PINS
    always @(ce_in) begin
        if (hold_missed($realtime)) begin
            corrupt(accessed_address, "ce_in hold missed");
            rd_out <= {BITS{1'bx}};
        end
        enable_time = $realtime;
    end

    always @(we_in) begin
        if (accessed && hold_missed($realtime)) begin
            corrupt(accessed_address, "we_in hold missed");
            rd_out <= {BITS{1'bx}};
        end
        write_time = $realtime;
    end

    always @(addr_in) begin
        if (accessed && hold_missed($realtime)) begin
            corrupt(accessed_address, "addr_in hold missed");
            corrupt(addr_in, "addr_in hold missed");
            rd_out <= {BITS{1'bx}};
        end
        address_time   = $realtime;
        address_before = address_level;
        address_level  = addr_in;
    end

    always @(wd_in) begin
        if (accessed && accessed_write && hold_missed($realtime))
            corrupt(accessed_address, "wd_in hold missed");
        data_time = $realtime;
    end

endmodule
