`timescale 1ns/1ps
// Scan shift workload of the top for power and IR drop: random data through all 20 chains
module top_shift_power_tb;

    localparam int FILL_CYCLES = 800;
    localparam int RUN_CYCLES = 1000;

    real period_ns = 40.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [19:0] scan_in = 20'd0;

    initial begin
        // Sign-off hands every run the functional period, which shift does not use
        void'($value$plusargs("shift_period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    // The register port's domain runs on clk in test mode, and the TAP, which is not scanned, stays in reset
    ascella_rmi dut (
        .clk(clk),
        .rst_n(rst_n),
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
        .cfg_rst_n(rst_n),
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
        .scan_out(),
        .scan_en(scan_en),
        .test_mode(1'b1),
        .bus_in(145'd0),
        .bus_out()
    );

    // The tester drives scan data away from the capturing edge
    always @(negedge clk)
        if (scan_en)
            scan_in <= 20'($urandom);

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
