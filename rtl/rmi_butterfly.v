// Radix-2 decimation-in-frequency butterfly over one bank word, three register stages.
// The first stage forms the halved sum and difference of the word's two points, the
// second multiplies the difference by the twiddle's low and high bytes, and the third
// adds the partial products with rounding. The sum leaves a cycle before the product.
module rmi_butterfly (
    input  wire               clk,
    input  wire [63:0]        word,
    input  wire               inverse,
    input  wire signed [15:0] cosine,
    input  wire signed [15:0] sine,
    output reg  [31:0]        sum_out,
    output reg  [31:0]        product_out
);

    // Halved sum and difference
    wire signed [16:0] a_i = {word[15], word[15:0]};
    wire signed [16:0] a_q = {word[31], word[31:16]};
    wire signed [16:0] c_i = {word[47], word[47:32]};
    wire signed [16:0] c_q = {word[63], word[63:48]};

    wire signed [16:0] total_i = a_i + c_i + 17'sd1;
    wire signed [16:0] total_q = a_q + c_q + 17'sd1;
    wire signed [16:0] diff_i  = a_i - c_i + 17'sd1;
    wire signed [16:0] diff_q  = a_q - c_q + 17'sd1;

    reg [31:0]        sum_early;
    reg signed [15:0] d_i;
    reg signed [15:0] d_q;
    reg               inverse_early;

    // The difference wraps to 16 bits as the numerics require
    always @(posedge clk) begin
        sum_early     <= {total_q[16:1], total_i[16:1]};
        d_i           <= diff_i[16:1];
        d_q           <= diff_q[16:1];
        inverse_early <= inverse;
    end

    // Partial products on the twiddle's bytes
    wire signed [8:0] cos_low  = {1'b0, cosine[7:0]};
    wire signed [7:0] cos_high = cosine[15:8];
    wire signed [8:0] sin_low  = {1'b0, sine[7:0]};
    wire signed [7:0] sin_high = sine[15:8];

    reg signed [24:0] i_cos_low;
    reg signed [23:0] i_cos_high;
    reg signed [24:0] q_sin_low;
    reg signed [23:0] q_sin_high;
    reg signed [24:0] q_cos_low;
    reg signed [23:0] q_cos_high;
    reg signed [24:0] i_sin_low;
    reg signed [23:0] i_sin_high;
    reg               inverse_late;

    always @(posedge clk) begin
        i_cos_low    <= d_i * cos_low;
        i_cos_high   <= d_i * cos_high;
        q_sin_low    <= d_q * sin_low;
        q_sin_high   <= d_q * sin_high;
        q_cos_low    <= d_q * cos_low;
        q_cos_high   <= d_q * cos_high;
        i_sin_low    <= d_i * sin_low;
        i_sin_high   <= d_i * sin_high;
        inverse_late <= inverse_early;
        sum_out      <= sum_early;
    end

    // Complex product with the rounding constant. The forward transform uses the
    // conjugate sign pattern, so the subtracted pair is inverted and the two
    // carries of its negation are folded into the constant.
    wire signed [32:0] negate_mask = {33{inverse_late}};
    wire signed [32:0] keep_mask   = {33{!inverse_late}};
    wire signed [32:0] carry_i     = inverse_late ? 33'sd16386 : 33'sd16384;
    wire signed [32:0] carry_q     = inverse_late ? 33'sd16384 : 33'sd16386;

    wire signed [32:0] high_i_cos = {i_cos_high[23], i_cos_high, 8'd0};
    wire signed [32:0] high_q_sin = {q_sin_high[23], q_sin_high, 8'd0};
    wire signed [32:0] high_q_cos = {q_cos_high[23], q_cos_high, 8'd0};
    wire signed [32:0] high_i_sin = {i_sin_high[23], i_sin_high, 8'd0};
    wire signed [32:0] low_i_cos  = {{8{i_cos_low[24]}}, i_cos_low};
    wire signed [32:0] low_q_sin  = {{8{q_sin_low[24]}}, q_sin_low};
    wire signed [32:0] low_q_cos  = {{8{q_cos_low[24]}}, q_cos_low};
    wire signed [32:0] low_i_sin  = {{8{i_sin_low[24]}}, i_sin_low};

    wire signed [32:0] real_sum = low_i_cos + high_i_cos
                                + (low_q_sin ^ negate_mask) + (high_q_sin ^ negate_mask)
                                + carry_i;
    wire signed [32:0] imag_sum = low_q_cos + high_q_cos
                                + (low_i_sin ^ keep_mask) + (high_i_sin ^ keep_mask)
                                + carry_q;

    always @(posedge clk)
        product_out <= {imag_sum[30:15], real_sum[30:15]};

endmodule
