// Single-port 512x64 bank with its BIST port and read-data register
module rmi_sram_1p (
    input  wire        clk,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,
    output reg  [63:0] dout_q,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm
);

    wire [63:0] dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN(men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM(bist_bm)
    );

    // The macro's data arrives 6.5 ns after the edge, so it is registered here
    // before any logic sees it.
    always @(posedge clk)
        dout_q <= dout;

endmodule
