// Register file on the core side of the register port. It keeps the master hypothesis
// and ratio tables, CTRL, STATUS, INTERVALS, THRESHOLD and DETECTIONS, answers one access
// per request from the cfg_clk front end and feeds the broadcast's table copy. Table and
// CTRL writes wait while a copy runs. The registers take their reset from the front
// end's hold, which is raised only once cfg_ack is held low.
module rmi_regfile_b2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        port_hold,
    input  wire        port_req,
    input  wire        port_we,
    input  wire [7:0]  port_addr,
    input  wire [15:0] port_wdata,
    output reg         port_ack,
    output reg  [15:0] port_rdata,

    input  wire        frame_error,
    input  wire        lane_error,
    input  wire        stream_done,
    input  wire [10:0] stream_sent,
    input  wire        busy,
    input  wire        wait_unlock,
    input  wire        mbist_run,

    input  wire        copy_busy,
    input  wire [4:0]  copy_index,
    output wire [15:0] copy_ratio,
    output wire [63:0] copy_hyp,
    output reg         lock,
    output reg  [15:0] threshold
);

    localparam [15:0] PART_NUMBER = 16'h0a51;
    localparam [15:0] RATIO_MIN   = 16'h7000;
    localparam [15:0] RATIO_MAX   = 16'h9000;
    localparam [15:0] RATIO_ONE   = 16'h8000;

    reg  [15:0] hyp [0:15];
    reg  [15:0] ratio [0:31];
    reg  [15:0] intervals;
    reg  [10:0] detections;
    reg         frame_err;
    reg         lane_err;
    reg  [15:0] read_value;

    wire        hold_sync;
    wire        req_sync;
    wire        regs_rst_n;

    integer     n;

    // Reset order: the front end's hold, synchronized here, resets the registers
    rmi_sync2 u_hold_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(port_hold),
        .q(hold_sync)
    );

    assign regs_rst_n = test_mode ? rst_n : !hold_sync;

    rmi_sync2 u_req_sync (
        .clk(clk),
        .rst_n(regs_rst_n),
        .d(port_req),
        .q(req_sync)
    );

    // Decode
    wire        is_ctrl   = (port_addr == 8'h01);
    wire        is_status = (port_addr == 8'h02);
    wire        is_threshold = (port_addr == 8'h04);
    wire        is_hyp    = (port_addr[7:4] == 4'h1);
    wire        is_ratio  = (port_addr[7:5] == 3'b001);
    wire        held      = port_we && copy_busy && (is_ctrl || is_hyp || is_ratio);
    wire        access    = req_sync && !port_ack && !held;
    wire        write     = access && port_we;
    wire        clear_frame = write && is_status && port_wdata[0];
    wire        clear_lane  = write && is_status && port_wdata[1];

    wire [15:0] ratio_clamped = (port_wdata < RATIO_MIN) ? RATIO_MIN :
                                (port_wdata > RATIO_MAX) ? RATIO_MAX : port_wdata;

    always @(*) begin
        read_value = 16'd0;
        if (is_hyp)
            read_value = hyp[port_addr[3:0]];
        else if (is_ratio)
            read_value = ratio[port_addr[4:0]];
        else begin
            case (port_addr)
                8'h00: read_value = PART_NUMBER;
                8'h01: read_value = {15'd0, lock};
                8'h02: read_value = {11'd0, mbist_run, wait_unlock, busy, lane_err, frame_err};
                8'h03: read_value = intervals;
                8'h04: read_value = threshold;
                8'h05: read_value = {5'd0, detections};
                default: read_value = 16'd0;
            endcase
        end
    end

    // Handshake
    always @(posedge clk or negedge regs_rst_n) begin
        if (!regs_rst_n) begin
            port_ack   <= 1'b0;
            port_rdata <= 16'd0;
        end else if (access) begin
            port_ack   <= 1'b1;
            port_rdata <= read_value;
        end else if (!req_sync) begin
            port_ack   <= 1'b0;
        end
    end

    // Registers
    always @(posedge clk or negedge regs_rst_n) begin
        if (!regs_rst_n) begin
            lock      <= 1'b0;
            frame_err <= 1'b0;
            lane_err  <= 1'b0;
            intervals <= 16'd0;
            threshold <= 16'd0;
            detections <= 11'd0;
            for (n = 0; n < 16; n = n + 1)
                hyp[n] <= 16'd0;
            for (n = 0; n < 32; n = n + 1)
                ratio[n] <= RATIO_ONE;
        end else begin
            frame_err <= frame_error || (frame_err && !clear_frame);
            lane_err  <= lane_error || (lane_err && !clear_lane);
            if (stream_done) begin
                intervals  <= intervals + 16'd1;
                detections <= stream_sent;
            end
            if (write && is_threshold)
                threshold <= port_wdata;
            if (write && is_ctrl)
                lock <= port_wdata[0];
            if (write && is_hyp)
                hyp[port_addr[3:0]] <= port_wdata;
            if (write && is_ratio)
                ratio[port_addr[4:0]] <= ratio_clamped;
        end
    end

    // Copy port: lane i takes hypothesis 4 * pass + i
    assign copy_ratio = ratio[copy_index];
    assign copy_hyp   = {hyp[{copy_index[1:0], 2'd3}], hyp[{copy_index[1:0], 2'd2}],
                         hyp[{copy_index[1:0], 2'd1}], hyp[{copy_index[1:0], 2'd0}]};

endmodule
