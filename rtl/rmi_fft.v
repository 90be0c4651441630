// FFT engine: ten radix-2 stages ping-pong between the two banks, one butterfly per
// cycle. A stage reads one word per cycle from its bank and issues the butterflies in
// pairs that differ only in the next stage's pairing bit, so the first butterfly's
// outputs can wait a cycle and each write carries a pair for the next stage. Each stage
// drains before the next starts, and stage 10 sends its pairs to the magnitude unit
// once mag_ready is seen. The load path writes bank 0 one point at a time by bit mask.
module rmi_fft #(
    parameter BUTTERFLIES = 1
) (
    input  wire        clk,
    input  wire        datapath_clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        abort,
    input  wire        mag_ready,
    input  wire        load_write,
    input  wire [9:0]  load_point,
    input  wire [15:0] load_i,
    input  wire [15:0] load_q,
    output reg         bank0_men,
    output reg         bank0_wen,
    output reg         bank0_ren,
    output reg  [8:0]  bank0_addr,
    output reg  [63:0] bank0_din,
    output wire [63:0] bank0_bm,
    input  wire [63:0] bank0_dout,
    output reg         bank1_men,
    output reg         bank1_wen,
    output reg         bank1_ren,
    output reg  [8:0]  bank1_addr,
    output reg  [63:0] bank1_din,
    output wire [63:0] bank1_bm,
    input  wire [63:0] bank1_dout,
    output wire        datapath_enable,
    output wire        pair_valid,
    output wire        pair_final,
    output wire [8:0]  pair_cell,
    output wire [31:0] pair_low,
    output wire [31:0] pair_high
);

    localparam integer LAST_WORD = 512 / BUTTERFLIES - 1;

    // Index helpers
    function [3:0] pair_bit;
        input [3:0] stage_number;
        begin
            if (stage_number <= 4'd5)
                pair_bit = 4'd5 - stage_number;
            else
                pair_bit = 4'd15 - stage_number;
        end
    endfunction

    function [9:0] insert_bit;
        input [9:0] value;
        input [3:0] position;
        input       bit_value;
        integer i;
        begin
            insert_bit = value;
            for (i = 1; i < 10; i = i + 1)
                if (i[3:0] > position)
                    insert_bit[i] = value[i - 1];
            for (i = 0; i < 10; i = i + 1)
                if (i[3:0] == position)
                    insert_bit[i] = bit_value;
        end
    endfunction

    function [8:0] remove_bit;
        input [9:0] value;
        input [3:0] position;
        integer i;
        begin
            remove_bit = value[8:0];
            for (i = 0; i < 9; i = i + 1)
                if (i[3:0] >= position)
                    remove_bit[i] = value[i + 1];
        end
    endfunction

    // Sequencing
    reg       running;
    reg       issuing;
    reg [3:0] stage;
    reg [8:0] count;
    reg [2:0] gap;

    wire last_word = {23'd0, count} == LAST_WORD;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            issuing <= 1'b0;
            stage   <= 4'd0;
            count   <= 9'd0;
            gap     <= 3'd0;
        end else if (abort) begin
            running <= 1'b0;
            issuing <= 1'b0;
            stage   <= 4'd0;
            count   <= 9'd0;
            gap     <= 3'd0;
        end else if (start) begin
            running <= 1'b1;
            issuing <= 1'b1;
            stage   <= 4'd1;
            count   <= 9'd0;
        end else if (issuing) begin
            count <= count + 9'd1;
            if (last_word) begin
                issuing <= 1'b0;
                count   <= 9'd0;
                // Six idle cycles let the last write land before the next stage reads
                gap     <= 3'd5;
                if (stage == 4'd10)
                    running <= 1'b0;
                else
                    stage <= stage + 4'd1;
            end
        end else if (running) begin
            if (gap != 3'd0)
                gap <= gap - 3'd1;
            else if (stage != 4'd10 || mag_ready)
                issuing <= 1'b1;
        end
    end

    // Addresses of the butterfly being issued. Its lower point has the word count's
    // bit 0 at the next stage's pairing bit, so successive butterflies pair up.
    wire [3:0] this_bit   = pair_bit(stage);
    wire [3:0] next_bit   = (stage == 4'd10) ? 4'd4 : pair_bit(stage + 4'd1);
    wire       next_first = next_bit < this_bit;
    wire [3:0] low_bit    = next_first ? next_bit : this_bit;
    wire [3:0] high_bit   = next_first ? this_bit : next_bit;
    wire       low_value  = next_first ? count[0] : 1'b0;
    wire       high_value = next_first ? 1'b0 : count[0];

    wire [9:0] point_low  = insert_bit(insert_bit({2'b00, count[8:1]}, low_bit, low_value),
                                       high_bit, high_value);
    wire [9:0] point_high = point_low | (10'd1 << this_bit);

    wire [8:0] read_addr  = remove_bit(point_low, this_bit);
    wire [8:0] sum_addr   = remove_bit(point_low, next_bit);
    wire [8:0] diff_addr  = remove_bit(point_high, next_bit);
    wire [8:0] cell_addr  = {point_low[0], point_low[1], point_low[2], point_low[3], point_low[4],
                             point_low[6], point_low[7], point_low[8], point_low[9]};

    // Twiddle exponent: the index bits below the pairing bit, moved to the top
    wire       range_half = stage >= 4'd6;
    wire [3:0] field      = range_half ? point_low[8:5] : point_low[3:0];
    wire [3:0] field_bit  = range_half ? this_bit - 4'd5 : this_bit;
    wire [3:0] exponent   = field << (4'd4 - field_bit);

    // Tags travel beside the butterfly: read bank, inverse, last stage, final
    // butterfly, first of a pair, exponent, and the two write addresses (the cell
    // address in stage 10)
    reg [6:0] tag_valid;
    reg [6:0] tag_bank;
    reg [2:0] tag_inverse;
    reg [6:0] tag_last_stage;
    reg [5:0] tag_final;
    reg [6:0] tag_first;
    reg [3:0] tag_exponent [0:2];
    reg [8:0] tag_sum_addr [0:5];
    reg [8:0] tag_diff_addr [0:6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid      <= 7'd0;
            tag_bank       <= 7'd0;
            tag_inverse    <= 3'd0;
            tag_last_stage <= 7'd0;
            tag_final      <= 6'd0;
            tag_first      <= 7'd0;
        end else begin
            tag_valid      <= abort ? 7'd0 : {tag_valid[5:0], issuing};
            tag_bank       <= {tag_bank[5:0], !stage[0]};
            tag_inverse    <= {tag_inverse[1:0], range_half};
            tag_last_stage <= {tag_last_stage[5:0], stage == 4'd10};
            tag_final      <= {tag_final[4:0], stage == 4'd10 && last_word};
            tag_first      <= {tag_first[5:0], !count[0]};
        end
    end

    integer slot;

    always @(posedge clk) begin
        tag_exponent[0]  <= exponent;
        tag_sum_addr[0]  <= (stage == 4'd10) ? cell_addr : sum_addr;
        tag_diff_addr[0] <= diff_addr;
        for (slot = 1; slot < 3; slot = slot + 1)
            tag_exponent[slot] <= tag_exponent[slot - 1];
        for (slot = 1; slot < 6; slot = slot + 1)
            tag_sum_addr[slot] <= tag_sum_addr[slot - 1];
        for (slot = 1; slot < 7; slot = slot + 1)
            tag_diff_addr[slot] <= tag_diff_addr[slot - 1];
    end

    // Butterfly datapath, clocked only while butterflies are in it
    assign datapath_enable = tag_valid[2] | tag_valid[3] | tag_valid[4];

    wire [63:0] read_word = tag_bank[2] ? bank1_dout : bank0_dout;

    wire signed [15:0] twiddle_cos;
    wire signed [15:0] twiddle_sin;
    wire [31:0]        sum_out;
    wire [31:0]        product_out;

    rmi_twiddle u_twiddle (
        .clk(datapath_clk),
        .exponent(tag_exponent[2]),
        .cosine(twiddle_cos),
        .sine(twiddle_sin)
    );

    rmi_butterfly u_butterfly (
        .clk(datapath_clk),
        .word(read_word),
        .inverse(tag_inverse[2]),
        .cosine(twiddle_cos),
        .sine(twiddle_sin),
        .sum_out(sum_out),
        .product_out(product_out)
    );

    // Re-pairing: the first butterfly's outputs wait a cycle for the second's
    reg [31:0] sum_hold;
    reg [31:0] product_hold;

    always @(posedge clk) begin
        sum_hold     <= sum_out;
        product_hold <= product_out;
    end

    wire write_sum  = tag_valid[5] && tag_first[5] && !tag_last_stage[5];
    wire write_diff = tag_valid[6] && tag_first[6] && !tag_last_stage[6];
    wire write_bank = write_sum ? !tag_bank[5] : !tag_bank[6];

    // Bank access registers
    reg bank0_mask_low;
    reg bank0_mask_high;
    reg bank1_mask_low;
    reg bank1_mask_high;

    assign bank0_bm = {{32{bank0_mask_high}}, {32{bank0_mask_low}}};
    assign bank1_bm = {{32{bank1_mask_high}}, {32{bank1_mask_low}}};

    wire [8:0] load_addr = {load_point[9:5], load_point[3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_men <= 1'b0;
            bank0_wen <= 1'b0;
            bank0_ren <= 1'b0;
        end else begin
            bank0_men <= !abort && (load_write || (issuing && stage[0]) ||
                         ((write_sum || write_diff) && !write_bank));
            bank0_wen <= !abort && (load_write || ((write_sum || write_diff) && !write_bank));
            bank0_ren <= !abort && issuing && stage[0];
        end
    end

    always @(posedge clk) begin
        if (load_write) begin
            bank0_addr      <= load_addr;
            bank0_din       <= {load_q, load_i, load_q, load_i};
            bank0_mask_low  <= !load_point[4];
            bank0_mask_high <= load_point[4];
        end else if (issuing && stage[0]) begin
            bank0_addr <= read_addr;
        end else if (write_sum && !write_bank) begin
            bank0_addr      <= tag_sum_addr[5];
            bank0_din       <= {sum_out, sum_hold};
            bank0_mask_low  <= 1'b1;
            bank0_mask_high <= 1'b1;
        end else if (write_diff && !write_bank) begin
            bank0_addr      <= tag_diff_addr[6];
            bank0_din       <= {product_out, product_hold};
            bank0_mask_low  <= 1'b1;
            bank0_mask_high <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank1_men <= 1'b0;
            bank1_wen <= 1'b0;
            bank1_ren <= 1'b0;
        end else begin
            bank1_men <= !abort && ((issuing && !stage[0]) || ((write_sum || write_diff) && write_bank));
            bank1_wen <= !abort && (write_sum || write_diff) && write_bank;
            bank1_ren <= !abort && issuing && !stage[0];
        end
    end

    always @(posedge clk) begin
        if (issuing && !stage[0]) begin
            bank1_addr <= read_addr;
        end else if (write_sum && write_bank) begin
            bank1_addr      <= tag_sum_addr[5];
            bank1_din       <= {sum_out, sum_hold};
            bank1_mask_low  <= 1'b1;
            bank1_mask_high <= 1'b1;
        end else if (write_diff && write_bank) begin
            bank1_addr      <= tag_diff_addr[6];
            bank1_din       <= {product_out, product_hold};
            bank1_mask_low  <= 1'b1;
            bank1_mask_high <= 1'b1;
        end
    end

    // Stage 10 pairs, both outputs of one butterfly
    assign pair_valid = tag_valid[5] && tag_last_stage[5];
    assign pair_final = tag_valid[5] && tag_final[5];
    assign pair_cell  = tag_sum_addr[5];
    assign pair_low   = sum_hold;
    assign pair_high  = product_out;

endmodule
