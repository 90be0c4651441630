// March C- on one 256-word port. The outputs go to the wrapper's bist_* pins with data
// copied to every bit and every mask bit set. While check is high, dout_q is compared
// with expected copied the same way, and done rises with the last compare.
module rmi_march_b2 (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    output reg        bist_en,
    output reg        men,
    output reg        wen,
    output reg        ren,
    output reg  [7:0] addr,
    output reg        data,
    output reg        check,
    output reg        expected,
    output reg        done
);

    localparam IDLE = 3'd0;
    localparam WAKE = 3'd1;
    localparam LEAD = 3'd2;
    localparam RUN  = 3'd3;
    localparam TAIL = 3'd4;

    reg [2:0] state;
    reg [2:0] element;
    reg       second;
    reg [7:0] word;
    reg [1:0] tail_count;
    reg       expected_op;
    reg       check_early;
    reg       expected_early;

    // Operation of the element
    wire two_ops    = (element != 3'd0) && (element != 3'd5);
    wire op_read    = (element == 3'd5) || (two_ops && !second);
    wire op_write   = !op_read;
    wire read_ones  = (element == 3'd2) || (element == 3'd4);
    wire write_ones = (element == 3'd1) || (element == 3'd3);
    wire downward   = (element == 3'd3) || (element == 3'd4);
    wire word_done  = !two_ops || second;
    wire last_op    = (element == 3'd5) && (word == 8'd255);

    // Sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            element     <= 3'd0;
            second      <= 1'b0;
            word        <= 8'd0;
            tail_count  <= 2'd0;
            bist_en     <= 1'b0;
            men         <= 1'b0;
            wen         <= 1'b0;
            ren         <= 1'b0;
            addr        <= 8'd0;
            data        <= 1'b0;
            expected_op <= 1'b0;
            done        <= 1'b0;
        end else if (start) begin
            state       <= WAKE;
            element     <= 3'd0;
            second      <= 1'b0;
            word        <= 8'd0;
            tail_count  <= 2'd0;
            men         <= 1'b0;
            wen         <= 1'b0;
            ren         <= 1'b0;
            done        <= 1'b0;
        end else begin
            case (state)
                // BIST_EN rises one cycle after start, to keep it clear of a functional
                // access issued in the cycle of the start
                WAKE: begin
                    state   <= LEAD;
                    bist_en <= 1'b1;
                end

                LEAD: begin
                    state <= RUN;
                end

                RUN: begin
                    men         <= 1'b1;
                    wen         <= op_write;
                    ren         <= op_read;
                    addr        <= downward ? ~word : word;
                    data        <= write_ones;
                    expected_op <= read_ones;
                    if (last_op) begin
                        state <= TAIL;
                    end else if (word_done) begin
                        second <= 1'b0;
                        word   <= word + 8'd1;
                        if (word == 8'd255)
                            element <= element + 3'd1;
                    end else begin
                        second <= 1'b1;
                    end
                end

                TAIL: begin
                    men        <= 1'b0;
                    wen        <= 1'b0;
                    ren        <= 1'b0;
                    tail_count <= tail_count + 2'd1;
                    // BIST_EN falls two idle cycles after the last operation, on the
                    // same edge that takes the last compare, so the fail bits are final
                    // by the time done is seen
                    if (tail_count == 2'd2) begin
                        state   <= IDLE;
                        bist_en <= 1'b0;
                        done    <= 1'b1;
                    end
                end

                default: begin
                    men <= 1'b0;
                    wen <= 1'b0;
                    ren <= 1'b0;
                end
            endcase
        end
    end

    // Compare strobe, two edges behind the operation to meet dout_q
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_early    <= 1'b0;
            expected_early <= 1'b0;
            check          <= 1'b0;
            expected       <= 1'b0;
        end else if (start) begin
            check_early    <= 1'b0;
            check          <= 1'b0;
        end else begin
            check_early    <= ren;
            expected_early <= expected_op;
            check          <= check_early;
            expected       <= expected_early;
        end
    end

endmodule
