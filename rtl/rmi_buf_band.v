// Access registers of one input buffer, placed in the spine band beside its macro.
// Writes and reads arrive as one 24-bit sample with a word address and half select,
// and read data goes back as one sample, so only narrow buses cross the spine. The
// band also expands the BIST engine's one-bit patterns to the word and compares the
// read data locally, returning one sticky fail bit.
module rmi_buf_band (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire        wr_half,
    input  wire [23:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    input  wire        rd_half,
    output reg  [23:0] rd_data,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output reg         bist_fail,

    output reg         mem_men,
    output reg         mem_wen,
    output reg         mem_ren,
    output reg  [8:0]  mem_addr,
    output wire [63:0] mem_din,
    output wire [63:0] mem_bm,
    input  wire [63:0] mem_dout,
    output reg         mem_bist_en,
    output reg         mem_bist_men,
    output reg         mem_bist_wen,
    output reg         mem_bist_ren,
    output reg  [8:0]  mem_bist_addr,
    output wire [63:0] mem_bist_din,
    output wire [63:0] mem_bist_bm
);

    reg        write_half;
    reg [23:0] write_data;
    reg [2:0]  read_half;
    reg        bist_data_q;
    reg        bist_men_late;
    reg        check_q;
    reg        expect_q;

    // Functional port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_men <= 1'b0;
            mem_wen <= 1'b0;
            mem_ren <= 1'b0;
        end else begin
            mem_men <= wr_en || rd_en;
            mem_wen <= wr_en;
            mem_ren <= rd_en && !wr_en;
        end
    end

    always @(posedge clk) begin
        mem_addr   <= wr_en ? wr_addr : rd_addr;
        write_half <= wr_half;
        write_data <= wr_data;
    end

    assign mem_din = {8'd0, write_data, 8'd0, write_data};
    assign mem_bm  = {{32{write_half}}, {32{!write_half}}};

    // Read mux, three edges behind the request to meet dout_q
    always @(posedge clk) begin
        read_half <= {read_half[1:0], rd_half};
        rd_data   <= read_half[2] ? mem_dout[55:32] : mem_dout[23:0];
    end

    // BIST port
    // These registers have no reset, and BIST_EN is held for two cycles after any
    // operation. A core reset in mid-run then still leaves the macro two idle cycles
    // before BIST_EN falls.
    always @(posedge clk) begin
        mem_bist_men  <= bist_men;
        bist_men_late <= mem_bist_men;
        mem_bist_en   <= bist_en || mem_bist_men || bist_men_late;
        mem_bist_wen  <= bist_wen;
        mem_bist_ren  <= bist_ren;
        mem_bist_addr <= bist_addr;
        bist_data_q   <= bist_data;
        expect_q      <= bist_expect;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_q <= 1'b0;
        else
            check_q <= bist_check;
    end

    assign mem_bist_din = {64{bist_data_q}};
    assign mem_bist_bm  = {64{1'b1}};

    // Local compare
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_fail <= 1'b0;
        else if (bist_clear)
            bist_fail <= 1'b0;
        else if (check_q && (mem_dout != {64{expect_q}}))
            bist_fail <= 1'b1;
    end

endmodule
