// Lane memory BIST: one March C- sequence drives both banks, with a fail bit per bank
module rmi_lane_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [63:0] bank0_dout,
    input  wire [63:0] bank1_dout,
    output wire        bist_en,
    output wire        bist_men,
    output wire        bist_wen,
    output wire        bist_ren,
    output wire [8:0]  bist_addr,
    output wire [63:0] bist_din,
    output wire        done,
    output reg  [1:0]  fail
);

    wire data;
    wire check;
    wire expected;

    rmi_march u_march (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .bist_en(bist_en),
        .men(bist_men),
        .wen(bist_wen),
        .ren(bist_ren),
        .addr(bist_addr),
        .data(data),
        .check(check),
        .expected(expected),
        .done(done)
    );

    assign bist_din = {64{data}};

    // Compare; a fail bit holds until the next start
    wire [63:0] pattern = {64{expected}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 2'b00;
        end else if (start) begin
            fail <= 2'b00;
        end else if (check) begin
            fail[0] <= fail[0] | (bank0_dout != pattern);
            fail[1] <= fail[1] | (bank1_dout != pattern);
        end
    end

endmodule
