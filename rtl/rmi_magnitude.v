// Alpha-max-plus-beta-min magnitudes of a stage-10 pair, three register stages, the
// last of them the lane's mag_ outputs
module rmi_magnitude (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        abort,
    input  wire        pair_valid,
    input  wire        pair_final,
    input  wire [8:0]  pair_cell,
    input  wire [31:0] pair_low,
    input  wire [31:0] pair_high,
    output reg         mag_valid,
    output reg         mag_last,
    output reg  [8:0]  mag_cell,
    output reg  [15:0] mag_lo,
    output reg  [15:0] mag_hi
);

    function [15:0] absolute;
        input [15:0] value;
        begin
            absolute = value[15] ? ~value + 16'd1 : value;
        end
    endfunction

    function [15:0] estimate;
        input [15:0] larger;
        input [15:0] smaller;
        reg   [17:0] triple;
        begin
            triple   = {2'b00, smaller} + {1'b0, smaller, 1'b0};
            estimate = larger + {1'b0, triple[17:3]};
        end
    endfunction

    // Control pipe
    reg [1:0] valid_pipe;
    reg [1:0] final_pipe;
    reg [8:0] cell_early;
    reg [8:0] cell_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 2'b00;
            final_pipe <= 2'b00;
            mag_valid  <= 1'b0;
            mag_last   <= 1'b0;
        end else if (abort) begin
            valid_pipe <= 2'b00;
            final_pipe <= 2'b00;
            mag_valid  <= 1'b0;
            mag_last   <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[0], pair_valid};
            final_pipe <= {final_pipe[0], pair_final};
            mag_valid  <= valid_pipe[1];
            mag_last   <= final_pipe[1];
        end
    end

    // Absolute values; |-32768| fits as an unsigned 16-bit number
    reg [15:0] low_i;
    reg [15:0] low_q;
    reg [15:0] high_i;
    reg [15:0] high_q;

    // Data registers load only with a pair, so the outputs hold between passes
    always @(posedge clk) begin
        if (pair_valid) begin
            cell_early <= pair_cell;
            low_i      <= absolute(pair_low[15:0]);
            low_q      <= absolute(pair_low[31:16]);
            high_i     <= absolute(pair_high[15:0]);
            high_q     <= absolute(pair_high[31:16]);
        end
    end

    // Larger and smaller component
    reg [15:0] low_large;
    reg [15:0] low_small;
    reg [15:0] high_large;
    reg [15:0] high_small;

    always @(posedge clk) begin
        if (valid_pipe[0]) begin
            cell_late  <= cell_early;
            low_large  <= (low_i > low_q) ? low_i : low_q;
            low_small  <= (low_i > low_q) ? low_q : low_i;
            high_large <= (high_i > high_q) ? high_i : high_q;
            high_small <= (high_i > high_q) ? high_q : high_i;
        end
    end

    // Outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_cell <= 9'd0;
            mag_lo   <= 16'd0;
            mag_hi   <= 16'd0;
        end else if (valid_pipe[1]) begin
            mag_cell <= cell_late;
            mag_lo   <= estimate(low_large, low_small);
            mag_hi   <= estimate(high_large, high_small);
        end
    end

endmodule
