// Pin timing cases of the checking memory and clock gate models, each with its expected outcome.
`timescale 1ps/1ps

module model_check_tb;

    localparam int CORE_PERIOD = 941;
    localparam int FIRST_EDGE = 470;

    logic clk = 1'b0;

    always begin
        #470 clk = 1'b1;
        #471 clk = 1'b0;
    end

    function automatic longint edge_at(int k);
        return FIRST_EDGE + longint'(k) * CORE_PERIOD;
    endfunction

    task automatic at(longint t);
        #(t - $time);
    endtask

    // MEMORY ON THE FREE CLOCK
    logic        ce = 1'b0;
    logic        we = 1'b0;
    logic [7:0]  addr = '0;
    logic [63:0] wd = '0;
    wire  [63:0] rd;

    fakeram_256x64 u_memory (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

    // MEMORY BEHIND A CLOCK GATE
    logic        gate_enable = 1'b0;
    logic [4:0]  gated_addr = '0;
    wire         gated_clk;
    wire  [45:0] gated_rd;

    ICGx1_ASAP7_75t_R u_gate (
        .GCLK (gated_clk),
        .ENA  (gate_enable),
        .SE   (1'b0),
        .CLK  (clk)
    );

    fakeram_32x46 u_gated_memory (
        .clk     (gated_clk),
        .ce_in   (1'b1),
        .we_in   (1'b0),
        .addr_in (gated_addr),
        .wd_in   (46'd0),
        .rd_out  (gated_rd)
    );

    // WORDS
    logic [63:0] stored [256];
    logic [45:0] gated_stored [32];
    int          failures = 0;
    int          cases = 0;

    task automatic load();
        for (int a = 0; a < 256; a++) begin
            stored[a] = {32'(a * 2654435761), 32'(a + 1)};
            u_memory.u_check.memory[a] = stored[a];
        end
        for (int a = 0; a < 32; a++) begin
            gated_stored[a] = 46'(a * 40503 + 7);
            u_gated_memory.u_check.memory[a] = gated_stored[a];
        end
    endtask

    // Every word must match the copy, except that the words listed must be unknown.
    task automatic expect_words(string name, int unknown [$], int gated_unknown [$], bit good = 1'b1);
        bit ok = good;
        for (int a = 0; a < 256; a++) begin
            automatic bit lost = a inside {unknown};
            if (lost ? u_memory.u_check.memory[a] !== 64'bx : u_memory.u_check.memory[a] !== stored[a])
                ok = 1'b0;
        end
        for (int a = 0; a < 32; a++) begin
            automatic bit lost = a inside {gated_unknown};
            if (lost ? u_gated_memory.u_check.memory[a] !== 46'bx : u_gated_memory.u_check.memory[a] !== gated_stored[a])
                ok = 1'b0;
        end
        $display("memory model check %0s: %0s", name, ok ? "PASS" : "FAIL");
        cases++;
        if (!ok)
            failures++;
        load();
    endtask

    // CASES
    // Case n runs around edge 4n + 2, with the pins set up in the edge before.
    initial begin
        bit seen;
        int k;
        load();

        // write and read back, pins changed mid-cycle
        k = 2;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; we = 1'b1; addr = 8'd3; wd = 64'h0123_4567_89AB_CDEF;
        at(edge_at(k) + 300);
        we = 1'b0;
        at(edge_at(k + 1) + 300);
        ce = 1'b0;
        stored[3] = 64'h0123_4567_89AB_CDEF;
        expect_words("write then read", {}, {}, rd === 64'h0123_4567_89AB_CDEF);

        // pins from registers in the time step of the edge: a clock-to-output, no hold violation
        k = 6;
        at(edge_at(k - 1));
        ce <= 1'b1; we <= 1'b1; addr <= 8'd4; wd <= 64'hFEDC_BA98_7654_3210;
        at(edge_at(k));
        ce <= 1'b0; we <= 1'b0; addr <= 8'd9; wd <= '0;
        at(edge_at(k) + 300);
        stored[4] = 64'hFEDC_BA98_7654_3210;
        expect_words("pins change in the edge's time step", {}, {});

        // chip enable falls 20 ps before a read edge
        k = 10;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; addr = 8'd17;
        at(edge_at(k) - 20);
        ce = 1'b0;
        at(edge_at(k) + 300);
        expect_words("ce falls 20 ps before a read", {17}, {}, rd === 64'bx);

        // address moves 30 ps before a read edge, so the old and new rows are both disturbed
        k = 14;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; addr = 8'd20;
        at(edge_at(k) - 30);
        addr = 8'd21;
        at(edge_at(k) + 300);
        ce = 1'b0;
        expect_words("address moves 30 ps before a read", {20, 21}, {});

        // write data 40 ps before a write edge, then 60 ps before
        k = 18;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; we = 1'b1; addr = 8'd30; wd = 64'd1;
        at(edge_at(k) - 40);
        wd = 64'd2;
        at(edge_at(k) + 300);
        ce = 1'b0; we = 1'b0;
        expect_words("write data 40 ps before a write", {30}, {});

        k = 22;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; we = 1'b1; addr = 8'd31; wd = 64'd1;
        at(edge_at(k) - 60);
        wd = 64'd2;
        at(edge_at(k) + 300);
        ce = 1'b0; we = 1'b0;
        stored[31] = 64'd2;
        expect_words("write data 60 ps before a write", {}, {});

        // write data that moves before a read edge is no hazard
        k = 26;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; addr = 8'd32;
        at(edge_at(k) - 40);
        wd = 64'd5;
        at(edge_at(k) + 300);
        ce = 1'b0;
        expect_words("write data 40 ps before a read", {}, {}, rd === stored[32]);

        // chip enable falls 20 ps after an edge that reads
        k = 30;
        at(edge_at(k - 1) + 300);
        ce = 1'b1; addr = 8'd40;
        at(edge_at(k) + 20);
        ce = 1'b0;
        at(edge_at(k) + 300);
        expect_words("ce falls 20 ps after a read", {40}, {});

        // gate enable falls inside the gate's setup (35.6 ps): the gated clock is unknown for
        // the cycle, and the memory behind the gate loses the addressed word
        k = 34;
        at(edge_at(k - 1) + 300);
        gate_enable = 1'b1; gated_addr = 5'd6;
        at(edge_at(k) - 20);
        gate_enable = 1'b0;
        at(edge_at(k) + 100);
        seen = gated_clk === 1'bx;
        at(edge_at(k) + 600);
        expect_words("gate enable falls 20 ps before the edge", {}, {6}, seen && gated_clk === 1'b0);

        // the same fall outside the setup window
        k = 38;
        at(edge_at(k - 1) + 300);
        gate_enable = 1'b1; gated_addr = 5'd7;
        at(edge_at(k) - 40);
        gate_enable = 1'b0;
        at(edge_at(k) + 100);
        expect_words("gate enable falls 40 ps before the edge", {}, {}, gated_clk === 1'b0);

        // a rise 40 ps before the edge is inside the rise setup (44.9 ps)
        k = 42;
        at(edge_at(k) - 40);
        gate_enable = 1'b1; gated_addr = 5'd8;
        at(edge_at(k) + 100);
        seen = gated_clk === 1'bx;
        at(edge_at(k) + 300);
        gate_enable = 1'b0;
        expect_words("gate enable rises 40 ps before the edge", {}, {8}, seen);

        // gate enable from a register: the gated clock runs for exactly the enabled cycle
        k = 46;
        at(edge_at(k - 1));
        gate_enable <= 1'b1;
        gated_addr <= 5'd9;
        at(edge_at(k));
        gate_enable <= 1'b0;
        at(edge_at(k) + 100);
        seen = gated_clk === 1'b1;
        at(edge_at(k + 1) + 100);
        expect_words("gate enable from a register", {}, {}, seen && gated_clk === 1'b0 && gated_rd === gated_stored[9]);

        if (failures == 0)
            $display("memory model check: PASS, %0d cases", cases);
        else
            $error("memory model check: FAIL, %0d of %0d cases", failures, cases);
        $finish;
    end

endmodule
