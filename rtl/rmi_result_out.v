// Result output: after pass 3 streams the 1,024 cells in cell-address order on res_.
// Reads go through the max tracker's port B register, one cell per cycle, and land in
// an eight-entry queue. A read is issued only when the queue has room for it, counting
// the reads still in flight. The queue feeds a skid buffer whose upstream ready is a
// register, so res_ready only steers the output and skid registers.
module rmi_result_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        halt,
    input  wire        stream_start,

    output reg         rd_en,
    output reg         rd_sel,
    output reg  [8:0]  rd_addr,
    input  wire [19:0] max0_dout,
    input  wire [19:0] max1_dout,

    output reg         res_valid,
    input  wire        res_ready,
    output reg  [15:0] res_mag,
    output reg  [3:0]  res_hyp,
    output reg  [9:0]  res_cell,

    output reg         reading,
    output wire        busy,
    output reg         stream_done
);

    reg  [9:0]  read_cell;
    reg  [3:0]  outstanding;
    reg  [2:0]  flight_valid;
    reg  [2:0]  flight_sel;
    reg  [19:0] queue [0:7];
    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    reg  [9:0]  next_cell;
    reg         skid_valid;
    reg  [19:0] skid_data;
    reg  [9:0]  skid_cell;

    wire        issue   = reading && !outstanding[3];
    wire        arrive  = flight_valid[2];
    wire        empty   = (write_ptr == read_ptr);
    wire        pop     = !empty && !skid_valid;
    wire        advance = !res_valid || res_ready;
    wire        last_out = res_valid && res_ready && (res_cell == 10'd1023);
    wire [19:0] head    = queue[read_ptr[2:0]];

    assign busy = reading || (outstanding != 4'd0) || res_valid || skid_valid || stream_done;

    // Table reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            read_cell    <= 10'd0;
            rd_en        <= 1'b0;
            flight_valid <= 3'd0;
            outstanding  <= 4'd0;
        end else if (halt) begin
            reading      <= 1'b0;
            read_cell    <= 10'd0;
            rd_en        <= 1'b0;
            flight_valid <= 3'd0;
            outstanding  <= 4'd0;
        end else begin
            if (stream_start)
                reading <= 1'b1;
            else if (issue && (read_cell == 10'd1023))
                reading <= 1'b0;
            if (issue)
                read_cell <= read_cell + 10'd1;
            rd_en        <= issue;
            flight_valid <= {flight_valid[1:0], rd_en};
            outstanding  <= outstanding + {3'd0, issue} - {3'd0, pop};
        end
    end

    // Cell c sits in u_max{c[4]} at word {c[9:5], c[3:0]}
    always @(posedge clk) begin
        rd_sel     <= read_cell[4];
        rd_addr    <= {read_cell[9:5], read_cell[3:0]};
        flight_sel <= {flight_sel[1:0], rd_sel};
    end

    // Queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
        end else if (halt) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
        end else begin
            if (arrive)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_ptr + 4'd1;
        end
    end

    always @(posedge clk)
        if (arrive)
            queue[write_ptr[2:0]] <= flight_sel[2] ? max1_dout : max0_dout;

    // Skid buffer and output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            skid_valid  <= 1'b0;
            next_cell   <= 10'd0;
            stream_done <= 1'b0;
        end else if (halt) begin
            res_valid   <= 1'b0;
            skid_valid  <= 1'b0;
            next_cell   <= 10'd0;
            stream_done <= 1'b0;
        end else begin
            stream_done <= last_out;
            if (pop)
                next_cell <= next_cell + 10'd1;
            if (advance) begin
                res_valid  <= skid_valid || pop;
                skid_valid <= 1'b0;
            end else if (pop) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            skid_data <= head;
            skid_cell <= next_cell;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_mag  <= 16'd0;
            res_hyp  <= 4'd0;
            res_cell <= 10'd0;
        end else if (advance && skid_valid) begin
            res_mag  <= skid_data[15:0];
            res_hyp  <= skid_data[19:16];
            res_cell <= skid_cell;
        end else if (advance && pop) begin
            res_mag  <= head[15:0];
            res_hyp  <= head[19:16];
            res_cell <= next_cell;
        end
    end

endmodule
