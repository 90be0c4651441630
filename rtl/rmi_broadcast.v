// Broadcast: runs the four passes of each interval. When a buffer is full and the
// lanes are idle, it copies the tables into the lanes (unless LOCK is set), then for
// each pass reads the buffer in step-major order and sends one sample per cycle to
// all lanes, waiting for the lanes to go idle between passes. The buffer is released
// once pass 3 has been read.
module rmi_broadcast (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        halt,

    input  wire [1:0]  full,
    output reg  [1:0]  release_buffer,
    output reg         rd_en0,
    output reg         rd_en1,
    output reg  [8:0]  rd_addr,
    output reg         rd_half,
    input  wire [23:0] rd_data0,
    input  wire [23:0] rd_data1,

    input  wire        lock,
    output wire        copy_busy,
    output wire [4:0]  copy_index,
    input  wire [15:0] copy_ratio,
    input  wire [63:0] copy_hyp,

    input  wire [3:0]  lanes_ready,
    output reg         bcast_valid,
    output reg         bcast_first,
    output reg  [1:0]  bcast_pass,
    output reg  [11:0] bcast_i,
    output reg  [11:0] bcast_q,
    output reg         hyp_we,
    output reg  [1:0]  hyp_addr,
    output reg  [63:0] hyp_data,
    output reg         tbl_we,
    output reg  [4:0]  tbl_addr,
    output reg  [15:0] tbl_data,
    output reg         mag_ready,
    input  wire        tables_busy,

    output reg  [1:0]  pass,
    output wire        active,
    output wire        wait_unlock
);

    localparam IDLE = 2'd0;
    localparam COPY = 2'd1;
    localparam SEND = 2'd2;
    localparam WAIT = 2'd3;

    reg  [1:0] state;
    reg  [9:0] index;
    reg        proc_sel;
    reg        copied;
    reg  [4:0] sample_valid;
    reg  [4:0] sample_first;
    reg  [4:0] sample_sel;

    wire lanes_idle = &lanes_ready;
    wire waiting    = (state == IDLE) && (proc_sel ? full[1] : full[0]);
    wire start      = waiting && lanes_idle && !halt && (!lock || copied);
    wire last_index = (index == 10'd1023);

    assign copy_busy   = (state == COPY) || (start && !lock);
    assign copy_index  = index[4:0];
    assign active      = (state != IDLE);
    assign wait_unlock = waiting && lock && !copied;

    // Pass sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            index          <= 10'd0;
            pass           <= 2'd0;
            proc_sel       <= 1'b0;
            copied         <= 1'b0;
            release_buffer <= 2'b00;
        end else if (halt) begin
            state          <= IDLE;
            index          <= 10'd0;
            pass           <= 2'd0;
            proc_sel       <= 1'b0;
            release_buffer <= 2'b00;
        end else begin
            release_buffer <= 2'b00;
            case (state)
                IDLE: begin
                    index <= 10'd0;
                    if (start) begin
                        pass  <= 2'd0;
                        state <= lock ? SEND : COPY;
                    end
                end

                COPY: begin
                    index <= index + 10'd1;
                    if (index[4:0] == 5'd31) begin
                        index  <= 10'd0;
                        copied <= 1'b1;
                        state  <= SEND;
                    end
                end

                SEND: begin
                    index <= index + 10'd1;
                    if (last_index) begin
                        state <= WAIT;
                        if (pass == 2'd3) begin
                            release_buffer <= proc_sel ? 2'b10 : 2'b01;
                            proc_sel       <= !proc_sel;
                        end
                    end
                end

                default: begin
                    // The lanes dropped bcast_ready long before the last sample left.
                    if (lanes_idle) begin
                        pass  <= pass + 2'd1;
                        state <= (pass == 2'd3) ? IDLE : SEND;
                    end
                end
            endcase
        end
    end

    // Buffer reads: each word is read once and gives two samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en0 <= 1'b0;
            rd_en1 <= 1'b0;
        end else begin
            rd_en0 <= (state == SEND) && !halt && !index[0] && !proc_sel;
            rd_en1 <= (state == SEND) && !halt && !index[0] && proc_sel;
        end
    end

    always @(posedge clk) begin
        rd_addr <= {index[9:5], index[4:1]};
        rd_half <= index[0];
    end

    // Sample pipeline: request, band register, macro, dout_q, band mux
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 5'd0;
            sample_first <= 5'd0;
            sample_sel   <= 5'd0;
        end else if (halt) begin
            sample_valid <= 5'd0;
            sample_first <= 5'd0;
        end else begin
            sample_valid <= {sample_valid[3:0], state == SEND};
            sample_first <= {sample_first[3:0], (state == SEND) && (index == 10'd0)};
            sample_sel   <= {sample_sel[3:0], proc_sel};
        end
    end

    // Lane outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_valid <= 1'b0;
            bcast_first <= 1'b0;
            bcast_pass  <= 2'd0;
            hyp_we      <= 1'b0;
            tbl_we      <= 1'b0;
            mag_ready   <= 1'b0;
        end else begin
            bcast_valid <= sample_valid[4] && !halt;
            bcast_first <= sample_first[4] && !halt;
            bcast_pass  <= pass;
            hyp_we      <= (state == COPY) && !halt && (index[4:2] == 3'd0);
            tbl_we      <= (state == COPY) && !halt;
            mag_ready   <= (pass != 2'd0) || !tables_busy;
        end
    end

    always @(posedge clk) begin
        bcast_i  <= sample_sel[4] ? rd_data1[11:0] : rd_data0[11:0];
        bcast_q  <= sample_sel[4] ? rd_data1[23:12] : rd_data0[23:12];
        hyp_addr <= index[1:0];
        hyp_data <= copy_hyp;
        tbl_addr <= index[4:0];
        tbl_data <= copy_ratio;
    end

endmodule
