// Slow-time interpolator of the load path. Rotated samples shift through a window of
// the nine newest, and output burst m of a step is formed while burst m + 4 enters, so
// ratios up to 1.125 never wait for a sample. The position m * ratio is accumulated,
// its integer part picks the window entry and its fraction weights the difference to
// the next burst; from burst 31 on the last sample is taken alone.
module rmi_interp (
    input  wire               clk,
    input  wire signed [15:0] newest_i,
    input  wire signed [15:0] newest_q,
    input  wire               count_valid,
    input  wire [4:0]         burst,
    input  wire [15:0]        ratio,
    output reg  signed [15:0] out_i,
    output reg  signed [15:0] out_q
);

    // Window, entry 0 being the rotator's output register
    reg [255:0] history;

    always @(posedge clk)
        history <= {history[223:0], newest_q, newest_i};

    function [31:0] entry;
        input [3:0]   index;
        input [31:0]  newest;
        input [255:0] older;
        begin
            case (index)
                4'd0:    entry = newest;
                4'd1:    entry = older[31:0];
                4'd2:    entry = older[63:32];
                4'd3:    entry = older[95:64];
                4'd4:    entry = older[127:96];
                4'd5:    entry = older[159:128];
                4'd6:    entry = older[191:160];
                4'd7:    entry = older[223:192];
                default: entry = older[255:224];
            endcase
        end
    endfunction

    // Position within the step
    reg [20:0] position;

    always @(posedge clk) begin
        if (!count_valid || burst == 5'd31)
            position <= 21'd0;
        else
            position <= position + {5'd0, ratio};
    end

    wire [5:0] whole   = position[20:15];
    wire       clamped = whole >= 6'd31;
    wire [3:0] base    = clamped ? 4'd15 : whole[3:0];

    // The true offset lies in 1 to 8, so four bits of the difference are enough
    wire [3:0] offset  = burst[3:0] + 4'd4 - base;

    reg [3:0] select;
    reg [7:0] fraction;
    reg       hold_last;

    always @(posedge clk) begin
        select    <= offset;
        fraction  <= clamped ? 8'd0 : position[14:7];
        hold_last <= clamped;
    end

    // Neighbours and their difference
    wire [31:0] lower = entry(select, {newest_q, newest_i}, history);
    wire [31:0] upper = hold_last ? lower : entry(select - 4'd1, {newest_q, newest_i}, history);

    wire signed [15:0] lower_i = lower[15:0];
    wire signed [15:0] lower_q = lower[31:16];
    wire signed [15:0] upper_i = upper[15:0];
    wire signed [15:0] upper_q = upper[31:16];

    reg signed [15:0] base_i;
    reg signed [15:0] base_q;
    reg signed [16:0] delta_i;
    reg signed [16:0] delta_q;
    reg        [7:0]  weight;

    always @(posedge clk) begin
        base_i  <= lower_i;
        base_q  <= lower_q;
        delta_i <= upper_i - lower_i;
        delta_q <= upper_q - lower_q;
        weight  <= fraction;
    end

    // Weighted difference, split on the weight's two nibbles
    wire signed [4:0] weight_low  = {1'b0, weight[3:0]};
    wire signed [4:0] weight_high = {1'b0, weight[7:4]};

    reg signed [15:0] start_i;
    reg signed [15:0] start_q;
    reg signed [20:0] step_i_low;
    reg signed [20:0] step_i_high;
    reg signed [20:0] step_q_low;
    reg signed [20:0] step_q_high;

    always @(posedge clk) begin
        start_i     <= base_i;
        start_q     <= base_q;
        step_i_low  <= delta_i * weight_low;
        step_i_high <= delta_i * weight_high;
        step_q_low  <= delta_q * weight_low;
        step_q_high <= delta_q * weight_high;
    end

    // Round and add; the result lies between the neighbours, so 16 bits suffice
    wire signed [24:0] shifted_i = {step_i_high, 4'd0};
    wire signed [24:0] shifted_q = {step_q_high, 4'd0};
    wire signed [24:0] low_i     = {{4{step_i_low[20]}}, step_i_low};
    wire signed [24:0] low_q     = {{4{step_q_low[20]}}, step_q_low};
    wire signed [24:0] rounded_i = shifted_i + low_i + 25'sd128;
    wire signed [24:0] rounded_q = shifted_q + low_q + 25'sd128;

    always @(posedge clk) begin
        out_i <= start_i + rounded_i[23:8];
        out_q <= start_q + rounded_q[23:8];
    end

endmodule
