// Phase rotator of the load path. A 16-bit accumulator holds the phase of the step
// whose samples enter, cleared by start and advanced by inc after every 32 samples.
// The top byte of the phase picks sine and cosine, and the sample is multiplied by
// exp(-j*phase) over four register stages, the last being the interpolator's newest
// window entry.
module rmi_rotator (
    input  wire               clk,
    input  wire               start,
    input  wire [15:0]        inc,
    input  wire signed [11:0] sample_i,
    input  wire signed [11:0] sample_q,
    output reg  signed [15:0] rotated_i,
    output reg  signed [15:0] rotated_q
);

    reg        [15:0] phase;
    reg        [4:0]  burst;
    reg signed [11:0] in_i;
    reg signed [11:0] in_q;

    // Step phase
    always @(posedge clk) begin
        in_i <= sample_i;
        in_q <= sample_q;
        if (start) begin
            phase <= 16'd0;
            burst <= 5'd0;
        end else begin
            burst <= burst + 5'd1;
            if (burst == 5'd31)
                phase <= phase + inc;
        end
    end

    // Sine and cosine
    wire signed [11:0] sine;
    wire signed [11:0] cosine;

    rmi_sincos u_sincos (
        .angle(phase[15:8]),
        .sine(sine),
        .cosine(cosine)
    );

    reg signed [11:0] sine_q;
    reg signed [11:0] cosine_q;
    reg signed [11:0] table_i;
    reg signed [11:0] table_q;

    always @(posedge clk) begin
        sine_q   <= sine;
        cosine_q <= cosine;
        table_i  <= in_i;
        table_q  <= in_q;
    end

    // Partial products on the table value's low six and high six bits, so that each
    // multiply is split over this stage and the next
    wire signed [6:0] sine_low    = {1'b0, sine_q[5:0]};
    wire signed [5:0] sine_high   = sine_q[11:6];
    wire signed [6:0] cosine_low  = {1'b0, cosine_q[5:0]};
    wire signed [5:0] cosine_high = cosine_q[11:6];

    reg signed [18:0] i_cos_low;
    reg signed [17:0] i_cos_high;
    reg signed [18:0] q_sin_low;
    reg signed [17:0] q_sin_high;
    reg signed [18:0] q_cos_low;
    reg signed [17:0] q_cos_high;
    reg signed [18:0] i_sin_low;
    reg signed [17:0] i_sin_high;

    always @(posedge clk) begin
        i_cos_low  <= table_i * cosine_low;
        i_cos_high <= table_i * cosine_high;
        q_sin_low  <= table_q * sine_low;
        q_sin_high <= table_q * sine_high;
        q_cos_low  <= table_q * cosine_low;
        q_cos_high <= table_q * cosine_high;
        i_sin_low  <= table_i * sine_low;
        i_sin_high <= table_i * sine_high;
    end

    // Sum, round and drop eight bits; the results always fit in 16 bits
    wire signed [24:0] high_i_cos = {i_cos_high[17], i_cos_high, 6'd0};
    wire signed [24:0] high_q_sin = {q_sin_high[17], q_sin_high, 6'd0};
    wire signed [24:0] high_q_cos = {q_cos_high[17], q_cos_high, 6'd0};
    wire signed [24:0] high_i_sin = {i_sin_high[17], i_sin_high, 6'd0};
    wire signed [24:0] low_i_cos  = {{6{i_cos_low[18]}}, i_cos_low};
    wire signed [24:0] low_q_sin  = {{6{q_sin_low[18]}}, q_sin_low};
    wire signed [24:0] low_q_cos  = {{6{q_cos_low[18]}}, q_cos_low};
    wire signed [24:0] low_i_sin  = {{6{i_sin_low[18]}}, i_sin_low};

    wire signed [24:0] sum_i = high_i_cos + low_i_cos + high_q_sin + low_q_sin + 25'sd128;
    wire signed [24:0] sum_q = high_q_cos + low_q_cos - high_i_sin - low_i_sin + 25'sd128;

    always @(posedge clk) begin
        rotated_i <= sum_i[23:8];
        rotated_q <= sum_q[23:8];
    end

endmodule
