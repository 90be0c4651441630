// Ascella-RMI B2 top: spine bands, input buffers, max tables, centre units and four B2 lanes
module ascella_rmi_b2 (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         smp_valid,
    output wire         smp_ready,
    input  wire [11:0]  smp_i,
    input  wire [11:0]  smp_q,
    input  wire         smp_last,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [15:0]  res_mag,
    output wire [3:0]   res_hyp,
    output wire [9:0]   res_cell,

    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [7:0]   cfg_addr,
    input  wire [15:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [15:0]  cfg_rdata,

    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         trst_n,

    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire [144:0] bus_in,
    output wire [144:0] bus_out
);

    // Clocks and resets
    wire core_rst_n;
    wire cfg_domain_clk;
    wire cfg_domain_rst_n;
    wire tap_status_rst_n;
    wire result_clk;
    wire result_clk_en;

    rmi_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    rmi_clock_mux u_cfg_clock_mux (
        .func_clk(cfg_clk),
        .test_clk(clk),
        .select(test_mode),
        .clk_out(cfg_domain_clk)
    );

    rmi_reset_sync u_cfg_reset_sync (
        .clk(cfg_domain_clk),
        .rst_in_n(cfg_rst_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_domain_rst_n)
    );

    rmi_reset_sync u_tap_status_reset_sync (
        .clk(tck),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(tap_status_rst_n)
    );

    rmi_clock_gate u_result_clock_gate (
        .clk(clk),
        .enable(result_clk_en),
        .test_enable(test_mode),
        .gclk(result_clk)
    );

    // Bus pipe
    wire [144:0] bus_mid;

    rmi_bus_stage u_bus_stage1 (
        .clk(clk),
        .d(bus_in),
        .q(bus_mid)
    );

    rmi_bus_stage u_bus_stage2 (
        .clk(clk),
        .d(bus_mid),
        .q(bus_out)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 20'd0;

    // Centre band signals
    wire         halt;
    wire [1:0]   buffer_full;
    wire [1:0]   buffer_release;
    wire         wr_en0;
    wire         wr_en1;
    wire [8:0]   wr_addr;
    wire         wr_half;
    wire [23:0]  wr_data;
    wire         rd_en0;
    wire         rd_en1;
    wire [8:0]   rd_addr;
    wire         rd_half;
    wire [23:0]  rd_data0;
    wire [23:0]  rd_data1;
    wire         frame_error;
    wire         lock;
    wire         copy_busy;
    wire [4:0]   copy_index;
    wire [15:0]  copy_ratio;
    wire [63:0]  copy_hyp;
    wire [1:0]   pass;
    wire         processing;
    wire         wait_unlock;
    wire         lane_error;
    wire         stream_start;
    wire         stream_done;
    wire         tracker_busy;
    wire         result_busy;
    wire [10:0]  stream_sent;
    wire [15:0]  threshold;
    wire         result_reading;
    wire         stream_rd_en;
    wire         stream_rd_sel;
    wire [8:0]   stream_rd_addr;

    // Lane buses
    wire         bcast_valid;
    wire         bcast_first;
    wire [1:0]   bcast_pass;
    wire [11:0]  bcast_i;
    wire [11:0]  bcast_q;
    wire [3:0]   bcast_ready;
    wire         hyp_we;
    wire [1:0]   hyp_addr;
    wire [63:0]  hyp_data;
    wire         tbl_we;
    wire [4:0]   tbl_addr;
    wire [15:0]  tbl_data;
    wire         mag_ready;
    wire [3:0]   mag_valid;
    wire [35:0]  mag_cell;
    wire [63:0]  mag_lo;
    wire [63:0]  mag_hi;
    wire         lane_mbist_start;
    wire [3:0]   lane_mbist_done;
    wire [15:0]  lane_mbist_fail;

    // Max table ports
    wire         max0_a_men;
    wire [8:0]   max0_a_addr;
    wire [19:0]  max0_a_din;
    wire         max1_a_men;
    wire [8:0]   max1_a_addr;
    wire [19:0]  max1_a_din;
    wire         max0_b_men;
    wire [8:0]   max0_b_addr;
    wire         max1_b_men;
    wire [8:0]   max1_b_addr;
    wire [31:0]  max0_a_dout;
    wire [31:0]  max0_b_dout;
    wire [31:0]  max1_a_dout;
    wire [31:0]  max1_b_dout;

    // MBIST
    wire         tap_mbist_run;
    wire         mbist_done;
    wire         mbist_pass;
    wire [19:0]  mbist_fail;
    wire         band_bist_en;
    wire         band_bist_men;
    wire         band_bist_wen;
    wire         band_bist_ren;
    wire [8:0]   band_bist_addr;
    wire         band_bist_data;
    wire         band_bist_check;
    wire         band_bist_expect;
    wire         band_bist_clear;
    wire         band0_fail;
    wire         band1_fail;
    wire         max_a_bist_en;
    wire         max_a_bist_men;
    wire         max_b_bist_en;
    wire         max_b_bist_men;
    wire         max_bist_wen;
    wire         max_bist_ren;
    wire [8:0]   max_bist_addr;
    wire         max_bist_data;

    // Register port
    wire         port_hold;
    wire         port_req;
    wire         port_we;
    wire [7:0]   port_addr;
    wire [15:0]  port_wdata;
    wire         port_ack;
    wire [15:0]  port_rdata;

    // Sample input
    rmi_sample_in u_sample_in (
        .clk(clk),
        .rst_n(core_rst_n),
        .halt(halt),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_last(smp_last),
        .release_buffer(buffer_release),
        .full(buffer_full),
        .wr_en0(wr_en0),
        .wr_en1(wr_en1),
        .wr_addr(wr_addr),
        .wr_half(wr_half),
        .wr_data(wr_data),
        .frame_error(frame_error)
    );

    // North band and u_buf0
    wire         buf0_men;
    wire         buf0_wen;
    wire         buf0_ren;
    wire [8:0]   buf0_addr;
    wire [63:0]  buf0_din;
    wire [63:0]  buf0_bm;
    wire [63:0]  buf0_dout;
    wire         buf0_bist_en;
    wire         buf0_bist_men;
    wire         buf0_bist_wen;
    wire         buf0_bist_ren;
    wire [8:0]   buf0_bist_addr;
    wire [63:0]  buf0_bist_din;
    wire [63:0]  buf0_bist_bm;

    rmi_buf_band u_band_north (
        .clk(clk),
        .rst_n(core_rst_n),
        .wr_en(wr_en0),
        .wr_addr(wr_addr),
        .wr_half(wr_half),
        .wr_data(wr_data),
        .rd_en(rd_en0),
        .rd_addr(rd_addr),
        .rd_half(rd_half),
        .rd_data(rd_data0),
        .bist_en(band_bist_en),
        .bist_men(band_bist_men),
        .bist_wen(band_bist_wen),
        .bist_ren(band_bist_ren),
        .bist_addr(band_bist_addr),
        .bist_data(band_bist_data),
        .bist_check(band_bist_check),
        .bist_expect(band_bist_expect),
        .bist_clear(band_bist_clear),
        .bist_fail(band0_fail),
        .mem_men(buf0_men),
        .mem_wen(buf0_wen),
        .mem_ren(buf0_ren),
        .mem_addr(buf0_addr),
        .mem_din(buf0_din),
        .mem_bm(buf0_bm),
        .mem_dout(buf0_dout),
        .mem_bist_en(buf0_bist_en),
        .mem_bist_men(buf0_bist_men),
        .mem_bist_wen(buf0_bist_wen),
        .mem_bist_ren(buf0_bist_ren),
        .mem_bist_addr(buf0_bist_addr),
        .mem_bist_din(buf0_bist_din),
        .mem_bist_bm(buf0_bist_bm)
    );

    rmi_sram_1p u_buf0 (
        .clk(clk),
        .men(buf0_men),
        .wen(buf0_wen),
        .ren(buf0_ren),
        .addr(buf0_addr),
        .din(buf0_din),
        .bm(buf0_bm),
        .dout_q(buf0_dout),
        .bist_en(buf0_bist_en),
        .bist_men(buf0_bist_men),
        .bist_wen(buf0_bist_wen),
        .bist_ren(buf0_bist_ren),
        .bist_addr(buf0_bist_addr),
        .bist_din(buf0_bist_din),
        .bist_bm(buf0_bist_bm)
    );

    // South band and u_buf1
    wire         buf1_men;
    wire         buf1_wen;
    wire         buf1_ren;
    wire [8:0]   buf1_addr;
    wire [63:0]  buf1_din;
    wire [63:0]  buf1_bm;
    wire [63:0]  buf1_dout;
    wire         buf1_bist_en;
    wire         buf1_bist_men;
    wire         buf1_bist_wen;
    wire         buf1_bist_ren;
    wire [8:0]   buf1_bist_addr;
    wire [63:0]  buf1_bist_din;
    wire [63:0]  buf1_bist_bm;

    rmi_buf_band u_band_south (
        .clk(clk),
        .rst_n(core_rst_n),
        .wr_en(wr_en1),
        .wr_addr(wr_addr),
        .wr_half(wr_half),
        .wr_data(wr_data),
        .rd_en(rd_en1),
        .rd_addr(rd_addr),
        .rd_half(rd_half),
        .rd_data(rd_data1),
        .bist_en(band_bist_en),
        .bist_men(band_bist_men),
        .bist_wen(band_bist_wen),
        .bist_ren(band_bist_ren),
        .bist_addr(band_bist_addr),
        .bist_data(band_bist_data),
        .bist_check(band_bist_check),
        .bist_expect(band_bist_expect),
        .bist_clear(band_bist_clear),
        .bist_fail(band1_fail),
        .mem_men(buf1_men),
        .mem_wen(buf1_wen),
        .mem_ren(buf1_ren),
        .mem_addr(buf1_addr),
        .mem_din(buf1_din),
        .mem_bm(buf1_bm),
        .mem_dout(buf1_dout),
        .mem_bist_en(buf1_bist_en),
        .mem_bist_men(buf1_bist_men),
        .mem_bist_wen(buf1_bist_wen),
        .mem_bist_ren(buf1_bist_ren),
        .mem_bist_addr(buf1_bist_addr),
        .mem_bist_din(buf1_bist_din),
        .mem_bist_bm(buf1_bist_bm)
    );

    rmi_sram_1p u_buf1 (
        .clk(clk),
        .men(buf1_men),
        .wen(buf1_wen),
        .ren(buf1_ren),
        .addr(buf1_addr),
        .din(buf1_din),
        .bm(buf1_bm),
        .dout_q(buf1_dout),
        .bist_en(buf1_bist_en),
        .bist_men(buf1_bist_men),
        .bist_wen(buf1_bist_wen),
        .bist_ren(buf1_bist_ren),
        .bist_addr(buf1_bist_addr),
        .bist_din(buf1_bist_din),
        .bist_bm(buf1_bist_bm)
    );

    // Broadcast
    rmi_broadcast u_broadcast (
        .clk(clk),
        .rst_n(core_rst_n),
        .halt(halt),
        .full(buffer_full),
        .release_buffer(buffer_release),
        .rd_en0(rd_en0),
        .rd_en1(rd_en1),
        .rd_addr(rd_addr),
        .rd_half(rd_half),
        .rd_data0(rd_data0),
        .rd_data1(rd_data1),
        .lock(lock),
        .copy_busy(copy_busy),
        .copy_index(copy_index),
        .copy_ratio(copy_ratio),
        .copy_hyp(copy_hyp),
        .lanes_ready(bcast_ready),
        .bcast_valid(bcast_valid),
        .bcast_first(bcast_first),
        .bcast_pass(bcast_pass),
        .bcast_i(bcast_i),
        .bcast_q(bcast_q),
        .hyp_we(hyp_we),
        .hyp_addr(hyp_addr),
        .hyp_data(hyp_data),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_data(tbl_data),
        .mag_ready(mag_ready),
        .tables_busy(tracker_busy || result_reading),
        .pass(pass),
        .active(processing),
        .wait_unlock(wait_unlock)
    );

    // Max tracker and result stream, clocked only while results move
    assign result_clk_en = (|mag_valid) || tracker_busy || result_busy;

    rmi_max_tracker u_max_tracker (
        .clk(result_clk),
        .rst_n(core_rst_n),
        .halt(halt),
        .pass(pass),
        .mag_valid(mag_valid),
        .mag_cell(mag_cell[8:0]),
        .mag_lo(mag_lo),
        .mag_hi(mag_hi),
        .stream_rd_en(stream_rd_en),
        .stream_rd_sel(stream_rd_sel),
        .stream_rd_addr(stream_rd_addr),
        .max0_a_men(max0_a_men),
        .max0_a_addr(max0_a_addr),
        .max0_a_din(max0_a_din),
        .max1_a_men(max1_a_men),
        .max1_a_addr(max1_a_addr),
        .max1_a_din(max1_a_din),
        .max0_b_men(max0_b_men),
        .max0_b_addr(max0_b_addr),
        .max1_b_men(max1_b_men),
        .max1_b_addr(max1_b_addr),
        .max0_b_dout(max0_b_dout[15:0]),
        .max1_b_dout(max1_b_dout[15:0]),
        .lane_error(lane_error),
        .stream_start(stream_start),
        .busy(tracker_busy)
    );

    rmi_result_out_b2 u_result_out (
        .clk(result_clk),
        .rst_n(core_rst_n),
        .halt(halt),
        .stream_start(stream_start),
        .threshold(threshold),
        .rd_en(stream_rd_en),
        .rd_sel(stream_rd_sel),
        .rd_addr(stream_rd_addr),
        .max0_dout(max0_b_dout[19:0]),
        .max1_dout(max1_b_dout[19:0]),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_mag(res_mag),
        .res_hyp(res_hyp),
        .res_cell(res_cell),
        .reading(result_reading),
        .busy(result_busy),
        .stream_done(stream_done),
        .stream_sent(stream_sent)
    );

    // Max tables: port A writes, port B reads
    rmi_sram_2p u_max0 (
        .clk(clk),
        .a_men(max0_a_men),
        .a_wen(max0_a_men),
        .a_ren(1'b0),
        .a_addr(max0_a_addr),
        .a_din({12'd0, max0_a_din}),
        .a_bm({32{1'b1}}),
        .a_dout_q(max0_a_dout),
        .a_bist_en(max_a_bist_en),
        .a_bist_men(max_a_bist_men),
        .a_bist_wen(max_bist_wen),
        .a_bist_ren(max_bist_ren),
        .a_bist_addr(max_bist_addr),
        .a_bist_din({32{max_bist_data}}),
        .a_bist_bm({32{1'b1}}),
        .b_men(max0_b_men),
        .b_wen(1'b0),
        .b_ren(max0_b_men),
        .b_addr(max0_b_addr),
        .b_din(32'd0),
        .b_bm(32'd0),
        .b_dout_q(max0_b_dout),
        .b_bist_en(max_b_bist_en),
        .b_bist_men(max_b_bist_men),
        .b_bist_wen(max_bist_wen),
        .b_bist_ren(max_bist_ren),
        .b_bist_addr(max_bist_addr),
        .b_bist_din({32{max_bist_data}}),
        .b_bist_bm({32{1'b1}})
    );

    rmi_sram_2p u_max1 (
        .clk(clk),
        .a_men(max1_a_men),
        .a_wen(max1_a_men),
        .a_ren(1'b0),
        .a_addr(max1_a_addr),
        .a_din({12'd0, max1_a_din}),
        .a_bm({32{1'b1}}),
        .a_dout_q(max1_a_dout),
        .a_bist_en(max_a_bist_en),
        .a_bist_men(max_a_bist_men),
        .a_bist_wen(max_bist_wen),
        .a_bist_ren(max_bist_ren),
        .a_bist_addr(max_bist_addr),
        .a_bist_din({32{max_bist_data}}),
        .a_bist_bm({32{1'b1}}),
        .b_men(max1_b_men),
        .b_wen(1'b0),
        .b_ren(max1_b_men),
        .b_addr(max1_b_addr),
        .b_din(32'd0),
        .b_bm(32'd0),
        .b_dout_q(max1_b_dout),
        .b_bist_en(max_b_bist_en),
        .b_bist_men(max_b_bist_men),
        .b_bist_wen(max_bist_wen),
        .b_bist_ren(max_bist_ren),
        .b_bist_addr(max_bist_addr),
        .b_bist_din({32{max_bist_data}}),
        .b_bist_bm({32{1'b1}})
    );

    // Register port
    rmi_cfg_port u_cfg_port (
        .clk(cfg_domain_clk),
        .rst_n(cfg_domain_rst_n),
        .core_rst_n(rst_n),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .port_hold(port_hold),
        .port_req(port_req),
        .port_we(port_we),
        .port_addr(port_addr),
        .port_wdata(port_wdata),
        .port_ack(port_ack),
        .port_rdata(port_rdata)
    );

    rmi_regfile_b2 u_regfile (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .port_hold(port_hold),
        .port_req(port_req),
        .port_we(port_we),
        .port_addr(port_addr),
        .port_wdata(port_wdata),
        .port_ack(port_ack),
        .port_rdata(port_rdata),
        .frame_error(frame_error),
        .lane_error(lane_error),
        .stream_done(stream_done),
        .stream_sent(stream_sent),
        .busy((|buffer_full) || processing || tracker_busy || result_busy),
        .wait_unlock(wait_unlock),
        .mbist_run(halt),
        .copy_busy(copy_busy),
        .copy_index(copy_index),
        .copy_ratio(copy_ratio),
        .copy_hyp(copy_hyp),
        .lock(lock),
        .threshold(threshold)
    );

    // Test access port and memory BIST
    rmi_tap_b2 u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .status_rst_n(tap_status_rst_n),
        .mbist_done(mbist_done),
        .mbist_pass(mbist_pass),
        .mbist_fail(mbist_fail),
        .mbist_run(tap_mbist_run)
    );

    rmi_top_mbist_b2 u_top_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .run(tap_mbist_run),
        .running(halt),
        .done(mbist_done),
        .pass(mbist_pass),
        .fail(mbist_fail),
        .lane_start(lane_mbist_start),
        .lane_done(lane_mbist_done),
        .lane_fail(lane_mbist_fail),
        .band_bist_en(band_bist_en),
        .band_men(band_bist_men),
        .band_wen(band_bist_wen),
        .band_ren(band_bist_ren),
        .band_addr(band_bist_addr),
        .band_data(band_bist_data),
        .band_check(band_bist_check),
        .band_expect(band_bist_expect),
        .band_clear(band_bist_clear),
        .band0_fail(band0_fail),
        .band1_fail(band1_fail),
        .max_a_bist_en(max_a_bist_en),
        .max_a_men(max_a_bist_men),
        .max_b_bist_en(max_b_bist_en),
        .max_b_men(max_b_bist_men),
        .max_wen(max_bist_wen),
        .max_ren(max_bist_ren),
        .max_addr(max_bist_addr),
        .max_data(max_bist_data),
        .max0_a_dout(max0_a_dout),
        .max0_b_dout(max0_b_dout),
        .max1_a_dout(max1_a_dout),
        .max1_b_dout(max1_b_dout)
    );

    // Lanes
    wire [19:0] lane_scan_out;

    rmi_lane_b2 u_lane0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .bcast_valid(bcast_valid),
        .bcast_first(bcast_first),
        .bcast_pass(bcast_pass),
        .bcast_i(bcast_i),
        .bcast_q(bcast_q),
        .bcast_ready(bcast_ready[0]),
        .hyp_we(hyp_we),
        .hyp_addr(hyp_addr),
        .hyp_data(hyp_data[15:0]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_data(tbl_data),
        .mag_ready(mag_ready),
        .mag_valid(mag_valid[0]),
        .mag_cell(mag_cell[8:0]),
        .mag_lo(mag_lo[15:0]),
        .mag_hi(mag_hi[15:0]),
        .mbist_start(lane_mbist_start),
        .mbist_done(lane_mbist_done[0]),
        .mbist_fail(lane_mbist_fail[3:0]),
        .scan_in(5'd0),
        .scan_out(lane_scan_out[4:0]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    rmi_lane_b2 u_lane1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .bcast_valid(bcast_valid),
        .bcast_first(bcast_first),
        .bcast_pass(bcast_pass),
        .bcast_i(bcast_i),
        .bcast_q(bcast_q),
        .bcast_ready(bcast_ready[1]),
        .hyp_we(hyp_we),
        .hyp_addr(hyp_addr),
        .hyp_data(hyp_data[31:16]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_data(tbl_data),
        .mag_ready(mag_ready),
        .mag_valid(mag_valid[1]),
        .mag_cell(mag_cell[17:9]),
        .mag_lo(mag_lo[31:16]),
        .mag_hi(mag_hi[31:16]),
        .mbist_start(lane_mbist_start),
        .mbist_done(lane_mbist_done[1]),
        .mbist_fail(lane_mbist_fail[7:4]),
        .scan_in(5'd0),
        .scan_out(lane_scan_out[9:5]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    rmi_lane_b2 u_lane2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .bcast_valid(bcast_valid),
        .bcast_first(bcast_first),
        .bcast_pass(bcast_pass),
        .bcast_i(bcast_i),
        .bcast_q(bcast_q),
        .bcast_ready(bcast_ready[2]),
        .hyp_we(hyp_we),
        .hyp_addr(hyp_addr),
        .hyp_data(hyp_data[47:32]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_data(tbl_data),
        .mag_ready(mag_ready),
        .mag_valid(mag_valid[2]),
        .mag_cell(mag_cell[26:18]),
        .mag_lo(mag_lo[47:32]),
        .mag_hi(mag_hi[47:32]),
        .mbist_start(lane_mbist_start),
        .mbist_done(lane_mbist_done[2]),
        .mbist_fail(lane_mbist_fail[11:8]),
        .scan_in(5'd0),
        .scan_out(lane_scan_out[14:10]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    rmi_lane_b2 u_lane3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .bcast_valid(bcast_valid),
        .bcast_first(bcast_first),
        .bcast_pass(bcast_pass),
        .bcast_i(bcast_i),
        .bcast_q(bcast_q),
        .bcast_ready(bcast_ready[3]),
        .hyp_we(hyp_we),
        .hyp_addr(hyp_addr),
        .hyp_data(hyp_data[63:48]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_data(tbl_data),
        .mag_ready(mag_ready),
        .mag_valid(mag_valid[3]),
        .mag_cell(mag_cell[35:27]),
        .mag_lo(mag_lo[63:48]),
        .mag_hi(mag_hi[63:48]),
        .mbist_start(lane_mbist_start),
        .mbist_done(lane_mbist_done[3]),
        .mbist_fail(lane_mbist_fail[15:12]),
        .scan_in(5'd0),
        .scan_out(lane_scan_out[19:15]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

endmodule
