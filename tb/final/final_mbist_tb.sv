`timescale 1ns/1ps
// IDCODE and a full MBIST run through the TAP, on the final netlists of the top and its four lanes
module final_mbist_tb;

    import rmi_tb_pkg::*;

    localparam real CLK_PERIOD = 8.5;
    localparam logic [13:0] CLEAN_STATUS = 14'b00_0000_0000_0011;

    // A run with delays (+timed) first lets the netlist settle from its unknown start with the
    // clocks stopped, so that no timing check fires on the settling itself.
    localparam real SETTLE_NS = 200.0;
    bit timed = $test$plusargs("timed");
    realtime start_ns = $test$plusargs("timed") ? SETTLE_NS : 0.0;

    // Clocks
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic tck = 1'b0;

    initial #(start_ns) forever #(CLK_PERIOD / 2.0) clk = ~clk;
    initial #(start_ns + 3.7) forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
    initial #(start_ns + 11.3) forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Ports
    logic         rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         trst_n;
    logic         tms;
    logic         tdi;
    logic         tdo;

    wire          smp_ready;
    wire          res_valid;
    wire [15:0]   res_mag;
    wire [3:0]    res_hyp;
    wire [9:0]    res_cell;
    wire          cfg_ack;
    wire [15:0]   cfg_rdata;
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
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .trst_n(trst_n),
        .scan_in(20'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .bus_in(145'd0),
        .bus_out(bus_out)
    );

    rmi_tb_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo)
    );

    // tdo in a run with delays
    // The TAP driver's own checks want tdo to change exactly at the falling edge of tck, which
    // only a zero-delay run gives, so a timed run checks here that tdo changes in the low half
    // of tck and is known and, outside the shift states, 0 at every rising edge.
    bit tdo_checking = 1'b0;
    realtime tck_fall_time = 0.0;

    always @(negedge tck)
        tck_fall_time = $realtime;

    always @(posedge tck)
        if (tdo_checking && trst_n) begin
            if ($isunknown(tdo))
                fail($sformatf("tdo is %b in TAP state %s", tdo, u_tap.state.name()));
            else if (u_tap.state.name() != "SHIFT_DR" && u_tap.state.name() != "SHIFT_IR" && tdo !== 1'b0)
                fail($sformatf("tdo is %b in TAP state %s", tdo, u_tap.state.name()));
        end

    always @(tdo)
        if (tdo_checking && trst_n && (tck !== 1'b0 || $realtime - tck_fall_time >= TCK_PERIOD_NS / 2.0))
            fail($sformatf("tdo changed %.3f ns after the falling edge of tck", $realtime - tck_fall_time));

    // Run
    logic [31:0] expected_idcode;
    logic [31:0] idcode;
    logic [13:0] status;
    longint unsigned start_cycle;
    longint unsigned cycles;

    initial begin
        expected_idcode = IDCODE_VALUE;
        if ($value$plusargs("idcode=%h", expected_idcode))
            $display("final MBIST run: expecting IDCODE 0x%08h", expected_idcode);

        // All three resets from the start of the clocks, each held for its minimum length
        #(start_ns);
        fork
            u_tap.pulse_trst(TAP_RESET_NS);
            #(CFG_RESET_CYCLES * CFG_PERIOD_NS + 0.29) cfg_rst_n = 1'b1;
            #(CORE_RESET_CLK_CYCLES * CLK_PERIOD + 0.37) rst_n = 1'b1;
        join
        u_tap.resume();
        repeat (4)
            @(posedge clk);
        if (timed)
            tdo_checking = 1;
        else
            u_tap.checking = 1;

        // IDCODE is selected by the TAP reset
        u_tap.read_idcode(idcode);
        $display("final MBIST run: IDCODE 0x%08h", idcode);
        if (idcode !== expected_idcode)
            fail($sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, expected_idcode));

        // Start, then poll until done
        u_tap.write_run_bit(1'b0);
        u_tap.write_run_bit(1'b1);
        start_cycle = u_tap.update_cycle;
        forever begin
            u_tap.read_mbist_status(status);
            if (status[0] === 1'b1 || $isunknown(status[0]))
                break;
            if (u_tap.capture_cycle - start_cycle > 2 * MBIST_CYCLE_LIMIT)
                break;
        end
        cycles = u_tap.capture_cycle - start_cycle;

        $display("final MBIST run: status 0x%04h (done %b, pass %b, fail bits %b) after %0d core cycles",
                 status, status[0], status[1], status[13:2], cycles);
        if (status !== CLEAN_STATUS)
            fail($sformatf("MBIST_STATUS 0x%04h, expected 0x%04h", status, CLEAN_STATUS));
        if (cycles > MBIST_CYCLE_LIMIT)
            fail($sformatf("MBIST took %0d core cycles, above %0d", cycles, MBIST_CYCLE_LIMIT));
        if (cycles < MARCH_CYCLES)
            fail($sformatf("MBIST done after %0d core cycles, before a march can have finished", cycles));

        if (errors != 0)
            $error("final MBIST run: %0d errors", errors);
        else
            $display("final MBIST run: PASS");
        $finish;
    end

    initial begin
        #(start_ns + 3 * MBIST_CYCLE_LIMIT * CLK_PERIOD);
        $error("final MBIST run: watchdog");
        $finish;
    end

endmodule
