// Generator test circuit: reset bypass, clock gate, lockup latch and a non-scan flop
module atpg_seq (clk,
    rst_n,
    cfg_rst_n,
    scan_en,
    test_mode,
    cfg_req,
    cfg_ack,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input cfg_rst_n;
 input scan_en;
 input test_mode;
 input cfg_req;
 output cfg_ack;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se;
 wire sync_one;
 wire sync_q;
 wire core_rst_n;
 wire count0;
 wire count0_n;
 wire count1;
 wire count1_d;
 wire enable;
 wire enable_d;
 wire pass;
 wire pass_d;
 wire status_d;
 wire hold_q;
 wire hold_d;
 wire gate_en;
 wire gclk;
 wire stage0;
 wire stage1;
 wire lockup_one;
 wire lockup_q;
 wire ack;
 wire ack_d;
 wire busy_d;

 sg13g2_buf_2 u_se_buf (.A(scan_en),
    .X(se));

 // Reset synchronizer, bypassed in test mode
 sg13g2_tiehi u_sync_tie (.L_HI(sync_one));
 sg13g2_dfrbpq_1 \u_reset_sync.stage$_DFF_PN0_  (.RESET_B(rst_n),
    .D(sync_one),
    .Q(sync_q),
    .CLK(clk));
 sg13g2_mux2_1 u_reset_bypass (.A0(sync_q),
    .A1(rst_n),
    .S(test_mode),
    .X(core_rst_n));

 // Status copy outside the chains
 sg13g2_dfrbpq_1 \u_status.hold$_DFF_PN0_  (.RESET_B(rst_n),
    .D(hold_d),
    .Q(hold_q),
    .CLK(clk));
 sg13g2_inv_1 u_hold_inv (.A(hold_q),
    .Y(hold_d));

 // Core logic
 sg13g2_inv_1 u_count_inv (.A(count0),
    .Y(count0_n));
 sg13g2_xor2_1 u_count_xor (.A(count1),
    .B(count0),
    .X(count1_d));
 sg13g2_nand2_1 u_enable_nand (.A(count0),
    .B(count1),
    .Y(enable_d));
 sg13g2_or2_1 u_pass_or (.A(enable),
    .B(scan_out[0]),
    .X(pass_d));
 sg13g2_and2_1 u_status_and (.A(hold_q),
    .B(pass),
    .X(status_d));

 // Pipeline clock gate, held open in test mode
 sg13g2_and2_1 u_gate_and (.A(enable),
    .B(pass),
    .X(gate_en));
 sg13g2_antennanp u_gate_ant (.A(gate_en));
 sg13g2_slgcp_1 u_icg (.GATE(gate_en),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gclk));

 // Register port
 sg13g2_and2_1 u_ack_and (.A(cfg_req),
    .B(stage1),
    .X(ack_d));
 sg13g2_xor2_1 u_busy_xor (.A(ack),
    .B(stage0),
    .X(busy_d));
 sg13g2_buf_1 u_ack_buf (.A(ack),
    .X(cfg_ack));

 // Chain 0
 sg13g2_sdfrbpq_1 \u_core.count[0]$_DFF_PN0_  (.Q(count0),
    .CLK(clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(count0_n),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_core.count[1]$_DFF_PN0_  (.Q(count1),
    .CLK(clk),
    .RESET_B(core_rst_n),
    .SCD(count0),
    .D(count1_d),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_core.enable$_DFF_PN0_  (.Q(enable),
    .CLK(clk),
    .RESET_B(core_rst_n),
    .SCD(count1),
    .D(enable_d),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_core.pass$_DFF_PN0_  (.Q(pass),
    .CLK(clk),
    .RESET_B(core_rst_n),
    .SCD(enable),
    .D(pass_d),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_core.status$_DFF_PN0_  (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(core_rst_n),
    .SCD(pass),
    .D(status_d),
    .SCE(se));

 // Chain 1, through the lockup latch into the register port's flops
 sg13g2_sdfrbpq_1 \u_pipe.stage[0]$_DFF_PN0_  (.Q(stage0),
    .CLK(gclk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .D(count1),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_pipe.stage[1]$_DFF_PN0_  (.Q(stage1),
    .CLK(gclk),
    .RESET_B(core_rst_n),
    .SCD(stage0),
    .D(stage0),
    .SCE(se));
 sg13g2_tiehi u_lockup_tie (.L_HI(lockup_one));
 sg13g2_dllrq_1 scan_lockup_1_1 (.D(stage1),
    .GATE_N(clk),
    .RESET_B(lockup_one),
    .Q(lockup_q));
 sg13g2_sdfrbpq_1 \u_port.ack$_DFF_PN0_  (.Q(ack),
    .CLK(clk),
    .RESET_B(cfg_rst_n),
    .SCD(lockup_q),
    .D(ack_d),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_port.busy$_DFF_PN0_  (.Q(scan_out[1]),
    .CLK(clk),
    .RESET_B(cfg_rst_n),
    .SCD(ack),
    .D(busy_d),
    .SCE(se));

 sg13g2_fill_1 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_1 ();
endmodule
