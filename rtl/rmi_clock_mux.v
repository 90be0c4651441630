// Static clock select: test_clk when select is high
module rmi_clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire select,
    output wire clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0(func_clk),
        .A1(test_clk),
        .S(select),
        .X(clk_out)
    );

endmodule
