// Result stream. After pass 3 the 1,024 cells are read from the max tables through
// port B in cell-address order, one per cycle, into an eight-entry queue, and a read is
// issued only while the queue has room for it beyond the reads in flight. Cells below
// the THRESHOLD taken at the stream's start are dropped as they leave the queue, and the
// rest go out through a skid buffer whose upstream ready is a register.
module rmi_result_out_b2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        halt,
    input  wire        stream_start,
    input  wire [15:0] threshold,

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
    output reg         stream_done,
    output reg  [10:0] stream_sent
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
    reg  [15:0] stream_threshold;
    reg         tail_dropped;

    wire        issue   = reading && !outstanding[3];
    wire        arrive  = flight_valid[2];
    wire        empty   = (write_ptr == read_ptr);
    wire        pop     = !empty && !skid_valid;
    wire        advance = !res_valid || res_ready;
    wire        last_out = res_valid && res_ready && (res_cell == 10'd1023);
    wire [19:0] head    = queue[read_ptr[2:0]];
    wire        keep    = (head[15:0] >= stream_threshold);
    wire        send    = pop && keep;
    wire        last_dropped = pop && !keep && (next_cell == 10'd1023);
    wire        drained = !res_valid && !skid_valid;

    assign busy = reading || (outstanding != 4'd0) || res_valid || skid_valid || stream_done || tail_dropped;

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
            res_valid    <= 1'b0;
            skid_valid   <= 1'b0;
            next_cell    <= 10'd0;
            stream_done  <= 1'b0;
            tail_dropped <= 1'b0;
            stream_sent  <= 11'd0;
        end else if (halt) begin
            res_valid    <= 1'b0;
            skid_valid   <= 1'b0;
            next_cell    <= 10'd0;
            stream_done  <= 1'b0;
            tail_dropped <= 1'b0;
            stream_sent  <= 11'd0;
        end else begin
            // Where cell 1,023 is dropped, the stream ends once the output has drained.
            stream_done <= last_out || (tail_dropped && drained);
            if (last_dropped)
                tail_dropped <= 1'b1;
            else if (drained)
                tail_dropped <= 1'b0;
            if (stream_done)
                stream_sent <= 11'd0;
            else if (res_valid && res_ready)
                stream_sent <= stream_sent + 11'd1;
            if (pop)
                next_cell <= next_cell + 10'd1;
            if (advance) begin
                res_valid  <= skid_valid || send;
                skid_valid <= 1'b0;
            end else if (send) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // The threshold holds for a whole stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stream_threshold <= 16'd0;
        else if (stream_start)
            stream_threshold <= threshold;
    end

    always @(posedge clk) begin
        if (send) begin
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
        end else if (advance && send) begin
            res_mag  <= head[15:0];
            res_hyp  <= head[19:16];
            res_cell <= next_cell;
        end
    end

endmodule
