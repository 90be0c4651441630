// IEEE 1149.1 TAP with a 4-bit instruction register and the IDCODE, BYPASS, MBIST_CTRL
// and MBIST_STATUS data registers, which share one shift register shifted LSB first.
// MBIST done comes from clk through a synchronizer, and pass and the 20 fail bits are
// copied while done is high. tdo is registered on the falling edge of tck.
module rmi_tap_b2 (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,

    input  wire        status_rst_n,
    input  wire        mbist_done,
    input  wire        mbist_pass,
    input  wire [19:0] mbist_fail,
    output reg         mbist_run
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    localparam [3:0]  IDCODE       = 4'b0001;
    localparam [3:0]  MBIST_CTRL   = 4'b1000;
    localparam [3:0]  MBIST_STATUS = 4'b1001;

    // B2 has its own part number (0x0A52), so its version starts again at 1.
    localparam [31:0] IDCODE_VALUE = 32'h10a52001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  ir_shift;
    reg  [31:0] dr_shift;
    reg         status_done;
    reg         status_pass;
    reg  [19:0] status_fail;

    wire        done_sync;

    // State machine
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // Instruction register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= 4'd0;
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                CAPTURE_IR:       ir_shift <= 4'b0001;
                SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default:          ;
            endcase
        end
    end

    // Data registers
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift  <= 32'd0;
            mbist_run <= 1'b0;
        end else begin
            case (state)
                TEST_LOGIC_RESET: begin
                    mbist_run <= 1'b0;
                end

                CAPTURE_DR: begin
                    case (instruction)
                        IDCODE:       dr_shift <= IDCODE_VALUE;
                        MBIST_CTRL:   dr_shift <= {31'd0, mbist_run};
                        MBIST_STATUS: dr_shift <= {10'd0, status_fail, status_pass, status_done};
                        default:      dr_shift <= 32'd0;
                    endcase
                end

                SHIFT_DR: begin
                    case (instruction)
                        IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                        MBIST_STATUS: dr_shift <= {10'd0, tdi, dr_shift[21:1]};
                        default:      dr_shift <= {31'd0, tdi};
                    endcase
                end

                UPDATE_DR: begin
                    if (instruction == MBIST_CTRL)
                        mbist_run <= dr_shift[0];
                end

                default: ;
            endcase
        end
    end

    // Falling-edge output
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= ir_shift[0];
        else if (state == SHIFT_DR)
            tdo <= dr_shift[0];
        else
            tdo <= 1'b0;
    end

    // MBIST status from clk, cleared by the core reset
    rmi_sync2 u_done_sync (
        .clk(tck),
        .rst_n(status_rst_n),
        .d(mbist_done),
        .q(done_sync)
    );

    // Done is shown one edge after pass and fail are copied, so a capture never sees
    // done without them.
    always @(posedge tck or negedge status_rst_n) begin
        if (!status_rst_n) begin
            status_done <= 1'b0;
            status_pass <= 1'b0;
            status_fail <= 20'd0;
        end else begin
            status_done <= done_sync;
            status_pass <= done_sync && mbist_pass;
            status_fail <= done_sync ? mbist_fail : 20'd0;
        end
    end

endmodule
