diff -ru a/rtl/ascella_rmi.v b/rtl/ascella_rmi.v
--- a/rtl/ascella_rmi.v
+++ b/rtl/ascella_rmi.v
@@ -129,6 +129,8 @@
     wire         stream_done;
     wire         tracker_busy;
     wire         result_busy;
+    wire [10:0]  stream_sent;
+    wire [15:0]  threshold;
     wire         result_reading;
     wire         stream_rd_en;
     wire         stream_rd_sel;
@@ -442,6 +444,7 @@
         .rst_n(core_rst_n),
         .halt(halt),
         .stream_start(stream_start),
+        .threshold(threshold),
         .rd_en(stream_rd_en),
         .rd_sel(stream_rd_sel),
         .rd_addr(stream_rd_addr),
@@ -454,7 +457,8 @@
         .res_cell(res_cell),
         .reading(result_reading),
         .busy(result_busy),
-        .stream_done(stream_done)
+        .stream_done(stream_done),
+        .stream_sent(stream_sent)
     );
 
     // Max tables: port A writes, port B reads
@@ -556,6 +560,7 @@
         .frame_error(frame_error),
         .lane_error(lane_error),
         .stream_done(stream_done),
+        .stream_sent(stream_sent),
         .busy((|buffer_full) || processing || tracker_busy || result_busy),
         .wait_unlock(wait_unlock),
         .mbist_run(halt),
@@ -563,7 +568,8 @@
         .copy_index(copy_index),
         .copy_ratio(copy_ratio),
         .copy_hyp(copy_hyp),
-        .lock(lock)
+        .lock(lock),
+        .threshold(threshold)
     );
 
     // Test access port and memory BIST
diff -ru a/rtl/rmi_regfile.v b/rtl/rmi_regfile.v
--- a/rtl/rmi_regfile.v
+++ b/rtl/rmi_regfile.v
@@ -2,6 +2,8 @@
 // CTRL and STATUS, answers one access per request from the cfg_clk front end, and
 // feeds the broadcast's table copy. Table and CTRL writes wait while a copy runs. Its
 // reset follows the front end's hold, so it is only reset once cfg_ack is held low.
+// THRESHOLD goes to the result stream, and DETECTIONS takes the stream's count of sent
+// cells when the stream finishes.
 module rmi_regfile (
     input  wire        clk,
     input  wire        rst_n,
@@ -18,6 +20,7 @@
     input  wire        frame_error,
     input  wire        lane_error,
     input  wire        stream_done,
+    input  wire [10:0] stream_sent,
     input  wire        busy,
     input  wire        wait_unlock,
     input  wire        mbist_run,
@@ -26,7 +29,8 @@
     input  wire [4:0]  copy_index,
     output wire [15:0] copy_ratio,
     output wire [63:0] copy_hyp,
-    output reg         lock
+    output reg         lock,
+    output reg  [15:0] threshold
 );
 
     localparam [15:0] PART_NUMBER = 16'h0a51;
@@ -37,6 +41,7 @@
     reg  [15:0] hyp [0:15];
     reg  [15:0] ratio [0:31];
     reg  [15:0] intervals;
+    reg  [10:0] detections;
     reg         frame_err;
     reg         lane_err;
     reg  [15:0] read_value;
@@ -67,6 +72,7 @@
     // Decode
     wire        is_ctrl   = (port_addr == 8'h01);
     wire        is_status = (port_addr == 8'h02);
+    wire        is_threshold = (port_addr == 8'h04);
     wire        is_hyp    = (port_addr[7:4] == 4'h1);
     wire        is_ratio  = (port_addr[7:5] == 3'b001);
     wire        held      = port_we && copy_busy && (is_ctrl || is_hyp || is_ratio);
@@ -90,6 +96,8 @@
                 8'h01: read_value = {15'd0, lock};
                 8'h02: read_value = {11'd0, mbist_run, wait_unlock, busy, lane_err, frame_err};
                 8'h03: read_value = intervals;
+                8'h04: read_value = threshold;
+                8'h05: read_value = {5'd0, detections};
                 default: read_value = 16'd0;
             endcase
         end
@@ -115,6 +123,8 @@
             frame_err <= 1'b0;
             lane_err  <= 1'b0;
             intervals <= 16'd0;
+            threshold <= 16'd0;
+            detections <= 11'd0;
             for (n = 0; n < 16; n = n + 1)
                 hyp[n] <= 16'd0;
             for (n = 0; n < 32; n = n + 1)
@@ -122,8 +132,12 @@
         end else begin
             frame_err <= frame_error || (frame_err && !clear_frame);
             lane_err  <= lane_error || (lane_err && !clear_lane);
-            if (stream_done)
-                intervals <= intervals + 16'd1;
+            if (stream_done) begin
+                intervals  <= intervals + 16'd1;
+                detections <= stream_sent;
+            end
+            if (write && is_threshold)
+                threshold <= port_wdata;
             if (write && is_ctrl)
                 lock <= port_wdata[0];
             if (write && is_hyp)
diff -ru a/rtl/rmi_result_out.v b/rtl/rmi_result_out.v
--- a/rtl/rmi_result_out.v
+++ b/rtl/rmi_result_out.v
@@ -2,12 +2,16 @@
 // Reads go through the max tracker's port B register, one cell per cycle, and land in
 // an eight-entry queue. A read is issued only when the queue has room for it, counting
 // the reads still in flight. The queue feeds a skid buffer whose upstream ready is a
-// register, so res_ready only steers the output and skid registers.
+// register, so res_ready only steers the output and skid registers. A cell below the
+// threshold taken at the stream's start is dropped as it leaves the queue. The stream
+// ends with the handshake of cell 1,023, or, where that cell is dropped, once the
+// output has drained.
 module rmi_result_out (
     input  wire        clk,
     input  wire        rst_n,
     input  wire        halt,
     input  wire        stream_start,
+    input  wire [15:0] threshold,
 
     output reg         rd_en,
     output reg         rd_sel,
@@ -23,7 +27,8 @@
 
     output reg         reading,
     output wire        busy,
-    output reg         stream_done
+    output reg         stream_done,
+    output reg  [10:0] stream_sent
 );
 
     reg  [9:0]  read_cell;
@@ -37,6 +42,8 @@
     reg         skid_valid;
     reg  [19:0] skid_data;
     reg  [9:0]  skid_cell;
+    reg  [15:0] stream_threshold;
+    reg         tail_dropped;
 
     wire        issue   = reading && !outstanding[3];
     wire        arrive  = flight_valid[2];
@@ -45,8 +52,12 @@
     wire        advance = !res_valid || res_ready;
     wire        last_out = res_valid && res_ready && (res_cell == 10'd1023);
     wire [19:0] head    = queue[read_ptr[2:0]];
+    wire        keep    = (head[15:0] >= stream_threshold);
+    wire        send    = pop && keep;
+    wire        last_dropped = pop && !keep && (next_cell == 10'd1023);
+    wire        drained = !res_valid && !skid_valid;
 
-    assign busy = reading || (outstanding != 4'd0) || res_valid || skid_valid || stream_done;
+    assign busy = reading || (outstanding != 4'd0) || res_valid || skid_valid || stream_done || tail_dropped;
 
     // Table reads
     always @(posedge clk or negedge rst_n) begin
@@ -105,30 +116,50 @@
     // Skid buffer and output register
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            res_valid   <= 1'b0;
-            skid_valid  <= 1'b0;
-            next_cell   <= 10'd0;
-            stream_done <= 1'b0;
+            res_valid    <= 1'b0;
+            skid_valid   <= 1'b0;
+            next_cell    <= 10'd0;
+            stream_done  <= 1'b0;
+            tail_dropped <= 1'b0;
+            stream_sent  <= 11'd0;
         end else if (halt) begin
-            res_valid   <= 1'b0;
-            skid_valid  <= 1'b0;
-            next_cell   <= 10'd0;
-            stream_done <= 1'b0;
+            res_valid    <= 1'b0;
+            skid_valid   <= 1'b0;
+            next_cell    <= 10'd0;
+            stream_done  <= 1'b0;
+            tail_dropped <= 1'b0;
+            stream_sent  <= 11'd0;
         end else begin
-            stream_done <= last_out;
+            stream_done <= last_out || (tail_dropped && drained);
+            if (last_dropped)
+                tail_dropped <= 1'b1;
+            else if (drained)
+                tail_dropped <= 1'b0;
+            if (stream_done)
+                stream_sent <= 11'd0;
+            else if (res_valid && res_ready)
+                stream_sent <= stream_sent + 11'd1;
             if (pop)
                 next_cell <= next_cell + 10'd1;
             if (advance) begin
-                res_valid  <= skid_valid || pop;
+                res_valid  <= skid_valid || send;
                 skid_valid <= 1'b0;
-            end else if (pop) begin
+            end else if (send) begin
                 skid_valid <= 1'b1;
             end
         end
     end
 
+    // The threshold holds for a whole stream
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            stream_threshold <= 16'd0;
+        else if (stream_start)
+            stream_threshold <= threshold;
+    end
+
     always @(posedge clk) begin
-        if (pop) begin
+        if (send) begin
             skid_data <= head;
             skid_cell <= next_cell;
         end
@@ -143,7 +174,7 @@
             res_mag  <= skid_data[15:0];
             res_hyp  <= skid_data[19:16];
             res_cell <= skid_cell;
-        end else if (advance && pop) begin
+        end else if (advance && send) begin
             res_mag  <= head[15:0];
             res_hyp  <= head[19:16];
             res_cell <= next_cell;
diff -ru a/rtl/rmi_tap.v b/rtl/rmi_tap.v
--- a/rtl/rmi_tap.v
+++ b/rtl/rmi_tap.v
@@ -37,7 +37,7 @@
     localparam [3:0]  IDCODE       = 4'b0001;
     localparam [3:0]  MBIST_CTRL   = 4'b1000;
     localparam [3:0]  MBIST_STATUS = 4'b1001;
-    localparam [31:0] IDCODE_VALUE = 32'h10a51001;
+    localparam [31:0] IDCODE_VALUE = 32'h20a51001;
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
