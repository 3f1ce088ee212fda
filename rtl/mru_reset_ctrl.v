// Core reset synchronizer and its equal-depth distribution to the units and lanes.
module mru_reset_ctrl #(
    parameter UNITS = 13
) (
    input  wire             clk,
    input  wire             core_rst_n,
    output wire             sync_rst_n,     // memory enable hold, straight from the synchronizer
    output wire             port_hold_n,    // low from core_rst_n falling until the units leave reset
    output wire [UNITS-1:0] unit_rst_n,
    output wire [7:0]       lane_rst_n
);

    // SYNCHRONIZER
    mru_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (sync_rst_n)
    );

    // DISTRIBUTION PIPELINE
    // Every destination sees the release after the same three flops: one common stage near the
    // pin, then two of its own, so that each branch can be placed along its route.
    reg             common_stage;
    reg [UNITS-1:0] unit_stage;
    reg [UNITS-1:0] unit_out;
    reg [7:0]       lane_stage;
    reg [7:0]       lane_out;
    reg             port_stage;
    reg             port_out;

    always @(posedge clk) begin
        common_stage <= sync_rst_n;
        unit_stage   <= {UNITS{common_stage}};
        unit_out     <= unit_stage;
        lane_stage   <= {8{common_stage}};
        lane_out     <= lane_stage;
        port_stage   <= common_stage;
        port_out     <= port_stage;
    end

    assign unit_rst_n = unit_out;
    assign lane_rst_n = lane_out;

    // PORT HOLD
    // A short reset pulse can leave the synchronizer before the pipeline has cleared the port
    // flops, so the hold stays low along every stage until the units leave reset.
    assign port_hold_n = sync_rst_n & common_stage & port_stage & port_out;

endmodule
