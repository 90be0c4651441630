// Shift test of the lane netlist alone, in scan shift mode
`timescale 1ns / 1ps

module lane_shift_tb;

    logic       clk;
    logic [4:0] scan_in;
    wire  [4:0] scan_out;

    rmi_lane dut (
        .clk(clk),
        .rst_n(1'b1),
        .bcast_valid(1'b0),
        .bcast_first(1'b0),
        .bcast_pass(2'd0),
        .bcast_i(12'd0),
        .bcast_q(12'd0),
        .bcast_ready(),
        .hyp_we(1'b0),
        .hyp_addr(2'd0),
        .hyp_data(16'd0),
        .tbl_we(1'b0),
        .tbl_addr(5'd0),
        .tbl_data(16'd0),
        .mag_ready(1'b0),
        .mag_valid(),
        .mag_cell(),
        .mag_lo(),
        .mag_hi(),
        .mbist_start(1'b0),
        .mbist_done(),
        .mbist_fail(),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(1'b1),
        .test_mode(1'b1)
    );

    scan_shifter #(.CHAINS(5)) u_shifter (
        .clk(clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
