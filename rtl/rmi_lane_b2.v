// B2 lane: one hypothesis per pass, from the broadcast samples to the magnitudes of all
// 1,024 cells. The load path rotates and interpolates the samples into bank 0, the
// two-butterfly engine runs the ten stages between the four bank macros, and stage 10
// leaves through the magnitude unit. Every port but scan_out is registered at the
// boundary.
module rmi_lane_b2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bcast_valid,
    input  wire        bcast_first,
    input  wire [1:0]  bcast_pass,
    input  wire [11:0] bcast_i,
    input  wire [11:0] bcast_q,
    output wire        bcast_ready,
    input  wire        hyp_we,
    input  wire [1:0]  hyp_addr,
    input  wire [15:0] hyp_data,
    input  wire        tbl_we,
    input  wire [4:0]  tbl_addr,
    input  wire [15:0] tbl_data,
    input  wire        mag_ready,
    output wire        mag_valid,
    output wire [8:0]  mag_cell,
    output wire [15:0] mag_lo,
    output wire [15:0] mag_hi,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire [3:0]  mbist_fail,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [4:0]  scan_in,
    output wire [4:0]  scan_out,
    input  wire        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        test_mode
);

    // Input registers
    reg        bcast_valid_q;
    reg        bcast_first_q;
    reg [1:0]  bcast_pass_q;
    reg [11:0] bcast_i_q;
    reg [11:0] bcast_q_q;
    reg        hyp_we_q;
    reg [1:0]  hyp_addr_q;
    reg [15:0] hyp_data_q;
    reg        tbl_we_q;
    reg [4:0]  tbl_addr_q;
    reg [15:0] tbl_data_q;
    reg        mag_ready_q;
    reg        mbist_start_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_valid_q <= 1'b0;
            bcast_first_q <= 1'b0;
            hyp_we_q      <= 1'b0;
            tbl_we_q      <= 1'b0;
            mag_ready_q   <= 1'b0;
            mbist_start_q <= 1'b0;
        end else begin
            bcast_valid_q <= bcast_valid;
            bcast_first_q <= bcast_first;
            hyp_we_q      <= hyp_we;
            tbl_we_q      <= tbl_we;
            mag_ready_q   <= mag_ready;
            mbist_start_q <= mbist_start;
        end
    end

    always @(posedge clk) begin
        bcast_pass_q <= bcast_pass;
        bcast_i_q    <= bcast_i;
        bcast_q_q    <= bcast_q;
        hyp_addr_q   <= hyp_addr;
        hyp_data_q   <= hyp_data;
        tbl_addr_q   <= tbl_addr;
        tbl_data_q   <= tbl_data;
    end

    // Control
    wire        load_start;
    wire        load_enable;
    wire [15:0] inc;
    wire        interp_valid;
    wire [4:0]  interp_burst;
    wire [15:0] interp_ratio;
    wire        load_write;
    wire [9:0]  load_point;
    wire        fft_start;
    wire        abort;
    wire        mag_last;
    wire        mbist_done_raw;

    rmi_lane_ctrl u_ctrl (
        .clk(clk),
        .rst_n(rst_n),
        .bcast_valid_pin(bcast_valid),
        .bcast_first_pin(bcast_first),
        .bcast_valid(bcast_valid_q),
        .bcast_first(bcast_first_q),
        .bcast_pass(bcast_pass_q),
        .hyp_we(hyp_we_q),
        .hyp_addr(hyp_addr_q),
        .hyp_data(hyp_data_q),
        .tbl_we(tbl_we_q),
        .tbl_addr(tbl_addr_q),
        .tbl_data(tbl_data_q),
        .mbist_start(mbist_start_q),
        .mbist_done(mbist_done_raw),
        .pass_done(mag_last),
        .bcast_ready(bcast_ready),
        .load_start(load_start),
        .load_enable(load_enable),
        .inc(inc),
        .interp_valid(interp_valid),
        .interp_burst(interp_burst),
        .interp_ratio(interp_ratio),
        .load_write(load_write),
        .load_point(load_point),
        .fft_start(fft_start),
        .abort(abort)
    );

    // Clock gates
    wire load_clk;
    wire datapath_clk;
    wire datapath_enable;

    rmi_clock_gate u_load_gate (
        .clk(clk),
        .enable(load_enable),
        .test_enable(test_mode),
        .gclk(load_clk)
    );

    rmi_clock_gate u_butterfly_gate (
        .clk(clk),
        .enable(datapath_enable),
        .test_enable(test_mode),
        .gclk(datapath_clk)
    );

    // Load path
    wire signed [15:0] rotated_i;
    wire signed [15:0] rotated_q;
    wire signed [15:0] point_i;
    wire signed [15:0] point_q;

    rmi_rotator u_rotator (
        .clk(load_clk),
        .start(load_start),
        .inc(inc),
        .sample_i(bcast_i_q),
        .sample_q(bcast_q_q),
        .rotated_i(rotated_i),
        .rotated_q(rotated_q)
    );

    rmi_interp u_interp (
        .clk(load_clk),
        .newest_i(rotated_i),
        .newest_q(rotated_q),
        .count_valid(interp_valid),
        .burst(interp_burst),
        .ratio(interp_ratio),
        .out_i(point_i),
        .out_q(point_q)
    );

    // FFT engine and banks
    wire        bank0_0_men;
    wire        bank0_0_wen;
    wire        bank0_0_ren;
    wire [7:0]  bank0_0_addr;
    wire [63:0] bank0_0_din;
    wire [63:0] bank0_0_bm;
    wire [63:0] bank0_0_dout;
    wire        bank0_1_men;
    wire        bank0_1_wen;
    wire        bank0_1_ren;
    wire [7:0]  bank0_1_addr;
    wire [63:0] bank0_1_din;
    wire [63:0] bank0_1_bm;
    wire [63:0] bank0_1_dout;
    wire        bank1_0_men;
    wire        bank1_0_wen;
    wire        bank1_0_ren;
    wire [7:0]  bank1_0_addr;
    wire [63:0] bank1_0_din;
    wire [63:0] bank1_0_bm;
    wire [63:0] bank1_0_dout;
    wire        bank1_1_men;
    wire        bank1_1_wen;
    wire        bank1_1_ren;
    wire [7:0]  bank1_1_addr;
    wire [63:0] bank1_1_din;
    wire [63:0] bank1_1_bm;
    wire [63:0] bank1_1_dout;
    wire        pair_valid;
    wire        pair_final;
    wire [8:0]  pair_cell;
    wire [31:0] pair_low;
    wire [31:0] pair_high;

    rmi_fft_b2 u_fft (
        .clk(clk),
        .datapath_clk(datapath_clk),
        .rst_n(rst_n),
        .start(fft_start),
        .abort(abort),
        .mag_ready(mag_ready_q),
        .load_write(load_write),
        .load_point(load_point),
        .load_i(point_i),
        .load_q(point_q),
        .bank0_0_men(bank0_0_men),
        .bank0_0_wen(bank0_0_wen),
        .bank0_0_ren(bank0_0_ren),
        .bank0_0_addr(bank0_0_addr),
        .bank0_0_din(bank0_0_din),
        .bank0_0_bm(bank0_0_bm),
        .bank0_0_dout(bank0_0_dout),
        .bank0_1_men(bank0_1_men),
        .bank0_1_wen(bank0_1_wen),
        .bank0_1_ren(bank0_1_ren),
        .bank0_1_addr(bank0_1_addr),
        .bank0_1_din(bank0_1_din),
        .bank0_1_bm(bank0_1_bm),
        .bank0_1_dout(bank0_1_dout),
        .bank1_0_men(bank1_0_men),
        .bank1_0_wen(bank1_0_wen),
        .bank1_0_ren(bank1_0_ren),
        .bank1_0_addr(bank1_0_addr),
        .bank1_0_din(bank1_0_din),
        .bank1_0_bm(bank1_0_bm),
        .bank1_0_dout(bank1_0_dout),
        .bank1_1_men(bank1_1_men),
        .bank1_1_wen(bank1_1_wen),
        .bank1_1_ren(bank1_1_ren),
        .bank1_1_addr(bank1_1_addr),
        .bank1_1_din(bank1_1_din),
        .bank1_1_bm(bank1_1_bm),
        .bank1_1_dout(bank1_1_dout),
        .datapath_enable(datapath_enable),
        .pair_valid(pair_valid),
        .pair_final(pair_final),
        .pair_cell(pair_cell),
        .pair_low(pair_low),
        .pair_high(pair_high)
    );

    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire [63:0] bist_din;

    rmi_sram_1p_256 u_bank0_0 (
        .clk(clk),
        .men(bank0_0_men),
        .wen(bank0_0_wen),
        .ren(bank0_0_ren),
        .addr(bank0_0_addr),
        .din(bank0_0_din),
        .bm(bank0_0_bm),
        .dout_q(bank0_0_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm({64{1'b1}})
    );

    rmi_sram_1p_256 u_bank0_1 (
        .clk(clk),
        .men(bank0_1_men),
        .wen(bank0_1_wen),
        .ren(bank0_1_ren),
        .addr(bank0_1_addr),
        .din(bank0_1_din),
        .bm(bank0_1_bm),
        .dout_q(bank0_1_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm({64{1'b1}})
    );

    rmi_sram_1p_256 u_bank1_0 (
        .clk(clk),
        .men(bank1_0_men),
        .wen(bank1_0_wen),
        .ren(bank1_0_ren),
        .addr(bank1_0_addr),
        .din(bank1_0_din),
        .bm(bank1_0_bm),
        .dout_q(bank1_0_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm({64{1'b1}})
    );

    rmi_sram_1p_256 u_bank1_1 (
        .clk(clk),
        .men(bank1_1_men),
        .wen(bank1_1_wen),
        .ren(bank1_1_ren),
        .addr(bank1_1_addr),
        .din(bank1_1_din),
        .bm(bank1_1_bm),
        .dout_q(bank1_1_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm({64{1'b1}})
    );

    // Magnitudes
    rmi_magnitude u_magnitude (
        .clk(clk),
        .rst_n(rst_n),
        .abort(abort),
        .pair_valid(pair_valid),
        .pair_final(pair_final),
        .pair_cell(pair_cell),
        .pair_low(pair_low),
        .pair_high(pair_high),
        .mag_valid(mag_valid),
        .mag_last(mag_last),
        .mag_cell(mag_cell),
        .mag_lo(mag_lo),
        .mag_hi(mag_hi)
    );

    // Memory BIST
    rmi_lane_mbist_b2 u_mbist (
        .clk(clk),
        .rst_n(rst_n),
        .start(mbist_start_q),
        .bank0_0_dout(bank0_0_dout),
        .bank0_1_dout(bank0_1_dout),
        .bank1_0_dout(bank1_0_dout),
        .bank1_1_dout(bank1_1_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .done(mbist_done_raw),
        .fail(mbist_fail)
    );

    assign mbist_done = mbist_done_raw;

    // The layout swaps in the scan flops and stitches the chains, so the outputs stay low
    // until then
    assign scan_out = 5'd0;

endmodule
