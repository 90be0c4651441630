// Lane memory BIST: one March C- sequence drives both banks, with a fail bit per bank
module rmi_lane_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [63:0] bank0_dout,
    input  wire [63:0] bank1_dout,
    output reg         bist_en,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [8:0]  bist_addr,
    output wire [63:0] bist_din,
    output wire        done,
    output reg  [1:0]  fail
);

    wire       march_en;
    wire       march_men;
    wire       march_wen;
    wire       march_ren;
    wire [8:0] march_addr;
    wire       data;
    wire       march_check;
    wire       march_expected;
    wire       march_done;

    rmi_march u_march (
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

    // BIST port registers beside the banks
    // They have no reset, and BIST_EN stays high for two cycles after the last
    // access, so a core reset in mid-run still leaves an idle cycle on each side
    // of the BIST_EN change, as the macro's datasheet requires.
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

    // Compare, one cycle later to match the port registers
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

    // A fail bit holds until the next start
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
