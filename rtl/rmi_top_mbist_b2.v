// Top memory BIST. A rising run bit from the TAP halts the functional logic and, after a
// short hold, starts the four lanes' engines and the top's March C- engine, which tests
// u_buf0, u_buf1 and port A of u_max0 and u_max1 together, then port B of both. Done is
// set once both top runs and all four lanes have finished, and pass needs all 20 fail
// bits clear.
module rmi_top_mbist_b2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,

    output reg         running,
    output reg         done,
    output reg         pass,
    output wire [19:0] fail,
    output reg         lane_start,
    input  wire [3:0]  lane_done,
    input  wire [15:0] lane_fail,

    output wire        band_bist_en,
    output wire        band_men,
    output wire        band_wen,
    output wire        band_ren,
    output wire [8:0]  band_addr,
    output wire        band_data,
    output wire        band_check,
    output wire        band_expect,
    output wire        band_clear,
    input  wire        band0_fail,
    input  wire        band1_fail,

    output reg         max_a_bist_en,
    output reg         max_a_men,
    output reg         max_b_bist_en,
    output reg         max_b_men,
    output reg         max_wen,
    output reg         max_ren,
    output reg  [8:0]  max_addr,
    output reg         max_data,
    input  wire [31:0] max0_a_dout,
    input  wire [31:0] max0_b_dout,
    input  wire [31:0] max1_a_dout,
    input  wire [31:0] max1_b_dout
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] HOLD  = 3'd1;
    localparam [2:0] RUN_A = 3'd2;
    localparam [2:0] RUN_B = 3'd3;
    localparam [2:0] LANES = 3'd4;

    reg  [2:0] state;
    reg  [1:0] hold_count;
    reg        port_b;
    reg        run_seen;
    reg        max_a_late;
    reg        max_b_late;
    reg        check_a;
    reg        check_b;
    reg        expect_q;
    reg        max0_fail;
    reg        max1_fail;

    wire       run_sync;
    wire       march_en;
    wire       march_men;
    wire       march_wen;
    wire       march_ren;
    wire [8:0] march_addr;
    wire       march_data;
    wire       march_check;
    wire       march_expected;
    wire       march_done;

    // The synchronizer and edge detector come out of reset at 1, so a run bit that
    // stayed high through a core reset does not start a new run.
    rmi_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_run_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(run),
        .q(run_sync)
    );

    wire       request     = run_sync && !run_seen;
    wire       holding     = (state == HOLD);
    wire       hold_end    = holding && (hold_count == 2'd3);
    wire       next_port   = (state == RUN_A) && march_done;
    wire       march_start = hold_end || next_port;
    wire       all_fail    = |fail;

    rmi_march u_march (
        .clk(clk),
        .rst_n(rst_n),
        .start(march_start),
        .bist_en(march_en),
        .men(march_men),
        .wen(march_wen),
        .ren(march_ren),
        .addr(march_addr),
        .data(march_data),
        .check(march_check),
        .expected(march_expected),
        .done(march_done)
    );

    // Sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen   <= 1'b1;
            state      <= IDLE;
            hold_count <= 2'd0;
            port_b     <= 1'b0;
            running    <= 1'b0;
            done       <= 1'b0;
            pass       <= 1'b0;
            lane_start <= 1'b0;
        end else begin
            run_seen   <= run_sync;
            lane_start <= hold_end;
            if (request) begin
                state      <= HOLD;
                hold_count <= 2'd0;
                running    <= 1'b1;
                done       <= 1'b0;
                pass       <= 1'b0;
            end else begin
                case (state)
                    HOLD: begin
                        hold_count <= hold_count + 2'd1;
                        if (hold_end) begin
                            port_b <= 1'b0;
                            state  <= RUN_A;
                        end
                    end

                    RUN_A: begin
                        if (march_done) begin
                            port_b <= 1'b1;
                            state  <= RUN_B;
                        end
                    end

                    RUN_B: begin
                        if (march_done)
                            state <= LANES;
                    end

                    LANES: begin
                        if (&lane_done) begin
                            state   <= IDLE;
                            running <= 1'b0;
                            done    <= 1'b1;
                            pass    <= !all_fail;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Buffers and port A run first. Operations and compares are masked during the
    // hold, so a restart leaves the old port idle before its BIST_EN falls.
    assign band_bist_en = march_en && !port_b;
    assign band_men     = march_men && !port_b && !holding;
    assign band_wen     = march_wen;
    assign band_ren     = march_ren;
    assign band_addr    = march_addr;
    assign band_data    = march_data;
    assign band_check   = march_check && !port_b && !holding;
    assign band_expect  = march_expected;
    assign band_clear   = hold_end;

    // Max table BIST ports, registered beside the macros, without reset and with
    // BIST_EN held two cycles after any operation as in the buffer bands
    always @(posedge clk) begin
        max_a_men     <= march_men && !port_b && !holding;
        max_b_men     <= march_men && port_b && !holding;
        max_a_late    <= max_a_men;
        max_b_late    <= max_b_men;
        max_a_bist_en <= (march_en && !port_b) || max_a_men || max_a_late;
        max_b_bist_en <= (march_en && port_b) || max_b_men || max_b_late;
        max_wen       <= march_wen;
        max_ren       <= march_ren;
        max_addr      <= march_addr;
        max_data      <= march_data;
        expect_q      <= march_expected;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_a <= 1'b0;
            check_b <= 1'b0;
        end else begin
            check_a <= march_check && !port_b && !holding;
            check_b <= march_check && port_b && !holding;
        end
    end

    // Max table compare
    wire [31:0] expected = {32{expect_q}};
    wire        max0_bad = (check_a && (max0_a_dout != expected)) || (check_b && (max0_b_dout != expected));
    wire        max1_bad = (check_a && (max1_a_dout != expected)) || (check_b && (max1_b_dout != expected));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            max0_fail <= 1'b0;
            max1_fail <= 1'b0;
        end else if (hold_end) begin
            max0_fail <= 1'b0;
            max1_fail <= 1'b0;
        end else begin
            max0_fail <= max0_fail || max0_bad;
            max1_fail <= max1_fail || max1_bad;
        end
    end

    // From bit 0: u_buf0, u_buf1, u_max0, u_max1, then four bits per lane from u_lane0
    assign fail = {lane_fail, max1_fail, max0_fail, band1_fail, band0_fail};

endmodule
