`timescale 1ns/1ps
// Reset run of the final netlists from an unknown start: the control outputs must be known once the resets act
module final_reset_tb;

    localparam real CLK_PERIOD = 8.5;
    localparam real CFG_PERIOD = 40.0;
    localparam real TCK_PERIOD = 50.0;
    localparam real RESET_NS = 400.0;
    localparam int RUN_CYCLES = 400;

    // Clocks
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic tck = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    initial #3.7 forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    initial #11.3 forever #(TCK_PERIOD / 2.0) tck = ~tck;

    // Ports
    logic         rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         trst_n = 1'b0;
    logic [144:0] bus_in = '0;

    wire          smp_ready;
    wire          res_valid;
    wire [15:0]   res_mag;
    wire [3:0]    res_hyp;
    wire [9:0]    res_cell;
    wire          cfg_ack;
    wire [15:0]   cfg_rdata;
    wire          tdo;
    wire [19:0]   scan_out;
    wire [144:0]  bus_out;

    ascella_rmi dut (
        .clk(clk),
        .rst_n(rst_n),
        .smp_valid(1'b0),
        .smp_ready(smp_ready),
        .smp_i(12'd0),
        .smp_q(12'd0),
        .smp_last(1'b0),
        .res_valid(res_valid),
        .res_ready(1'b1),
        .res_mag(res_mag),
        .res_hyp(res_hyp),
        .res_cell(res_cell),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(8'd0),
        .cfg_wdata(16'd0),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .tck(tck),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(tdo),
        .trst_n(trst_n),
        .scan_in(20'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .bus_in(bus_in),
        .bus_out(bus_out)
    );

    // The bus pipe has no reset, so random words keep its flops moving
    always @(posedge clk)
        bus_in <= {17'($urandom), $urandom, $urandom, $urandom, $urandom};

    // Control outputs of the top and of each lane
    wire [3:0] top_controls = {smp_ready, res_valid, cfg_ack, tdo};
    wire [11:0] lane_controls = {
        dut.u_lane0.bcast_ready, dut.u_lane0.mag_valid, dut.u_lane0.mbist_done,
        dut.u_lane1.bcast_ready, dut.u_lane1.mag_valid, dut.u_lane1.mbist_done,
        dut.u_lane2.bcast_ready, dut.u_lane2.mag_valid, dut.u_lane2.mbist_done,
        dut.u_lane3.bcast_ready, dut.u_lane3.mag_valid, dut.u_lane3.mbist_done
    };

    string names [16] = '{
        "tdo", "cfg_ack", "res_valid", "smp_ready",
        "u_lane3.mbist_done", "u_lane3.mag_valid", "u_lane3.bcast_ready",
        "u_lane2.mbist_done", "u_lane2.mag_valid", "u_lane2.bcast_ready",
        "u_lane1.mbist_done", "u_lane1.mag_valid", "u_lane1.bcast_ready",
        "u_lane0.mbist_done", "u_lane0.mag_valid", "u_lane0.bcast_ready"
    };

    // Checks
    bit checking = 1'b0;
    int checked = 0;
    int unknown = 0;
    int first_cycle [16];

    initial
        foreach (first_cycle[n])
            first_cycle[n] = -1;

    always @(negedge clk)
        if (checking) begin
            logic [15:0] values;
            values = {lane_controls, top_controls};
            checked++;
            for (int n = 0; n < 16; n++)
                if ($isunknown(values[n])) begin
                    unknown++;
                    if (first_cycle[n] < 0) begin
                        first_cycle[n] = checked;
                        $display("%0.1f ns: %s is %b", $realtime, names[n], values[n]);
                    end
                end
        end

    // Run
    // The asynchronous resets act at once, so checking starts two cycles into them.
    initial begin
        #(2 * CLK_PERIOD);
        checking = 1;
        #(RESET_NS);
        trst_n = 1'b1;
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (RUN_CYCLES)
            @(posedge clk);
        @(negedge clk);
        checking = 0;

        $display("final reset run: %0d samples of 16 control outputs, %0d unknown", checked, unknown);
        $display("final reset run: smp_ready %b, res_valid %b, cfg_ack %b, tdo %b, lanes (bcast_ready mag_valid mbist_done) %b %b %b %b",
                 smp_ready, res_valid, cfg_ack, tdo, lane_controls[11:9], lane_controls[8:6], lane_controls[5:3],
                 lane_controls[2:0]);
        if (checked == 0 || unknown != 0)
            $error("control outputs unknown after reset");
        else
            $display("final reset run: PASS");
        $finish;
    end

endmodule
