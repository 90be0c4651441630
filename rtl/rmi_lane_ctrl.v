// Lane control: broadcast handshake, table copies, load timing and pass sequencing.
// A pass starts on bcast_first while the lane is idle. The load is timed by one cycle
// counter that places the interpolator's count and the bank 0 writes, after which the
// FFT engine runs the stages, and the lane is idle again once the last pair has left.
// An MBIST start aborts the pass and holds the lane until the run is done.
module rmi_lane_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bcast_valid_pin,
    input  wire        bcast_first_pin,
    input  wire        bcast_valid,
    input  wire        bcast_first,
    input  wire [1:0]  bcast_pass,
    input  wire        hyp_we,
    input  wire [1:0]  hyp_addr,
    input  wire [15:0] hyp_data,
    input  wire        tbl_we,
    input  wire [4:0]  tbl_addr,
    input  wire [15:0] tbl_data,
    input  wire        mbist_start,
    input  wire        mbist_done,
    input  wire        pass_done,
    output reg         bcast_ready,
    output wire        load_start,
    output wire        load_enable,
    output reg  [15:0] inc,
    output reg         interp_valid,
    output wire [4:0]  interp_burst,
    output reg  [15:0] interp_ratio,
    output reg         load_write,
    output reg  [9:0]  load_point,
    output wire        fft_start,
    output wire        abort
);

    localparam IDLE      = 2'd0;
    localparam LOAD      = 2'd1;
    localparam TRANSFORM = 2'd2;
    localparam MBIST     = 2'd3;

    // Offsets in the load, counted from the cycle in which the first sample is
    // registered: the interpolator's position stage trails by 7 cycles and its output
    // by 11, and the engine may start once the last write has been registered
    localparam [10:0] INTERP_FIRST = 11'd6;
    localparam [10:0] WRITE_FIRST  = 11'd10;
    localparam [10:0] LOAD_LAST    = 11'd1035;

    localparam [15:0] RATIO_MIN = 16'h7000;
    localparam [15:0] RATIO_ONE = 16'h8000;
    localparam [15:0] RATIO_MAX = 16'h9000;

    reg [1:0]  state;
    reg [10:0] load_cycle;
    reg [9:0]  interp_count;

    assign abort      = mbist_start;
    assign load_start = (state == IDLE) && bcast_valid && bcast_first && !mbist_start;
    assign fft_start  = (state == LOAD) && (load_cycle == LOAD_LAST) && !mbist_start;

    // The load clock runs from the first sample to the engine's start
    assign load_enable = load_start || (state == LOAD);

    // Tables, written only while idle
    reg [15:0] increments [0:3];
    reg [15:0] ratios [0:31];

    wire [15:0] ratio_clamped = (tbl_data < RATIO_MIN) ? RATIO_MIN :
                                (tbl_data > RATIO_MAX) ? RATIO_MAX : tbl_data;

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1)
                increments[entry] <= 16'd0;
            for (entry = 0; entry < 32; entry = entry + 1)
                ratios[entry] <= RATIO_ONE;
        end else if (state == IDLE) begin
            if (hyp_we)
                increments[hyp_addr] <= hyp_data;
            if (tbl_we)
                ratios[tbl_addr] <= ratio_clamped;
        end
    end

    // Pass state
    wire [1:0] state_next = mbist_start                       ? MBIST :
                            load_start                        ? LOAD :
                            fft_start                         ? TRANSFORM :
                            (state == TRANSFORM && pass_done) ? IDLE :
                            (state == MBIST && mbist_done)    ? IDLE :
                            state;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            load_cycle <= 11'd0;
            inc        <= 16'd0;
        end else begin
            state <= state_next;
            if (state_next == LOAD)
                load_cycle <= load_cycle + 11'd1;
            else
                load_cycle <= 11'd0;
            if (load_start)
                inc <= increments[bcast_pass];
        end
    end

    // The ready flop also sees the pins, so that it falls in the cycle after
    // bcast_first as the broadcast source expects
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bcast_ready <= 1'b0;
        else
            bcast_ready <= (state_next == IDLE) && !(bcast_ready && bcast_valid_pin && bcast_first_pin);
    end

    // Interpolator count and ratio
    wire       interp_begin = (state == LOAD) && (load_cycle == INTERP_FIRST);
    wire       interp_end   = interp_valid && (interp_count == 10'd1023);
    wire [9:0] interp_next  = interp_begin ? 10'd0 : interp_count + 10'd1;

    assign interp_burst = interp_count[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interp_valid <= 1'b0;
            interp_count <= 10'd0;
            interp_ratio <= RATIO_ONE;
        end else if (mbist_start || interp_end) begin
            interp_valid <= 1'b0;
            interp_count <= 10'd0;
        end else if (interp_begin || interp_valid) begin
            interp_valid <= 1'b1;
            interp_count <= interp_next;
            interp_ratio <= ratios[interp_next[9:5]];
        end
    end

    // Bank 0 writes of the interpolated points
    wire write_begin = (state == LOAD) && (load_cycle == WRITE_FIRST);
    wire write_end   = load_write && (load_point == 10'd1023);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_write <= 1'b0;
            load_point <= 10'd0;
        end else if (mbist_start || write_end) begin
            load_write <= 1'b0;
            load_point <= 10'd0;
        end else if (write_begin) begin
            load_write <= 1'b1;
            load_point <= 10'd0;
        end else if (load_write) begin
            load_point <= load_point + 10'd1;
        end
    end

endmodule
