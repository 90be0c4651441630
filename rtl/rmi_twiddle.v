// Twiddle table: cos and sin of 2*pi*e/32 in Q15, registered
module rmi_twiddle (
    input  wire               clk,
    input  wire [3:0]         exponent,
    output reg  signed [15:0] cosine,
    output reg  signed [15:0] sine
);

    function signed [15:0] cosine_value;
        input [3:0] index;
        begin
            case (index)
            4'd0 : cosine_value = 16'sd32767;
            4'd1 : cosine_value = 16'sd32137;
            4'd2 : cosine_value = 16'sd30273;
            4'd3 : cosine_value = 16'sd27245;
            4'd4 : cosine_value = 16'sd23170;
            4'd5 : cosine_value = 16'sd18204;
            4'd6 : cosine_value = 16'sd12539;
            4'd7 : cosine_value = 16'sd6393;
            4'd8 : cosine_value = 16'sd0;
            4'd9 : cosine_value = -16'sd6393;
            4'd10: cosine_value = -16'sd12539;
            4'd11: cosine_value = -16'sd18204;
            4'd12: cosine_value = -16'sd23170;
            4'd13: cosine_value = -16'sd27245;
            4'd14: cosine_value = -16'sd30273;
            4'd15: cosine_value = -16'sd32137;
            default: cosine_value = 16'sd0;
            endcase
        end
    endfunction

    // The sine of 0 to 15/16 of a half turn is never negative
    function signed [15:0] sine_value;
        input [3:0] index;
        begin
            case (index)
            4'd0 : sine_value = 16'sd0;
            4'd1 : sine_value = 16'sd6393;
            4'd2 : sine_value = 16'sd12539;
            4'd3 : sine_value = 16'sd18204;
            4'd4 : sine_value = 16'sd23170;
            4'd5 : sine_value = 16'sd27245;
            4'd6 : sine_value = 16'sd30273;
            4'd7 : sine_value = 16'sd32137;
            4'd8 : sine_value = 16'sd32767;
            4'd9 : sine_value = 16'sd32137;
            4'd10: sine_value = 16'sd30273;
            4'd11: sine_value = 16'sd27245;
            4'd12: sine_value = 16'sd23170;
            4'd13: sine_value = 16'sd18204;
            4'd14: sine_value = 16'sd12539;
            4'd15: sine_value = 16'sd6393;
            default: sine_value = 16'sd0;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        cosine <= cosine_value(exponent);
        sine   <= sine_value(exponent);
    end

endmodule
