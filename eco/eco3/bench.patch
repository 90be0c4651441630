diff -ruN a/tb/ascella_rmi_tb.sv b/tb/ascella_rmi_tb.sv
--- a/tb/ascella_rmi_tb.sv
+++ b/tb/ascella_rmi_tb.sv
@@ -39,14 +39,24 @@
         end
     end
 
+    // tck may be stopped low and restarted, and its period changed
+    real tck_period = TCK_PERIOD_NS;
+    bit tck_running = 1'b1;
+    bit tck_stopped = 1'b0;
+
     initial begin
         wait (clocks_on);
         #(tck_phase);
         forever begin
+            if (!tck_running) begin
+                tck_stopped = 1;
+                wait (tck_running);
+                tck_stopped = 0;
+            end
             tck = 1'b1;
-            #(TCK_PERIOD_NS / 2.0);
+            #(tck_period / 2.0);
             tck = 1'b0;
-            #(TCK_PERIOD_NS / 2.0);
+            #(tck_period / 2.0);
         end
     end
 
@@ -205,6 +215,33 @@
                 fail("smp_ready or res_valid did not fall with rst_n");
         end
 
+    // Falls of smp_ready and the results taken, read once the bench's inputs have
+    // settled after each edge. A result read here is taken at the next edge.
+    localparam real MONITOR_NS = 2.0;
+
+    logic ready_before = 1'b0;
+    int ready_falls = 0;
+    longint unsigned ready_fall_cycle = 0;
+    int taken_cell = -1;
+    longint unsigned taken_cycle = 0;
+    longint unsigned last_cell_cycle = 0;
+
+    always begin
+        @(posedge clk);
+        #(MONITOR_NS);
+        if (ready_before === 1'b1 && smp_ready === 1'b0) begin
+            ready_falls++;
+            ready_fall_cycle = cycle;
+        end
+        ready_before = smp_ready;
+        if (res_valid === 1'b1 && res_ready === 1'b1) begin
+            taken_cell = int'(res_cell);
+            taken_cycle = cycle + 1;
+            if (res_cell === 10'd1023)
+                last_cell_cycle = cycle + 1;
+        end
+    end
+
     // Common steps
     int watchdog_cycles = 150000;
     bit finished = 1'b0;
@@ -448,6 +485,89 @@
         quiet = 1;
     endtask
 
+    // Run bit starts at a set phase of clk. tck is stopped low in Run-Test/Idle and
+    // restarted TCK_RESTART_NS after a chosen clk edge, so that the falling edge in
+    // Update-DR keeps its phase to clk from one start to the next.
+    localparam real TCK_RESTART_NS = 1.5;
+    localparam int TCK_STOP_CYCLES = 60;
+    localparam int START_WAIT_CYCLES = 200;
+
+    task automatic stop_tck();
+        tck_running = 0;
+        wait (tck_stopped);
+    endtask
+
+    task automatic restart_tck(input longint unsigned at_cycle);
+        if (cycle >= at_cycle)
+            fail($sformatf("tck restart planned for cycle %0d, which has passed", at_cycle));
+        do begin
+            @(posedge clk);
+            #(TCK_RESTART_NS);
+        end while (cycle < at_cycle);
+        tck_running = 1;
+    endtask
+
+    task automatic prepare_run_bit();
+        u_tap.write_run_bit(1'b0);
+        stop_tck();
+    endtask
+
+    // Run bit to 1 after prepare_run_bit. stop_after stops tck again right after the
+    // falling edge in Update-DR, and trst_after_ns above 0 asserts trst_n that long
+    // after that edge.
+    task automatic timed_run_bit(input real period, input longint unsigned restart_cycle, input bit stop_after,
+                                 input real trst_after_ns, output longint unsigned update_at);
+        int updates;
+        updates = u_tap.updates;
+        update_at = 0;
+        tck_period = period;
+        fork
+            restart_tck(restart_cycle);
+            u_tap.write_run_bit(1'b1);
+            begin
+                wait (u_tap.updates != updates);
+                update_at = u_tap.update_cycle;
+                fork
+                    if (stop_after) begin
+                        tck_running = 0;
+                        wait_cycles(TCK_STOP_CYCLES);
+                        tck_running = 1;
+                    end
+                    if (trst_after_ns > 0.0) begin
+                        #(trst_after_ns);
+                        u_tap.pulse_trst(TAP_RESET_NS);
+                    end
+                join
+            end
+        join
+        u_tap.resume();
+        tck_period = TCK_PERIOD_NS;
+    endtask
+
+    // Clk edges from the falling edge in Update-DR to the edge after which smp_ready
+    // is low, or -1 if it stays high
+    task automatic start_latency(input longint unsigned update_at, input int falls_before, output int latency);
+        int waited;
+        waited = 0;
+        while (ready_falls == falls_before && waited < START_WAIT_CYCLES) begin
+            @(posedge clk);
+            #(MONITOR_NS + 0.5);
+            waited++;
+        end
+        latency = (ready_falls == falls_before) ? -1 : int'(ready_fall_cycle - update_at);
+    endtask
+
+    task automatic wait_ready_high(input string context_text);
+        int waited;
+        waited = 0;
+        while (smp_ready !== 1'b1 && waited < 1000) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (smp_ready !== 1'b1)
+            fail($sformatf("smp_ready low %s", context_text));
+    endtask
+
     // Test: heaviest workload
     // The second interval fills its buffer while the lanes run the first one's
     // butterflies, with random words on the bus, and that span is printed for
@@ -510,6 +630,7 @@
     // stretches, so that the next interval's last stage must wait
     task automatic test_backpressure();
         int ids [] = '{RANDOM, TIES, TARGETS};
+        int b_counts [3] = '{0, 4, CELLS};
         u_source.burst_max = 24;
         u_source.gap_max = 40;
         u_sink.on_max = 3;
@@ -533,6 +654,11 @@
         u_sink.off_max = 0;
         check_idle("after back-pressure");
         threshold_streams();
+
+        // Two streams behind a held cell
+        foreach (b_counts[k])
+            streams_behind_held_cell(TARGETS2, b_counts[k]);
+        u_cfg.write(REG_THRESHOLD, 16'h0000);
     endtask
 
     // Result streams under THRESHOLD, still with back-pressure. Each
@@ -631,6 +757,74 @@
         check_idle("after the threshold streams");
     endtask
 
+    // THRESHOLD that sends exactly count cells of a case
+    function automatic logic [15:0] threshold_for(int id, int count);
+        logic [15:0] magnitudes [$];
+        load_case(id);
+        for (int cell_address = 0; cell_address < CELLS; cell_address++)
+            magnitudes.push_back(case_results[id * CELLS + cell_address][15:0]);
+        magnitudes.rsort();
+        return magnitudes[count - 1];
+    endfunction
+
+    // Interval A sends only its largest cell, which is not cell 1,023, and res_ready
+    // stays low from before that cell for longer than an interval takes, so that
+    // interval B, sent right behind A, may finish its passes while A's cell waits.
+    // THRESHOLD is written for B once A's stream has begun. Each interval is counted,
+    // and DETECTIONS ends with B's count.
+    localparam int HELD_CELL_MARGIN = 2000;
+
+    task automatic streams_behind_held_cell(input int id, input int b_count);
+        logic [15:0] a_threshold;
+        logic [15:0] b_threshold;
+        logic [15:0] intervals_before;
+        logic [15:0] intervals;
+        logic [15:0] detections;
+        int started;
+        longint unsigned from;
+
+        a_threshold = threshold_for(id, 1);
+        if (b_count == 0)
+            b_threshold = a_threshold + 16'd1;
+        else if (b_count == CELLS)
+            b_threshold = 16'h0000;
+        else
+            b_threshold = threshold_for(id, b_count);
+        if (sent_count(id, a_threshold) != 1 || cell_sent(id, CELLS - 1, a_threshold) || a_threshold == 16'hFFFF
+            || sent_count(id, b_threshold) != b_count || (b_count < CELLS && cell_sent(id, CELLS - 1, b_threshold))) begin
+            fail($sformatf("case %s has no thresholds for one cell and then %0d", case_name(id), b_count));
+            return;
+        end
+
+        u_cfg.read(REG_INTERVALS, intervals_before);
+        u_cfg.write(REG_THRESHOLD, a_threshold);
+        u_sink.hold_ready = 1;
+        u_sink.expect_interval(id, a_threshold);
+        if (b_count > 0)
+            u_sink.expect_interval(id, b_threshold);
+        started = u_sink.streams_started;
+        u_source.send_interval(id);
+        u_source.send_interval(id);
+        from = cycle;
+        while (u_sink.streams_started == started && cycle - from < 2 * INTERVAL_CYCLE_LIMIT)
+            @(posedge clk);
+        u_cfg.write(REG_THRESHOLD, b_threshold);
+        wait_cycles(INTERVAL_CYCLE_LIMIT + HELD_CELL_MARGIN);
+        u_sink.hold_ready = 0;
+
+        from = cycle;
+        do
+            u_cfg.read(REG_INTERVALS, intervals);
+        while (intervals !== intervals_before + 16'd2 && cycle - from < INTERVAL_CYCLE_LIMIT + HELD_CELL_MARGIN);
+        wait_cycles(20);
+        u_cfg.read(REG_DETECTIONS, detections);
+        if (b_count == 0)
+            u_sink.count_empty();
+        if (intervals !== intervals_before + 16'd2 || detections !== 16'(b_count))
+            fail($sformatf("two streams behind a held cell, B sending %0d: INTERVALS +%0d and DETECTIONS %0d, expected +2 and %0d",
+                           b_count, 16'(intervals - intervals_before), detections, b_count));
+    endtask
+
     // Test: framing errors
     int sets_after_clear = 0;
     int sets_kept = 0;
@@ -913,6 +1107,82 @@
         u_source.send_interval(TARGETS);
         wait_streams(1, 40000);
         check_idle("after a core reset in mid-traffic");
+
+        // A write whose cfg_req stays high through a core reset
+        for (int delay = 1; delay <= 3; delay++) begin
+            held_request_reset(delay, 1'b0);
+            held_request_reset(delay, 1'b1);
+        end
+    endtask
+
+    // The master keeps cfg_req high after cfg_ack, rst_n falls a few cfg_clk cycles
+    // later, and cfg_req falls only in cycle 30, well after the reset. In the second
+    // case the master also moves cfg_addr and cfg_wdata to HYP8 once cfg_ack is high.
+    // The access was acknowledged before the reset, so it is acknowledged once and the
+    // reset erases it.
+    localparam int HELD_REQUEST_CYCLES = 30;
+
+    int ack_rises = 0;
+
+    always @(posedge cfg_ack)
+        ack_rises++;
+
+    task automatic held_request_reset(input int delay, input bit move);
+        string case_text;
+        int rises;
+        int count;
+        logic [15:0] data;
+        case_text = $sformatf("rst_n %0d cfg_clk cycles after cfg_ack", delay);
+        if (move)
+            case_text = {case_text, ", address moved to HYP8"};
+        while (u_cfg.busy)
+            @(posedge cfg_clk);
+        u_cfg.busy = 1;
+        u_cfg.next_window();
+        while (cfg_ack !== 1'b0)
+            u_cfg.next_window();
+        rises = ack_rises;
+
+        u_cfg.cfg_we = 1'b1;
+        u_cfg.cfg_addr = REG_HYP + 7;
+        u_cfg.cfg_wdata = 16'h9431;
+        u_cfg.cfg_req = 1'b1;
+        count = 0;
+        do begin
+            u_cfg.next_window();
+            count++;
+        end while (cfg_ack !== 1'b1 && count < HELD_REQUEST_CYCLES);
+        if (move) begin
+            u_cfg.cfg_addr = REG_HYP + 8;
+            u_cfg.cfg_wdata = 16'h545F;
+        end
+        repeat (delay) begin
+            u_cfg.next_window();
+            count++;
+        end
+        fork
+            pulse_core_reset();
+            while (count < HELD_REQUEST_CYCLES) begin
+                u_cfg.next_window();
+                count++;
+            end
+        join
+        u_cfg.cfg_req = 1'b0;
+        repeat (10)
+            u_cfg.next_window();
+        u_cfg.busy = 0;
+
+        rises = ack_rises - rises;
+        if (rises != 1 || cfg_ack !== 1'b0)
+            fail($sformatf("write held through a core reset (%s): cfg_ack rose %0d times and is %b, expected one rise",
+                           case_text, rises, cfg_ack));
+        u_cfg.read(REG_HYP + 7, data);
+        if (data !== 16'h0000)
+            fail($sformatf("HYP7 reads 0x%04h after its write was held through a core reset (%s), expected 0x0000",
+                           data, case_text));
+        u_cfg.read(REG_HYP + 8, data);
+        if (data !== 16'h0000)
+            fail($sformatf("HYP8 reads 0x%04h after a core reset (%s), expected 0x0000", data, case_text));
     endtask
 
     // Test: register port reset alone
@@ -949,8 +1219,78 @@
         end
     endtask
 
+    // A write of HELD_NEW to HYP3 (holding HELD_OLD) is requested during a table copy,
+    // which holds it, and cfg_rst_n falls before_ns before the copy ends. The last
+    // sample is timed so that the copy ends end_phase_ns after a cfg_clk edge, to
+    // within half a clk cycle. From the reset on, the master drives a write of 0 to
+    // HYP3 with cfg_req low, which the handshake allows. HYP3 must end with its old or
+    // its new value. A core reset then drops the interval, so each case costs only
+    // one interval's samples.
+    // The copy ends 34 clk edges after the edge that takes the interval's last sample.
+    localparam int COPY_END_CYCLES = 34;
+    localparam logic [15:0] HELD_OLD = 16'hAAAA;
+    localparam logic [15:0] HELD_NEW = 16'h1234;
+
+    function automatic real cfg_phase_of(realtime at);
+        real phase;
+        phase = at - cfg_phase;
+        return phase - CFG_PERIOD_NS * $floor(phase / CFG_PERIOD_NS);
+    endfunction
+
+    task automatic cfg_reset_at_copy_end(input real end_phase_ns, input real before_ns, output logic [15:0] data);
+        realtime copy_end;
+        real distance;
+        u_cfg.write(REG_HYP + 3, HELD_OLD);
+        u_source.send(TIES, 0, SAMPLES - 1, 1'b0);
+
+        // The last sample is offered in the window after the next edge and taken at the
+        // edge after that
+        forever begin
+            @(posedge clk);
+            #(MONITOR_NS);
+            copy_end = $realtime - MONITOR_NS + (2 + COPY_END_CYCLES) * clk_period;
+            distance = cfg_phase_of(copy_end) - end_phase_ns;
+            distance -= CFG_PERIOD_NS * $floor(distance / CFG_PERIOD_NS + 0.5);
+            if (distance > -clk_period / 2.0 && distance <= clk_period / 2.0)
+                break;
+        end
+        u_source.send(TIES, SAMPLES - 1, 1, 1'b1);
+        copy_end = u_source.last_accept_time + COPY_END_CYCLES * clk_period;
+
+        // Request well inside the copy
+        while (u_cfg.busy)
+            @(posedge cfg_clk);
+        u_cfg.busy = 1;
+        u_cfg.next_window();
+        while ($realtime + CFG_PERIOD_NS < copy_end - 150.0)
+            u_cfg.next_window();
+        u_cfg.cfg_we = 1'b1;
+        u_cfg.cfg_addr = REG_HYP + 3;
+        u_cfg.cfg_wdata = HELD_NEW;
+        u_cfg.cfg_req = 1'b1;
+
+        #(copy_end - before_ns - $realtime);
+        cfg_rst_n = 1'b0;
+        u_cfg.cfg_req = 1'b0;
+        u_cfg.cfg_wdata = 16'h0000;
+        #(CFG_RESET_CYCLES * CFG_PERIOD_NS + 0.29);
+        cfg_rst_n = 1'b1;
+        u_cfg.busy = 0;
+
+        u_cfg.read(REG_HYP + 3, data);
+        if (data !== HELD_OLD && data !== HELD_NEW)
+            fail($sformatf("HYP3 reads 0x%04h after cfg_rst_n fell %0.1f ns before the end of a table copy (%0.1f ns after a cfg_clk edge) that held its write of 0x%04h over 0x%04h",
+                           data, before_ns, cfg_phase_of(copy_end), HELD_NEW, HELD_OLD));
+        pulse_core_reset();
+    endtask
+
     task automatic test_reset_cfg();
         int ids [] = '{TARGETS, TARGETS};
+        real end_phases [3] = '{3.0, 7.0, 11.0};
+        real reset_leads [8] = '{1.0, 4.0, 7.0, 10.0, 13.0, 16.0, 19.0, 22.0};
+        logic [15:0] data;
+        int kept;
+        int written;
         write_tables(TARGETS, 1);
         fork
             stream_intervals(ids, 1100);
@@ -969,6 +1309,20 @@
         check_tables();
         u_cfg.read_check(REG_ID);
         check_idle("after register port resets");
+
+        // cfg_rst_n just before the end of a table copy that holds a write
+        kept = 0;
+        written = 0;
+        foreach (end_phases[k])
+            foreach (reset_leads[n]) begin
+                cfg_reset_at_copy_end(end_phases[k], reset_leads[n], data);
+                if (data === HELD_OLD)
+                    kept++;
+                else if (data === HELD_NEW)
+                    written++;
+            end
+        note($sformatf("cfg_rst_n before the end of a copy holding a write: %0d kept the old value, %0d took the write",
+                       kept, written));
     endtask
 
     // Test: TAP reset alone
@@ -1172,6 +1526,79 @@
         // The core goes on meanwhile
         u_cfg.read_check(REG_ID);
         check_idle("after the TAP test");
+
+        run_bit_update_edge();
+    endtask
+
+    // The run bit is loaded on the falling edge of tck in Update-DR, so the core stops
+    // a fixed number of clk cycles after that edge whatever the tck period, and neither
+    // a tck stopped after it nor trst_n asserted soon after it loses the start. A core
+    // reset ends each run, since only its start is of interest here.
+    task automatic run_bit_start(input real period, input bit stop_after, input real trst_after_ns,
+                                 output int latency);
+        longint unsigned update_at;
+        int falls;
+        wait_ready_high("before an MBIST start");
+        prepare_run_bit();
+        falls = ready_falls;
+        timed_run_bit(period, cycle + 4, stop_after, trst_after_ns, update_at);
+        start_latency(update_at, falls, latency);
+        pulse_core_reset();
+    endtask
+
+    function automatic string fall_text(int latency);
+        if (latency < 0)
+            return "smp_ready never fell";
+        return $sformatf("smp_ready fell %0d cycles after it", latency);
+    endfunction
+
+    task automatic run_bit_update_edge();
+        real periods [3] = '{150.0, 100.0, 50.0};
+        int latency [3];
+        int low;
+        int high;
+        int got;
+
+        // Three tck periods
+        low = START_WAIT_CYCLES;
+        high = -1;
+        foreach (periods[k]) begin
+            run_bit_start(periods[k], 1'b0, 0.0, latency[k]);
+            if (latency[k] < 0)
+                fail($sformatf("MBIST start lost at tck %0.0f ns: smp_ready still high %0d cycles after Update-DR",
+                               periods[k], START_WAIT_CYCLES));
+            else begin
+                low = (latency[k] < low) ? latency[k] : low;
+                high = (latency[k] > high) ? latency[k] : high;
+            end
+        end
+        note($sformatf("smp_ready fell %0d, %0d and %0d cycles after the falling tck edge in Update-DR at tck 150, 100 and 50 ns",
+                       latency[0], latency[1], latency[2]));
+        if (high < 0)
+            return;
+        if (high - low > 1)
+            fail($sformatf("smp_ready fell %0d, %0d and %0d clk cycles after the falling tck edge in Update-DR at tck 150, 100 and 50 ns, not a fixed number",
+                           latency[0], latency[1], latency[2]));
+
+        // tck stopped after the update edge
+        run_bit_start(TCK_PERIOD_NS, 1'b1, 0.0, got);
+        if (got < low || got > high + 1)
+            fail($sformatf("with tck stopped after the falling edge in Update-DR, %s, not %0d to %0d", fall_text(got),
+                           low, high + 1));
+
+        // trst_n before the next rising edge, with tck running and stopped
+        run_bit_start(150.0, 1'b0, 20.0, got);
+        if (got < low || got > high + 1)
+            fail($sformatf("with trst_n 20 ns after the falling edge in Update-DR, %s, not %0d to %0d", fall_text(got),
+                           low, high + 1));
+        run_bit_start(TCK_PERIOD_NS, 1'b1, 40.0, got);
+        if (got < low || got > high + 1)
+            fail($sformatf("with tck stopped and trst_n 40 ns after the falling edge in Update-DR, %s, not %0d to %0d",
+                           fall_text(got), low, high + 1));
+
+        wait_ready_high("after the run bit starts");
+        u_tap.check_idcode("after the run bit starts");
+        u_cfg.read_check(REG_ID);
     endtask
 
     // Test: MBIST clean, during a result stream and after it
@@ -1235,6 +1662,110 @@
         u_source.send_interval(TARGETS);
         wait_streams(2, 40000);
         check_idle("after MBIST");
+
+        mbist_at_last_cell();
+    endtask
+
+    // MBIST starts timed so that the core stops right after the edge that takes cell
+    // 1,023 of a stream, and one cycle either side. A timed start from idle first gives
+    // the clk edges from the tck restart to Update-DR and from there to the fall of
+    // smp_ready. The stream runs at THRESHOLD 0 with res_ready high, so its cells come
+    // one per cycle and cell 768 fixes the cycle of cell 1,023. A stream whose cell
+    // 1,023 was taken must be counted, and one stopped before it must not.
+    localparam int LAST_CELL_OFFSETS [3] = '{-1, 0, 1};
+    localparam int LAST_CELL_ANCHOR = 768;
+
+    task automatic mbist_at_last_cell();
+        longint unsigned restart;
+        longint unsigned update_at;
+        longint unsigned cycles;
+        logic [STATUS_BITS - 1:0] status;
+        int falls;
+        int latency;
+        int lead;
+        bit met;
+        bit hit;
+
+        wait_ready_high("before a timed MBIST start");
+        prepare_run_bit();
+        falls = ready_falls;
+        restart = cycle + 4;
+        timed_run_bit(TCK_PERIOD_NS, restart, 1'b0, 0.0, update_at);
+        start_latency(update_at, falls, latency);
+        lead = int'(update_at - restart);
+        mbist_wait_done(update_at, status, cycles);
+        if (latency < 0) begin
+            fail("a timed MBIST start did not stop the core");
+            return;
+        end
+        note($sformatf("timed MBIST start: Update-DR %0d cycles after the tck restart, smp_ready low %0d cycles later",
+                       lead, latency));
+
+        met = 0;
+        foreach (LAST_CELL_OFFSETS[k]) begin
+            mbist_near_last_cell(LAST_CELL_OFFSETS[k], latency, lead, hit);
+            met |= hit;
+        end
+        if (!met)
+            fail("no timed MBIST start stopped the core right after the edge due for cell 1,023");
+    endtask
+
+    task automatic mbist_near_last_cell(input int offset, input int latency, input int lead, output bit hit);
+        logic [15:0] intervals_before;
+        logic [15:0] detections_before;
+        logic [15:0] intervals;
+        logic [15:0] detections;
+        logic [STATUS_BITS - 1:0] status;
+        longint unsigned due;
+        longint unsigned update_at;
+        longint unsigned cycles;
+        longint unsigned from;
+        int falls;
+        int got;
+        string taken_text;
+
+        u_cfg.read(REG_INTERVALS, intervals_before);
+        u_cfg.read(REG_DETECTIONS, detections_before);
+        u_sink.expect_interval(TARGETS);
+        u_source.send_interval(TARGETS);
+        prepare_run_bit();
+        last_cell_cycle = 0;
+        from = cycle;
+        while (!(taken_cycle > from && taken_cell >= LAST_CELL_ANCHOR) && cycle - from < 2 * INTERVAL_CYCLE_LIMIT)
+            @(posedge clk);
+        due = taken_cycle + longint'(CELLS - 1 - taken_cell);
+
+        falls = ready_falls;
+        u_sink.stop_allowed = 1;
+        timed_run_bit(TCK_PERIOD_NS, longint'(due) + offset - latency - lead, 1'b0, 0.0, update_at);
+        start_latency(update_at, falls, got);
+        mbist_wait_done(update_at, status, cycles);
+        if (status !== STATUS_BITS'(3))
+            fail($sformatf("MBIST_STATUS 0x%04h after a start near the last cell", status));
+        u_sink.flush();
+        u_sink.stop_allowed = 0;
+        hit = (got >= 0 && ready_fall_cycle == due);
+
+        u_cfg.read(REG_INTERVALS, intervals);
+        u_cfg.read(REG_DETECTIONS, detections);
+        if (last_cell_cycle != 0 && ready_fall_cycle == due)
+            taken_text = "cell 1,023 taken at the edge where";
+        else if (last_cell_cycle != 0)
+            taken_text = $sformatf("cell 1,023 taken %0d cycles before", int'(ready_fall_cycle - due));
+        else
+            taken_text = "cell 1,023 not taken before";
+        note($sformatf("MBIST start aimed %0d cycles after the edge of cell 1,023: %s smp_ready fell, INTERVALS +%0d, DETECTIONS %0d",
+                       offset, taken_text, 16'(intervals - intervals_before), detections));
+        if (last_cell_cycle != 0 && last_cell_cycle != due)
+            fail($sformatf("cell 1,023 taken in cycle %0d, not in the cycle %0d due for it", last_cell_cycle, due));
+        if (last_cell_cycle != 0) begin
+            if (intervals !== intervals_before + 16'd1 || detections !== 16'(CELLS))
+                fail($sformatf("%s the MBIST start stopped the core, yet INTERVALS +%0d and DETECTIONS %0d, expected +1 and 1024",
+                               taken_text, 16'(intervals - intervals_before), detections));
+        end else if (intervals !== intervals_before || detections !== detections_before) begin
+            fail($sformatf("stream stopped by MBIST before cell 1,023, yet INTERVALS +%0d and DETECTIONS %0d, expected +0 and %0d",
+                           16'(intervals - intervals_before), detections, detections_before));
+        end
     endtask
 
     // Test: MBIST with a faulty macro named by +fault=
@@ -1344,9 +1875,9 @@
             "tap": watchdog_cycles = 40000;
             "mbist_fault": watchdog_cycles = 80000;
             "ratio_edge": watchdog_cycles = 80000;
-            "backpressure": watchdog_cycles = 450000;
+            "backpressure": watchdog_cycles = 700000;
             "config": watchdog_cycles = 250000;
-            "mbist": watchdog_cycles = 200000;
+            "mbist": watchdog_cycles = 350000;
             default: watchdog_cycles = 150000;
         endcase
         if (test_name == "reset_all") begin
diff -ruN a/tb/rmi_tb_result_sink.sv b/tb/rmi_tb_result_sink.sv
--- a/tb/rmi_tb_result_sink.sv
+++ b/tb/rmi_tb_result_sink.sv
@@ -32,6 +32,9 @@
     // A stream may stop without its last transfer only while this is set
     bit stop_allowed = 1'b0;
 
+    // res_ready held low whatever the pattern
+    bit hold_ready = 1'b0;
+
     int streams_started = 0;
     int streams_done = 0;
     int done_since_reset = 0;
@@ -162,6 +165,10 @@
     endfunction
 
     function automatic void drive_ready();
+        if (hold_ready) begin
+            res_ready = 1'b0;
+            return;
+        end
         if (off_max == 0) begin
             res_ready = 1'b1;
             return;
diff -ruN a/tb/rmi_tb_tap.sv b/tb/rmi_tb_tap.sv
--- a/tb/rmi_tb_tap.sv
+++ b/tb/rmi_tb_tap.sv
@@ -85,10 +85,14 @@
         end
     end
 
+    int updates = 0;
+
     always @(negedge tck) begin
         last_fall_time = $realtime;
-        if (trst_n && state == UPDATE_DR)
+        if (trst_n && state == UPDATE_DR) begin
             update_cycle = cycle;
+            updates++;
+        end
     end
 
     always @(tdo)
