`timescale 1ns/1ps
// Scan shift workload of the lane for power and IR drop: random data through all five chains
module lane_shift_power_tb;

    localparam int FILL_CYCLES = 800;
    localparam int RUN_CYCLES = 1000;

    real period_ns = 40.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [4:0] scan_in = 5'd0;

    initial begin
        // Sign-off hands every run the functional period, which shift does not use
        void'($value$plusargs("shift_period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    rmi_lane dut (
        .clk(clk),
        .rst_n(rst_n),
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
        .scan_out(),
        .scan_en(scan_en),
        .test_mode(1'b1)
    );

    // The tester drives scan data away from the capturing edge
    always @(negedge clk)
        if (scan_en)
            scan_in <= 5'($urandom);

    // Reset, fill the chains, then the measured window
    initial begin
        repeat (4)
            @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);
        #1 scan_en = 1'b1;
        repeat (FILL_CYCLES)
            @(posedge clk);
        $display("FIGURE shift_start_ns %0d", longint'($realtime));
        repeat (RUN_CYCLES)
            @(posedge clk);
        $display("FIGURE shift_end_ns %0d", longint'($realtime));
        $display("BENCH PASS");
        $finish;
    end

endmodule
