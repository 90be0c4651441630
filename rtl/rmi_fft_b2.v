// FFT engine with two butterflies, for banks of two 256-word macros each. A word lives in
// the macro picked by the parity of its nine address bits, and the two words that a cycle
// reads, like the two that it writes back, differ in one address bit, so they always sit
// in different macros. Stages 1 to 9 run two butterflies per cycle and drain before the
// next stage starts. Stage 10 runs one butterfly per cycle in rmi_fft's order and sends
// its pairs to the magnitude unit once mag_ready is seen.
module rmi_fft_b2 (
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
    output reg         bank0_0_men,
    output reg         bank0_0_wen,
    output reg         bank0_0_ren,
    output reg  [7:0]  bank0_0_addr,
    output reg  [63:0] bank0_0_din,
    output wire [63:0] bank0_0_bm,
    input  wire [63:0] bank0_0_dout,
    output reg         bank0_1_men,
    output reg         bank0_1_wen,
    output reg         bank0_1_ren,
    output reg  [7:0]  bank0_1_addr,
    output reg  [63:0] bank0_1_din,
    output wire [63:0] bank0_1_bm,
    input  wire [63:0] bank0_1_dout,
    output reg         bank1_0_men,
    output reg         bank1_0_wen,
    output reg         bank1_0_ren,
    output reg  [7:0]  bank1_0_addr,
    output reg  [63:0] bank1_0_din,
    output wire [63:0] bank1_0_bm,
    input  wire [63:0] bank1_0_dout,
    output reg         bank1_1_men,
    output reg         bank1_1_wen,
    output reg         bank1_1_ren,
    output reg  [7:0]  bank1_1_addr,
    output reg  [63:0] bank1_1_din,
    output wire [63:0] bank1_1_bm,
    input  wire [63:0] bank1_1_dout,
    output wire        datapath_enable,
    output wire        pair_valid,
    output wire        pair_final,
    output wire [8:0]  pair_cell,
    output wire [31:0] pair_low,
    output wire [31:0] pair_high
);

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

    function [9:0] insert_zero;
        input [9:0] value;
        input [3:0] position;
        integer i;
        begin
            insert_zero = value;
            for (i = 1; i < 10; i = i + 1)
                if (i[3:0] > position)
                    insert_zero[i] = value[i - 1];
            for (i = 0; i < 10; i = i + 1)
                if (i[3:0] == position)
                    insert_zero[i] = 1'b0;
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

    // Address in the macro: the low eight bits of the word index
    function [7:0] macro_address;
        input [8:0] value;
        input [3:0] position;
        integer i;
        begin
            macro_address = value[7:0];
            for (i = 0; i < 8; i = i + 1)
                if (i[3:0] >= position)
                    macro_address[i] = value[i + 1];
        end
    endfunction

    // The index bits below the pairing bit, moved to the top of the exponent. Stages 6
    // to 10 take them from the step half of the index.
    function [3:0] twiddle_exponent;
        input [3:0] stage_number;
        input [3:0] burst_field;
        input [3:0] step_field;
        reg   [3:0] field;
        reg   [3:0] field_bit;
        begin
            if (stage_number >= 4'd6) begin
                field     = step_field;
                field_bit = pair_bit(stage_number) - 4'd5;
            end else begin
                field     = burst_field;
                field_bit = pair_bit(stage_number);
            end
            twiddle_exponent = field << (4'd4 - field_bit);
        end
    endfunction

    // Sequencing
    reg       running;
    reg       issuing;
    reg [3:0] stage;
    reg [8:0] count;
    reg [2:0] gap;

    wire final_stage = stage == 4'd10;
    wire last_word   = final_stage ? (count == 9'd511) : (count == 9'd255);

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
                // Six idle cycles, so that the first read of the next stage reaches the
                // macro one cycle after the last write of this one
                gap     <= 3'd5;
                if (final_stage)
                    running <= 1'b0;
                else
                    stage <= stage + 4'd1;
            end
        end else if (running) begin
            if (gap != 3'd0)
                gap <= gap - 3'd1;
            else if (!final_stage || mag_ready)
                issuing <= 1'b1;
        end
    end

    // Points of the cycle. Stages 1 to 9 take the base point and the one that differs from
    // it in the next stage's pairing bit. Stage 10 walks the same points one per cycle.
    wire [3:0] this_bit   = pair_bit(stage);
    wire [3:0] next_bit   = final_stage ? 4'd4 : pair_bit(stage + 4'd1);
    wire       next_first = next_bit < this_bit;
    wire [3:0] low_bit    = next_first ? next_bit : this_bit;
    wire [3:0] high_bit   = next_first ? this_bit : next_bit;
    wire [7:0] base_count = final_stage ? count[8:1] : count[7:0];
    wire       second     = final_stage && count[0];

    wire [9:0] base_point = insert_zero(insert_zero({2'b00, base_count}, low_bit), high_bit);
    wire [9:0] point_a    = base_point | ({9'd0, second} << next_bit);
    wire [8:0] point_b    = base_point[8:0] | (9'd1 << next_bit);

    // Words read and written. A word's macro is the parity of its index, and word B and
    // the product word always lie in the other macro from word A and the sum word. Their
    // macro addresses need only the low nine bits of the point.
    wire [8:0] point_c         = point_a[8:0] | (9'd1 << this_bit);
    wire [8:0] word_a          = remove_bit(point_a, this_bit);
    wire [7:0] address_b       = macro_address(point_b, this_bit);
    wire [8:0] sum_word        = remove_bit(point_a, next_bit);
    wire [7:0] product_address = macro_address(point_c, next_bit);
    wire [8:0] cell_addr       = {point_a[0], point_a[1], point_a[2], point_a[3], point_a[4],
                                  point_a[6], point_a[7], point_a[8], point_a[9]};

    wire [3:0] exponent_a = twiddle_exponent(stage, point_a[3:0], point_a[8:5]);
    wire [3:0] exponent_b = twiddle_exponent(stage, point_b[3:0], point_b[8:5]);

    // Reads, of word A alone in stage 10
    wire       word_a_odd     = ^word_a;
    wire [7:0] read_addr_even = word_a_odd ? address_b : word_a[7:0];
    wire [7:0] read_addr_odd  = word_a_odd ? word_a[7:0] : address_b;
    wire       read_even      = issuing && !(final_stage && word_a_odd);
    wire       read_odd       = issuing && !(final_stage && !word_a_odd);

    wire bank0_0_read = read_even && stage[0];
    wire bank0_1_read = read_odd && stage[0];
    wire bank1_0_read = read_even && !stage[0];
    wire bank1_1_read = read_odd && !stage[0];

    // Tags beside the butterflies: read bank, macro of word A, inverse, last stage, final
    // butterfly, exponents, and where the results go (the cell address in stage 10)
    reg [5:0] tag_valid;
    reg [5:0] tag_bank;
    reg [2:0] tag_odd;
    reg [2:0] tag_inverse;
    reg [5:0] tag_last_stage;
    reg [5:0] tag_final;
    reg [3:0] tag_exponent_a [0:2];
    reg [3:0] tag_exponent_b [0:2];
    reg [8:0] tag_sum_word [0:5];
    reg [7:0] tag_product_address [0:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid      <= 6'd0;
            tag_bank       <= 6'd0;
            tag_odd        <= 3'd0;
            tag_inverse    <= 3'd0;
            tag_last_stage <= 6'd0;
            tag_final      <= 6'd0;
        end else begin
            tag_valid      <= abort ? 6'd0 : {tag_valid[4:0], issuing};
            tag_bank       <= {tag_bank[4:0], !stage[0]};
            tag_odd        <= {tag_odd[1:0], word_a_odd};
            tag_inverse    <= {tag_inverse[1:0], stage >= 4'd6};
            tag_last_stage <= {tag_last_stage[4:0], final_stage};
            tag_final      <= {tag_final[4:0], final_stage && last_word};
        end
    end

    integer slot;

    always @(posedge clk) begin
        tag_exponent_a[0]      <= exponent_a;
        tag_exponent_b[0]      <= exponent_b;
        tag_sum_word[0]        <= final_stage ? cell_addr : sum_word;
        tag_product_address[0] <= product_address;
        for (slot = 1; slot < 3; slot = slot + 1) begin
            tag_exponent_a[slot] <= tag_exponent_a[slot - 1];
            tag_exponent_b[slot] <= tag_exponent_b[slot - 1];
        end
        for (slot = 1; slot < 6; slot = slot + 1) begin
            tag_sum_word[slot]        <= tag_sum_word[slot - 1];
            tag_product_address[slot] <= tag_product_address[slot - 1];
        end
    end

    // Butterfly datapath, clocked only while butterflies are in it
    assign datapath_enable = tag_valid[2] | tag_valid[3] | tag_valid[4];

    wire [63:0] even_dout = tag_bank[2] ? bank1_0_dout : bank0_0_dout;
    wire [63:0] odd_dout  = tag_bank[2] ? bank1_1_dout : bank0_1_dout;
    wire [63:0] read_a    = tag_odd[2] ? odd_dout : even_dout;
    wire [63:0] read_b    = tag_odd[2] ? even_dout : odd_dout;

    wire signed [15:0] cosine_a;
    wire signed [15:0] sine_a;
    wire signed [15:0] cosine_b;
    wire signed [15:0] sine_b;
    wire [31:0]        sum_a;
    wire [31:0]        sum_b;
    wire [31:0]        product_a;
    wire [31:0]        product_b;

    rmi_twiddle u_twiddle_a (
        .clk(datapath_clk),
        .exponent(tag_exponent_a[2]),
        .cosine(cosine_a),
        .sine(sine_a)
    );

    rmi_twiddle u_twiddle_b (
        .clk(datapath_clk),
        .exponent(tag_exponent_b[2]),
        .cosine(cosine_b),
        .sine(sine_b)
    );

    rmi_butterfly u_butterfly_a (
        .clk(datapath_clk),
        .word(read_a),
        .inverse(tag_inverse[2]),
        .cosine(cosine_a),
        .sine(sine_a),
        .sum_out(sum_a),
        .product_out(product_a)
    );

    rmi_butterfly u_butterfly_b (
        .clk(datapath_clk),
        .word(read_b),
        .inverse(tag_inverse[2]),
        .cosine(cosine_b),
        .sine(sine_b),
        .sum_out(sum_b),
        .product_out(product_b)
    );

    // The sums leave the butterflies a cycle before the products and wait here for them.
    // These flops sit on the gated clock, which runs in every cycle that a sum arrives.
    reg [31:0] sum_hold_a;
    reg [31:0] sum_hold_b;

    always @(posedge datapath_clk) begin
        sum_hold_a <= sum_a;
        sum_hold_b <= sum_b;
    end

    // Write-back of stages 1 to 9: the two sums form one word of the next layout and the
    // two products the other, each into its own macro of the write bank
    wire        write_valid   = tag_valid[5] && !tag_last_stage[5];
    wire        bank0_write   = write_valid && tag_bank[5];
    wire        bank1_write   = write_valid && !tag_bank[5];
    wire [8:0]  write_sum     = tag_sum_word[5];
    wire [7:0]  write_product = tag_product_address[5];
    wire        sum_odd       = ^write_sum;
    wire [63:0] sum_pair      = {sum_hold_b, sum_hold_a};
    wire [63:0] product_pair  = {product_b, product_a};

    wire [7:0]  write_addr_even = sum_odd ? write_product : write_sum[7:0];
    wire [7:0]  write_addr_odd  = sum_odd ? write_sum[7:0] : write_product;
    wire [63:0] write_data_even = sum_odd ? product_pair : sum_pair;
    wire [63:0] write_data_odd  = sum_odd ? sum_pair : product_pair;

    // Load into bank 0, one point per cycle by bit mask
    wire [8:0]  load_word    = {load_point[9:5], load_point[3:0]};
    wire        load_odd     = ^load_word;
    wire        bank0_0_load = load_write && !load_odd;
    wire        bank0_1_load = load_write && load_odd;
    wire [63:0] load_data    = {load_q, load_i, load_q, load_i};

    // Macro access registers
    reg bank0_0_mask_low;
    reg bank0_0_mask_high;
    reg bank0_1_mask_low;
    reg bank0_1_mask_high;
    reg bank1_0_mask_low;
    reg bank1_0_mask_high;
    reg bank1_1_mask_low;
    reg bank1_1_mask_high;

    assign bank0_0_bm = {{32{bank0_0_mask_high}}, {32{bank0_0_mask_low}}};
    assign bank0_1_bm = {{32{bank0_1_mask_high}}, {32{bank0_1_mask_low}}};
    assign bank1_0_bm = {{32{bank1_0_mask_high}}, {32{bank1_0_mask_low}}};
    assign bank1_1_bm = {{32{bank1_1_mask_high}}, {32{bank1_1_mask_low}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_0_men <= 1'b0;
            bank0_0_wen <= 1'b0;
            bank0_0_ren <= 1'b0;
            bank0_1_men <= 1'b0;
            bank0_1_wen <= 1'b0;
            bank0_1_ren <= 1'b0;
            bank1_0_men <= 1'b0;
            bank1_0_wen <= 1'b0;
            bank1_0_ren <= 1'b0;
            bank1_1_men <= 1'b0;
            bank1_1_wen <= 1'b0;
            bank1_1_ren <= 1'b0;
        end else begin
            bank0_0_men <= !abort && (bank0_0_load || bank0_0_read || bank0_write);
            bank0_0_wen <= !abort && (bank0_0_load || bank0_write);
            bank0_0_ren <= !abort && bank0_0_read;
            bank0_1_men <= !abort && (bank0_1_load || bank0_1_read || bank0_write);
            bank0_1_wen <= !abort && (bank0_1_load || bank0_write);
            bank0_1_ren <= !abort && bank0_1_read;
            bank1_0_men <= !abort && (bank1_0_read || bank1_write);
            bank1_0_wen <= !abort && bank1_write;
            bank1_0_ren <= !abort && bank1_0_read;
            bank1_1_men <= !abort && (bank1_1_read || bank1_write);
            bank1_1_wen <= !abort && bank1_write;
            bank1_1_ren <= !abort && bank1_1_read;
        end
    end

    always @(posedge clk) begin
        if (bank0_0_load) begin
            bank0_0_addr      <= load_word[7:0];
            bank0_0_din       <= load_data;
            bank0_0_mask_low  <= !load_point[4];
            bank0_0_mask_high <= load_point[4];
        end else if (bank0_0_read) begin
            bank0_0_addr <= read_addr_even;
        end else if (bank0_write) begin
            bank0_0_addr      <= write_addr_even;
            bank0_0_din       <= write_data_even;
            bank0_0_mask_low  <= 1'b1;
            bank0_0_mask_high <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (bank0_1_load) begin
            bank0_1_addr      <= load_word[7:0];
            bank0_1_din       <= load_data;
            bank0_1_mask_low  <= !load_point[4];
            bank0_1_mask_high <= load_point[4];
        end else if (bank0_1_read) begin
            bank0_1_addr <= read_addr_odd;
        end else if (bank0_write) begin
            bank0_1_addr      <= write_addr_odd;
            bank0_1_din       <= write_data_odd;
            bank0_1_mask_low  <= 1'b1;
            bank0_1_mask_high <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (bank1_0_read) begin
            bank1_0_addr <= read_addr_even;
        end else if (bank1_write) begin
            bank1_0_addr      <= write_addr_even;
            bank1_0_din       <= write_data_even;
            bank1_0_mask_low  <= 1'b1;
            bank1_0_mask_high <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (bank1_1_read) begin
            bank1_1_addr <= read_addr_odd;
        end else if (bank1_write) begin
            bank1_1_addr      <= write_addr_odd;
            bank1_1_din       <= write_data_odd;
            bank1_1_mask_low  <= 1'b1;
            bank1_1_mask_high <= 1'b1;
        end
    end

    // Stage 10 pairs, both outputs of butterfly A
    assign pair_valid = tag_valid[5] && tag_last_stage[5];
    assign pair_final = tag_valid[5] && tag_final[5];
    assign pair_cell  = tag_sum_word[5];
    assign pair_low   = sum_hold_a;
    assign pair_high  = product_a;

endmodule
