// Shift test of the top netlist with its four lane netlists, in scan shift mode
`timescale 1ns / 1ps

module scan_shift_tb;

    logic        clk;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    // Scan shift: test mode and scan enable held, resets released, the TAP held in reset
    ascella_rmi dut (
        .clk(clk),
        .rst_n(1'b1),
        .smp_valid(1'b0),
        .smp_ready(),
        .smp_i(12'd0),
        .smp_q(12'd0),
        .smp_last(1'b0),
        .res_valid(),
        .res_ready(1'b0),
        .res_mag(),
        .res_hyp(),
        .res_cell(),
        .cfg_clk(1'b0),
        .cfg_rst_n(1'b1),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(8'd0),
        .cfg_wdata(16'd0),
        .cfg_ack(),
        .cfg_rdata(),
        .tck(1'b0),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(),
        .trst_n(1'b0),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .bus_in(145'd0),
        .bus_out()
    );

    scan_shifter #(.CHAINS(20)) u_shifter (
        .clk(clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
