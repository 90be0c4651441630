// Sample input: takes the smp_ stream, frames intervals by smp_last and writes each
// interval into the free input buffer. A buffer is marked full when sample 1,023
// comes with smp_last, and stays full until the broadcast releases it after pass 3.
// Any other framing discards the samples so far and raises frame_error for a cycle.
module rmi_sample_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        halt,
    input  wire        smp_valid,
    output reg         smp_ready,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire        smp_last,
    input  wire [1:0]  release_buffer,
    output reg  [1:0]  full,
    output reg         wr_en0,
    output reg         wr_en1,
    output reg  [8:0]  wr_addr,
    output reg         wr_half,
    output reg  [23:0] wr_data,
    output reg         frame_error
);

    reg  [9:0] count;
    reg        dropping;
    reg        fill_sel;

    wire       accept      = smp_valid && smp_ready;
    wire       keep        = accept && !dropping;
    wire       at_end      = (count == 10'd1023);
    wire       complete    = keep && smp_last && at_end;
    wire       early_last  = keep && smp_last && !at_end;
    wire       overrun     = keep && !smp_last && at_end;

    // Buffer state after this cycle
    wire [1:0] filled      = fill_sel ? 2'b10 : 2'b01;
    wire [1:0] full_next   = (full & ~release_buffer) | (complete ? filled : 2'b00);
    wire       fill_next   = fill_sel ^ complete;
    wire       free_next   = fill_next ? !full_next[1] : !full_next[0];

    // Framing and buffer state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count       <= 10'd0;
            dropping    <= 1'b0;
            fill_sel    <= 1'b0;
            full        <= 2'b00;
            smp_ready   <= 1'b0;
            frame_error <= 1'b0;
        end else if (halt) begin
            count       <= 10'd0;
            dropping    <= 1'b0;
            fill_sel    <= 1'b0;
            full        <= 2'b00;
            smp_ready   <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            full        <= full_next;
            fill_sel    <= fill_next;
            smp_ready   <= free_next;
            frame_error <= early_last || overrun;
            if (accept) begin
                if (dropping) begin
                    if (smp_last)
                        dropping <= 1'b0;
                end else if (smp_last || at_end) begin
                    count    <= 10'd0;
                    dropping <= !smp_last;
                end else begin
                    count <= count + 10'd1;
                end
            end
        end
    end

    // Buffer write: word {step, burst[4:1]}, burst[0] picks the half
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en0 <= 1'b0;
            wr_en1 <= 1'b0;
        end else begin
            wr_en0 <= keep && !halt && !fill_sel;
            wr_en1 <= keep && !halt && fill_sel;
        end
    end

    always @(posedge clk) begin
        wr_addr <= {count[4:0], count[9:6]};
        wr_half <= count[5];
        wr_data <= {smp_q, smp_i};
    end

endmodule
