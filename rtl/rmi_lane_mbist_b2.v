// Lane memory BIST of B2: one March C- drives the four bank macros, with a fail bit each
module rmi_lane_mbist_b2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [63:0] bank0_0_dout,
    input  wire [63:0] bank0_1_dout,
    input  wire [63:0] bank1_0_dout,
    input  wire [63:0] bank1_1_dout,
    output reg         bist_en,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [7:0]  bist_addr,
    output wire [63:0] bist_din,
    output wire        done,
    output reg  [3:0]  fail
);

    wire       march_en;
    wire       march_men;
    wire       march_wen;
    wire       march_ren;
    wire [7:0] march_addr;
    wire       data;
    wire       march_check;
    wire       march_expected;
    wire       march_done;

    rmi_march_b2 u_march (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .bist_en(march_en),
        .men(march_men),
        .wen(march_wen),
        .ren(march_ren),
        .addr(march_addr),
        .data(data),
        .check(march_check),
        .expected(march_expected),
        .done(march_done)
    );

    // BIST port registers beside the macros
    // We leave them without reset and hold BIST_EN for two cycles after the last
    // access, so a core reset in mid-run still leaves an idle cycle on each side of
    // the BIST_EN change.
    reg data_q;
    reg men_late;

    always @(posedge clk) begin
        bist_men  <= march_men;
        men_late  <= bist_men;
        bist_en   <= march_en || bist_men || men_late;
        bist_wen  <= march_wen;
        bist_ren  <= march_ren;
        bist_addr <= march_addr;
        data_q    <= data;
    end

    assign bist_din = {64{data_q}};

    // Compare, one cycle later to line up with the port registers
    reg check;
    reg expected;
    reg done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check    <= 1'b0;
            expected <= 1'b0;
            done_q   <= 1'b0;
        end else begin
            check    <= march_check;
            expected <= march_expected;
            done_q   <= march_done && !start;
        end
    end

    assign done = done_q;

    // Fail bits hold until the next start
    wire [63:0] pattern = {64{expected}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 4'b0000;
        end else if (start) begin
            fail <= 4'b0000;
        end else if (check) begin
            fail[0] <= fail[0] | (bank0_0_dout != pattern);
            fail[1] <= fail[1] | (bank0_1_dout != pattern);
            fail[2] <= fail[2] | (bank1_0_dout != pattern);
            fail[3] <= fail[3] | (bank1_1_dout != pattern);
        end
    end

endmodule
