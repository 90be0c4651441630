// Generator test circuit: consensus, test-mode constants and boundary ports
module atpg_gates (clk,
    rst_n,
    scan_en,
    test_mode,
    smp_valid,
    smp_last,
    res_valid,
    res_hyp,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input smp_valid;
 input smp_last;
 output res_valid;
 output [1:0] res_hyp;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a;
 wire a_n;
 wire b;
 wire c;
 wire f;
 wire t_ab;
 wire t_ac;
 wire t_bc;
 wire cons;
 wire blk;
 wire blk_d;
 wire xor_y;
 wire tm_n;
 wire gx_d;
 wire h;
 wire mux_x;
 wire u;
 wire uo_d;

 // f = ab + a'c + bc, whose consensus term bc is redundant
 sg13g2_inv_1 u_inv_a (.A(a),
    .Y(a_n));
 sg13g2_nand2_1 u_nand_ab (.A(a),
    .B(b),
    .Y(t_ab));
 sg13g2_nand2_1 u_nand_ac (.A(a_n),
    .B(c),
    .Y(t_ac));
 sg13g2_nand2_1 u_nand_bc (.A(b),
    .B(c),
    .Y(t_bc));
 sg13g2_nand3_1 u_nand_f (.A(t_ab),
    .B(t_ac),
    .C(t_bc),
    .Y(f));

 // Test-mode constants
 sg13g2_inv_1 u_tm_inv (.A(test_mode),
    .Y(tm_n));
 sg13g2_xor2_1 u_xor (.A(b),
    .B(c),
    .X(xor_y));
 sg13g2_and2_1 u_and_blk (.A(xor_y),
    .B(tm_n),
    .X(blk_d));
 sg13g2_and2_1 u_gate_x (.A(smp_last),
    .B(tm_n),
    .X(gx_d));
 sg13g2_or2_1 u_or_h (.A(a),
    .B(b),
    .X(h));
 sg13g2_mux2_1 u_mux_tm (.A0(h),
    .A1(c),
    .S(test_mode),
    .X(mux_x));

 // Boundary
 sg13g2_and2_1 u_and_uo (.A(smp_valid),
    .B(u),
    .X(uo_d));
 sg13g2_buf_1 u_res_buf (.A(cons),
    .X(res_valid));

 // Chain 0
 sg13g2_sdfrbpq_1 u_a (.Q(a),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(b),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_b (.Q(b),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(a),
    .D(c),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_c (.Q(c),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(b),
    .D(a_n),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_cons (.Q(cons),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(c),
    .D(f),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_blk (.Q(blk),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(cons),
    .D(blk_d),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_gx (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(blk),
    .D(gx_d),
    .SCE(scan_en));

 // Chain 1
 sg13g2_sdfrbpq_1 u_u (.Q(u),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(blk),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_uo (.Q(res_hyp[1]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u),
    .D(uo_d),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_mux (.Q(res_hyp[0]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(res_hyp[1]),
    .D(mux_x),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_last (.Q(scan_out[1]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(res_hyp[0]),
    .D(u),
    .SCE(scan_en));
endmodule
