--- a/rtl/ascella_rmi.v
+++ b/rtl/ascella_rmi.v
@@ -131,7 +131,6 @@
     wire         result_busy;
     wire [10:0]  stream_sent;
     wire [15:0]  threshold;
-    wire         result_reading;
     wire         stream_rd_en;
     wire         stream_rd_sel;
     wire [8:0]   stream_rd_addr;
@@ -401,7 +400,9 @@
         .tbl_addr(tbl_addr),
         .tbl_data(tbl_data),
         .mag_ready(mag_ready),
-        .tables_busy(tracker_busy || result_reading),
+        // Pass 0 sends magnitudes into the max tables only once the previous
+        // interval's result stream has ended and been counted.
+        .tables_busy(tracker_busy || result_busy),
         .pass(pass),
         .active(processing),
         .wait_unlock(wait_unlock)
@@ -455,7 +456,7 @@
         .res_mag(res_mag),
         .res_hyp(res_hyp),
         .res_cell(res_cell),
-        .reading(result_reading),
+        .reading(),
         .busy(result_busy),
         .stream_done(stream_done),
         .stream_sent(stream_sent)
--- a/rtl/rmi_cfg_port.v
+++ b/rtl/rmi_cfg_port.v
@@ -2,7 +2,10 @@
 // four-phase cfg_ handshake, passes it to the core with its own request/acknowledge
 // pair and returns the read data. It also watches rst_n: once the synchronized core
 // reset is seen it drops cfg_ack, stops forwarding and raises port_hold, and the core
-// side is only reset after port_hold has crossed into clk.
+// side is only reset after port_hold has crossed into clk. A request that has been
+// acknowledged starts no access again until cfg_req falls; only cfg_rst_n clears that
+// record. port_we, port_addr and port_wdata are loaded only when an access starts, so
+// they stay as they are while the core may still read them after cfg_rst_n.
 module rmi_cfg_port (
     input  wire        clk,
     input  wire        rst_n,
@@ -26,6 +29,8 @@
 
     wire core_running;
     wire ack_sync;
+    reg  served;
+    wire start = core_running && !cfg_ack && !port_req && cfg_req && !ack_sync && !port_hold && !served;
 
     // Core reset seen in cfg_clk
     rmi_sync2 u_core_run_sync (
@@ -64,13 +69,22 @@
                 cfg_ack   <= 1'b1;
                 cfg_rdata <= port_rdata;
             end
-        end else if (cfg_req && !ack_sync && !port_hold) begin
+        end else if (start) begin
             port_req <= 1'b1;
         end
     end
 
+    // The held request has been served once cfg_ack has risen for it; a core reset that
+    // drops cfg_ack leaves the record until cfg_req falls.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            served <= 1'b0;
+        else
+            served <= cfg_req && (served || cfg_ack);
+    end
+
     always @(posedge clk) begin
-        if (!port_req && !cfg_ack) begin
+        if (start) begin
             port_we    <= cfg_we;
             port_addr  <= cfg_addr;
             port_wdata <= cfg_wdata;
--- a/rtl/rmi_result_out.v
+++ b/rtl/rmi_result_out.v
@@ -56,6 +56,7 @@
     wire        send    = pop && keep;
     wire        last_dropped = pop && !keep && (next_cell == 10'd1023);
     wire        drained = !res_valid && !skid_valid;
+    wire        halt_end = last_out || ((tail_dropped || last_dropped) && !skid_valid && (!res_valid || res_ready));
 
     assign busy = reading || (outstanding != 4'd0) || res_valid || skid_valid || stream_done || tail_dropped;
 
@@ -123,12 +124,18 @@
             tail_dropped <= 1'b0;
             stream_sent  <= 11'd0;
         end else if (halt) begin
+            // A handshake in halt's first cycle, while res_valid is still high, is a
+            // transfer: where it ends the stream, or where the stream had ended with its
+            // cell 1,023 dropped and nothing left to send, the stream is counted.
             res_valid    <= 1'b0;
             skid_valid   <= 1'b0;
             next_cell    <= 10'd0;
-            stream_done  <= 1'b0;
             tail_dropped <= 1'b0;
-            stream_sent  <= 11'd0;
+            stream_done  <= halt_end;
+            if (halt_end)
+                stream_sent <= stream_sent + {10'd0, res_valid && res_ready};
+            else
+                stream_sent <= 11'd0;
         end else begin
             stream_done <= last_out || (tail_dropped && drained);
             if (last_dropped)
--- a/rtl/rmi_tap.v
+++ b/rtl/rmi_tap.v
@@ -2,7 +2,8 @@
 // BYPASS, MBIST_CTRL and MBIST_STATUS data registers. All data registers share one
 // shift register that is shifted least significant bit first. The MBIST status
 // arrives from clk: done through a synchronizer, pass and fail copied while done is
-// high. tdo is registered on the falling edge of tck.
+// high. tdo, the instruction and the MBIST run bit are registered on the falling edge
+// of tck.
 module rmi_tap (
     input  wire        tck,
     input  wire        trst_n,
@@ -79,33 +80,35 @@
             state <= next_state;
     end
 
-    // Instruction register
+    // Instruction register: shifted on the rising edge of tck, and the instruction
+    // updated on the falling edge in Update-IR and Test-Logic-Reset, as IEEE 1149.1 has it
     always @(posedge tck or negedge trst_n) begin
         if (!trst_n) begin
-            ir_shift    <= 4'd0;
-            instruction <= IDCODE;
+            ir_shift <= 4'd0;
         end else begin
             case (state)
-                TEST_LOGIC_RESET: instruction <= IDCODE;
-                CAPTURE_IR:       ir_shift <= 4'b0001;
-                SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
-                UPDATE_IR:        instruction <= ir_shift;
-                default:          ;
+                CAPTURE_IR: ir_shift <= 4'b0001;
+                SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
+                default:    ;
             endcase
         end
     end
 
-    // Data registers
+    always @(negedge tck or negedge trst_n) begin
+        if (!trst_n)
+            instruction <= IDCODE;
+        else if (state == TEST_LOGIC_RESET)
+            instruction <= IDCODE;
+        else if (state == UPDATE_IR)
+            instruction <= ir_shift;
+    end
+
+    // Data registers: shifted on the rising edge of tck
     always @(posedge tck or negedge trst_n) begin
         if (!trst_n) begin
-            dr_shift  <= 32'd0;
-            mbist_run <= 1'b0;
+            dr_shift <= 32'd0;
         end else begin
             case (state)
-                TEST_LOGIC_RESET: begin
-                    mbist_run <= 1'b0;
-                end
-
                 CAPTURE_DR: begin
                     case (instruction)
                         IDCODE:       dr_shift <= IDCODE_VALUE;
@@ -123,16 +126,21 @@
                     endcase
                 end
 
-                UPDATE_DR: begin
-                    if (instruction == MBIST_CTRL)
-                        mbist_run <= dr_shift[0];
-                end
-
                 default: ;
             endcase
         end
     end
 
+    // The run bit is updated on the falling edge of tck in Update-DR
+    always @(negedge tck or negedge trst_n) begin
+        if (!trst_n)
+            mbist_run <= 1'b0;
+        else if (state == TEST_LOGIC_RESET)
+            mbist_run <= 1'b0;
+        else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL))
+            mbist_run <= dr_shift[0];
+    end
+
     // Falling-edge output
     always @(negedge tck or negedge trst_n) begin
         if (!trst_n)
