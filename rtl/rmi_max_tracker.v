// Max tracker: for each pair of cells from the lanes, picks the largest of the four
// lanes' magnitudes (the lower lane on a tie) and keeps the running maximum in
// u_max0 (range bit 4 at 0) and u_max1 (range bit 4 at 1). Pass 0 writes the winner
// straight away; passes 1 to 3 read the stored entry on port B and write port A only
// when the winner is strictly larger. Port B is shared with the result stream.
module rmi_max_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        halt,
    input  wire [1:0]  pass,

    input  wire [3:0]  mag_valid,
    input  wire [8:0]  mag_cell,
    input  wire [63:0] mag_lo,
    input  wire [63:0] mag_hi,

    input  wire        stream_rd_en,
    input  wire        stream_rd_sel,
    input  wire [8:0]  stream_rd_addr,

    output reg         max0_a_men,
    output reg  [8:0]  max0_a_addr,
    output reg  [19:0] max0_a_din,
    output reg         max1_a_men,
    output reg  [8:0]  max1_a_addr,
    output reg  [19:0] max1_a_din,
    output reg         max0_b_men,
    output reg  [8:0]  max0_b_addr,
    output reg         max1_b_men,
    output reg  [8:0]  max1_b_addr,
    input  wire [15:0] max0_b_dout,
    input  wire [15:0] max1_b_dout,

    output reg         lane_error,
    output reg         stream_start,
    output wire        busy
);

    // Stage 0: lane outputs
    reg  [3:0]  in_valid;
    reg  [8:0]  in_cell;
    reg  [1:0]  in_pass;
    reg  [63:0] in_lo;
    reg  [63:0] in_hi;

    // Stage 1: pairwise winners
    reg         s1_valid;
    reg  [8:0]  s1_cell;
    reg  [1:0]  s1_pass;
    reg  [15:0] s1_lo01;
    reg  [15:0] s1_lo23;
    reg  [15:0] s1_hi01;
    reg  [15:0] s1_hi23;
    reg         s1_lo01_lane;
    reg         s1_lo23_lane;
    reg         s1_hi01_lane;
    reg         s1_hi23_lane;

    // Stages 2 and 3: final winner, then held to meet the stored entry
    reg         s2_valid;
    reg         s3_valid;
    reg  [8:0]  s2_cell;
    reg  [1:0]  s2_pass;
    reg  [15:0] s2_lo;
    reg  [15:0] s2_hi;
    reg  [1:0]  s2_lo_lane;
    reg  [1:0]  s2_hi_lane;
    reg  [8:0]  s3_cell;
    reg  [1:0]  s3_pass;
    reg  [15:0] s3_lo;
    reg  [15:0] s3_hi;
    reg  [1:0]  s3_lo_lane;
    reg  [1:0]  s3_hi_lane;

    reg  [8:0]  pair_count;

    wire [15:0] lo0 = in_lo[15:0];
    wire [15:0] lo1 = in_lo[31:16];
    wire [15:0] lo2 = in_lo[47:32];
    wire [15:0] lo3 = in_lo[63:48];
    wire [15:0] hi0 = in_hi[15:0];
    wire [15:0] hi1 = in_hi[31:16];
    wire [15:0] hi2 = in_hi[47:32];
    wire [15:0] hi3 = in_hi[63:48];

    wire        lo01_upper = (lo1 > lo0);
    wire        lo23_upper = (lo3 > lo2);
    wire        hi01_upper = (hi1 > hi0);
    wire        hi23_upper = (hi3 > hi2);
    wire        lo_upper   = (s1_lo23 > s1_lo01);
    wire        hi_upper   = (s1_hi23 > s1_hi01);

    wire        first_pass = (s3_pass == 2'd0);
    wire        lo_update  = s3_valid && (first_pass || (s3_lo > max0_b_dout));
    wire        hi_update  = s3_valid && (first_pass || (s3_hi > max1_b_dout));
    wire        table_read = in_valid[0] && (in_pass != 2'd0);

    assign busy = (|in_valid) || s1_valid || s2_valid || s3_valid || max0_a_men || max1_a_men
                  || max0_b_men || max1_b_men || lane_error || stream_start;

    // Stage 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 4'd0;
        else if (halt)
            in_valid <= 4'd0;
        else
            in_valid <= mag_valid;
    end

    always @(posedge clk) begin
        in_cell <= mag_cell;
        in_pass <= pass;
        in_lo   <= mag_lo;
        in_hi   <= mag_hi;
    end

    // Stage 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else if (halt)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid[0];
    end

    always @(posedge clk) begin
        s1_cell      <= in_cell;
        s1_pass      <= in_pass;
        s1_lo01      <= lo01_upper ? lo1 : lo0;
        s1_lo23      <= lo23_upper ? lo3 : lo2;
        s1_hi01      <= hi01_upper ? hi1 : hi0;
        s1_hi23      <= hi23_upper ? hi3 : hi2;
        s1_lo01_lane <= lo01_upper;
        s1_lo23_lane <= lo23_upper;
        s1_hi01_lane <= hi01_upper;
        s1_hi23_lane <= hi23_upper;
    end

    // Stages 2 and 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else if (halt) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        s2_cell    <= s1_cell;
        s2_pass    <= s1_pass;
        s2_lo      <= lo_upper ? s1_lo23 : s1_lo01;
        s2_hi      <= hi_upper ? s1_hi23 : s1_hi01;
        s2_lo_lane <= lo_upper ? {1'b1, s1_lo23_lane} : {1'b0, s1_lo01_lane};
        s2_hi_lane <= hi_upper ? {1'b1, s1_hi23_lane} : {1'b0, s1_hi01_lane};
        s3_cell    <= s2_cell;
        s3_pass    <= s2_pass;
        s3_lo      <= s2_lo;
        s3_hi      <= s2_hi;
        s3_lo_lane <= s2_lo_lane;
        s3_hi_lane <= s2_hi_lane;
    end

    // Port B: stored entries for passes 1 to 3, else the result stream's reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            max0_b_men <= 1'b0;
            max1_b_men <= 1'b0;
        end else if (halt) begin
            max0_b_men <= 1'b0;
            max1_b_men <= 1'b0;
        end else begin
            max0_b_men <= table_read || (stream_rd_en && !stream_rd_sel);
            max1_b_men <= table_read || (stream_rd_en && stream_rd_sel);
        end
    end

    always @(posedge clk) begin
        max0_b_addr <= table_read ? in_cell : stream_rd_addr;
        max1_b_addr <= table_read ? in_cell : stream_rd_addr;
    end

    // Port A: write back the winner
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            max0_a_men <= 1'b0;
            max1_a_men <= 1'b0;
        end else if (halt) begin
            max0_a_men <= 1'b0;
            max1_a_men <= 1'b0;
        end else begin
            max0_a_men <= lo_update;
            max1_a_men <= hi_update;
        end
    end

    always @(posedge clk) begin
        max0_a_addr <= s3_cell;
        max1_a_addr <= s3_cell;
        max0_a_din  <= {s3_pass, s3_lo_lane, s3_lo};
        max1_a_din  <= {s3_pass, s3_hi_lane, s3_hi};
    end

    // Pass end and lane agreement
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count   <= 9'd0;
            stream_start <= 1'b0;
            lane_error   <= 1'b0;
        end else if (halt) begin
            pair_count   <= 9'd0;
            stream_start <= 1'b0;
            lane_error   <= 1'b0;
        end else begin
            if (s3_valid)
                pair_count <= pair_count + 9'd1;
            stream_start <= s3_valid && (s3_pass == 2'd3) && (pair_count == 9'd511);
            lane_error   <= (in_valid != 4'd0) && (in_valid != 4'hf);
        end
    end

endmodule
