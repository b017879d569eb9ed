diff -ruN a/tb/beamformer_tb.sv b/tb/beamformer_tb.sv
--- a/tb/beamformer_tb.sv
+++ b/tb/beamformer_tb.sv
@@ -45,7 +45,7 @@
     localparam logic [7:0] ADDR_MBIST_FAIL = 8'h16;
     localparam logic [7:0] ADDR_MBIST_CYCLES = 8'h17;
 
-    localparam logic [31:0] ID_VALUE = 32'h5442_4631;
+    localparam logic [31:0] ID_VALUE = 32'h5442_4632;
     localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;
     localparam logic [31:0] SCALE_RESET = 32'h0000_0C64;
     localparam logic [31:0] LATENCY_RESET = 32'h0000_00FF;
@@ -55,6 +55,7 @@
     localparam int STATUS_IDLE = 2;
     localparam int STATUS_CORE_RESET = 3;
     localparam int STATUS_REFUSED = 4;
+    localparam int STATUS_LOST = 5;
 
     // memory test
     localparam logic [31:0] MBIST_KEY = 32'hB500_0000;
@@ -754,6 +755,69 @@
         if (clk_checks_armed && !run_over && rst_n && $realtime != last_clk_edge)
             fail("beam port changed between clock edges");
 
+    // LOST (STATUS bit 5) is judged at every read of STATUS and of the three counters. A count is taken as made
+    // at the acknowledge of the first counter read that shows it, the latest time at which it can have changed.
+    // LOST must then show in every STATUS read that starts one clk and three reg_clk periods later
+    // (lost_bound_ns). Such a read answers two reg_clk cycles after its start, so its acknowledge comes at most
+    // one clk and five reg_clk cycles after the count.
+    real lost_bound_ns;
+    realtime lost_count_time;
+    realtime lost_read_time;
+    realtime core_release_time;
+    bit lost_zero_after [3];
+    int lost_reads_set;
+    int lost_reads_clear;
+
+    function automatic void judge_lost(logic [7:0] addr, logic [31:0] data, realtime opened);
+        int counter;
+        if (opened < core_reset_time)
+            return;
+
+        // STATUS: set within the bound of a count, clear in the core reset
+        if (addr == ADDR_STATUS) begin
+            if (data[STATUS_LOST])
+                lost_reads_set++;
+            else
+                lost_reads_clear++;
+            if (!data[STATUS_LOST] && lost_count_time >= 0 && opened >= lost_count_time + lost_bound_ns)
+                fail($sformatf("STATUS reads 0x%08h: LOST clear in a read started %0.1f ns after a drop or overrun counter showed a count, bound %0.1f ns",
+                               data, opened - lost_count_time, lost_bound_ns));
+            if (data[STATUS_LOST] && opened >= core_reset_time + lost_bound_ns && core_release_time < core_reset_time)
+                fail($sformatf("STATUS reads 0x%08h: LOST set %0.1f ns into the core reset", data, opened - core_reset_time));
+            if (data[STATUS_LOST] && opened >= core_reset_time + lost_bound_ns && lost_count_time < 0
+                    && lost_read_time < 0) begin
+                lost_read_time = $realtime;
+                lost_zero_after = '{3{1'b0}};
+            end
+            return;
+        end
+
+        // a count explains LOST, and three counters at 0 after a STATUS read that showed it do not
+        counter = addr == ADDR_DROPS_FULL ? 0 : addr == ADDR_DROPS_LATE ? 1 : addr == ADDR_OVERRUNS ? 2 : -1;
+        if (counter < 0)
+            return;
+        if (data != 0) begin
+            if (lost_count_time < 0)
+                lost_count_time = $realtime;
+            lost_read_time = -1.0;
+        end else if (lost_read_time >= 0 && opened > lost_read_time) begin
+            lost_zero_after[counter] = 1'b1;
+            if (lost_zero_after[0] && lost_zero_after[1] && lost_zero_after[2]) begin
+                fail($sformatf("LOST read 1 at %0.3f ns, and DROPS_FULL, DROPS_LATE and OVERRUNS read 0 after it",
+                               lost_read_time));
+                lost_read_time = -1.0;
+            end
+        end
+    endfunction
+
+    always @(negedge rst_n) begin
+        lost_count_time = -1.0;
+        lost_read_time = -1.0;
+    end
+
+    always @(posedge rst_n)
+        core_release_time = $realtime;
+
     // register port monitor
     bit reg_checks_armed;
     bit reg_open;
@@ -767,6 +831,9 @@
     longint reg_ack_count;
     longint reg_ack_cycle;
     logic [31:0] reg_ack_data;
+    realtime reg_open_time;
+    realtime reg_ack_time;
+    realtime reg_ack_open_time;
     bit reg_port_poller;
     longint peak_poll_acks;
 
@@ -810,12 +877,17 @@
                     reg_ack_data = reg_rdata;
                     reg_ack_count = reg_ack_count + 1;
                     reg_ack_cycle = reg_cycle;
+                    reg_ack_time = $realtime;
+                    reg_ack_open_time = reg_open_time;
+                    if (!reg_open_write)
+                        judge_lost(reg_open_addr, reg_rdata, reg_open_time);
                     if (reg_port_poller)
                         peak_poll_acks = peak_poll_acks + 1;
                 end
                 if (reg_req && !reg_prev_req) begin
                     reg_open = 1'b1;
                     reg_open_cycle = reg_cycle;
+                    reg_open_time = $realtime;
                     reg_open_write = reg_write;
                     reg_open_addr = reg_addr;
                     core_reset_whole_access = !rst_n && core_reset_reg_cycle + 3 <= reg_cycle;
@@ -1456,6 +1528,125 @@
                            beams_done[0] + beams_done[1], active_of_id.num()));
     endtask
 
+    // Polls a drop or overrun counter until it counts, then STATUS until LOST shows, beside the test's traffic
+    bit lost_watch_on;
+    bit lost_watch_busy;
+
+    task automatic watch_lost(logic [7:0] counter, string name);
+        logic [31:0] data;
+        longint counted_cycle;
+        realtime counted;
+        int reads;
+        lost_watch_busy = 1'b1;
+        data = 0;
+        while (lost_watch_on && data == 0) begin
+            reg_edges(16);
+            if (lost_watch_on)
+                shared_access(1'b1, 1'b0, counter, '0, data);
+        end
+        if (data != 0) begin
+            counted = reg_ack_time;
+            counted_cycle = reg_ack_cycle;
+            reads = 0;
+            do begin
+                shared_access(1'b1, 1'b0, ADDR_STATUS, '0, data);
+                reads++;
+            end while (!data[STATUS_LOST] && reg_ack_open_time < counted + lost_bound_ns);
+            if (data[STATUS_LOST])
+                note($sformatf("%s counted; LOST read 1 in STATUS read %0d, acknowledged %0d reg_clk cycles after the count",
+                               name, reads, reg_ack_cycle - counted_cycle));
+        end
+        lost_watch_busy = 1'b0;
+    endtask
+
+    task automatic start_lost_watch(logic [7:0] counter, string name);
+        lost_watch_on = 1'b1;
+        fork
+            watch_lost(counter, name);
+        join_none
+    endtask
+
+    task automatic stop_lost_watch();
+        lost_watch_on = 1'b0;
+        while (lost_watch_busy)
+            reg_edges(1);
+    endtask
+
+    // LOST stays through a write of 1 and a register reset, and the core reset clears it
+    task automatic lost_kept_and_cleared();
+        logic [31:0] data;
+        bit acked;
+        realtime start;
+        pause_peak_polling();
+        expect_register(ADDR_STATUS, 32'h20, 32'h20, "after the traffic");
+        reg_write_checked(ADDR_STATUS, 32'h0000_0020);
+        expect_register(ADDR_STATUS, 32'h20, 32'h20, "write of 1 to LOST");
+        reg_write_checked(ADDR_STATUS, 32'hFFFF_FFFF);
+        expect_register(ADDR_STATUS, 32'h30, 32'h20, "all-ones write to STATUS");
+
+        // Hold a STATUS read across the release of a register reset. It starts at the first edge after the
+        // release, so a synchronizer that the register reset had cleared would not have refilled.
+        while (reg_port_busy)
+            reg_edges(1);
+        reg_port_busy = 1'b1;
+        reg_edges(1);
+        #(random_below(2, 30) * 1.0);
+        reg_write = 1'b0;
+        reg_addr = ADDR_STATUS;
+        reg_req = 1'b1;
+        reg_rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        reg_rst_n = 1'b1;
+        reg_wait(data, acked, 8);
+        reg_req = 1'b0;
+        reg_port_busy = 1'b0;
+        if (!acked)
+            fail("STATUS read held across the register reset is not served");
+        else if (!data[STATUS_LOST])
+            fail($sformatf("STATUS read held across the register reset reads 0x%08h, LOST clear", data));
+        expect_register(ADDR_CONTROL, 32'h1, 32'h0, "after the register reset");
+        expect_register(ADDR_STATUS, 32'h20, 32'h20, "after the register reset");
+
+        // Assert the core reset just after a reg_clk edge and start a STATUS read at the fourth edge, the
+        // first one past the bound, then read again after the release
+        @(posedge reg_clk);
+        #(reg_skew_ns / 2.0);
+        start = $realtime;
+        rst_n = 1'b0;
+        abandon_beams();
+        reg_edges(2);
+        expect_register(ADDR_STATUS, 32'h28, 32'h08, "core in reset");
+        note($sformatf("STATUS read started %0.1f ns into the core reset shows LOST clear", reg_ack_open_time - start));
+        while ($realtime < start + RESET_MIN_NS)
+            reg_edges(1);
+        rst_n = 1'b1;
+        reg_edges(8);
+        expect_register(ADDR_STATUS, 32'h28, 32'h00, "after the core reset");
+        note("LOST kept through a write of 1 and a register reset, cleared by the core reset");
+    endtask
+
+    // The counters only count up between core resets, so LOST must agree with them at the end of every run
+    task automatic check_lost_at_end();
+        logic [31:0] full;
+        logic [31:0] late;
+        logic [31:0] overruns;
+        logic [31:0] data;
+        bit counted;
+        pause_peak_polling();
+        stop_lost_watch();
+        reg_read(ADDR_DROPS_FULL, full);
+        reg_read(ADDR_DROPS_LATE, late);
+        reg_read(ADDR_OVERRUNS, overruns);
+        reg_edges(4);
+        reg_read(ADDR_STATUS, data);
+        counted = full != 0 || late != 0 || overruns != 0;
+        if (data[STATUS_LOST] != counted)
+            fail($sformatf("end of run: STATUS 0x%08h with %0d dropped full, %0d dropped late and %0d overruns",
+                           data, full, late, overruns));
+        note($sformatf("end of run: LOST %0d with %0d dropped full, %0d dropped late and %0d overruns; STATUS read %0d times with LOST set, %0d clear",
+                       data[STATUS_LOST], full, late, overruns, lost_reads_set, lost_reads_clear));
+    endtask
+
     // common start of a run on a case
     task automatic start_case_run(string name);
         load_case(name);
@@ -1562,11 +1753,14 @@
         start_case_run(case_name);
         if (!case_loaded)
             return;
+        if (case_name == "burst")
+            start_lost_watch(ADDR_DROPS_FULL, "first full-queue drop");
         push_snapshots(0, snapshot_total);
         note($sformatf("%0d snapshots at the nominal rate, %0d not taken at once", nominal_snapshots, nominal_stalls));
         if (nominal_stalls != 0)
             fail("the snapshot port stalled at the nominal rate");
         finish_case_run(1'b0);
+        stop_lost_watch();
         if (pace == PACE_STAGGERED)
             injected_memory_test(0, 0, 1, 1023);
         else
@@ -1600,6 +1794,114 @@
         injected_memory_test(4, 1, 2, 77);
     endtask
 
+    // Reads a counter and STATUS by turns until the counter counts, then STATUS alone, with no access to the
+    // core in between, until LOST shows. Returns the count, or 0 when none came within limit_cycles.
+    task automatic first_count_then_status(logic [7:0] counter, string name, longint limit_cycles,
+                                           output logic [31:0] count);
+        logic [31:0] data;
+        longint start;
+        longint counted_cycle;
+        realtime counted;
+        int reads;
+        count = 0;
+        start = cycle;
+        while (count == 0 && cycle - start < limit_cycles) begin
+            reg_read(counter, count);
+            if (count == 0)
+                reg_read(ADDR_STATUS, data);
+        end
+        if (count == 0)
+            return;
+        counted = reg_ack_time;
+        counted_cycle = reg_ack_cycle;
+        reads = 0;
+        do begin
+            reg_read(ADDR_STATUS, data);
+            reads++;
+        end while (!data[STATUS_LOST] && reg_ack_open_time < counted + lost_bound_ns);
+        if (!data[STATUS_LOST])
+            fail($sformatf("LOST still clear after %0d reads of STATUS alone, the last started %0.1f ns after %s read %0d",
+                           reads, reg_ack_open_time - counted, name, count));
+        else
+            note($sformatf("%s read %0d; LOST read 1 in STATUS read %0d alone, acknowledged %0d reg_clk cycles later",
+                           name, count, reads, reg_ack_cycle - counted_cycle));
+    endtask
+
+    // The burst with its first full-queue drop, then, after a core reset, a first count that is a late drop
+    bit snap_push_done;
+    longint snap_push_cycle;
+
+    task automatic test_lost();
+        logic [31:0] count;
+        ready_mode = READY_RANDOM;
+        ready_stall_permille = 10;
+        ready_stall_max = 4;
+        snap_pace = PACE_FAST;
+        start_case_run(case_name);
+        if (!case_loaded)
+            return;
+        fork
+            begin
+                push_snapshots(0, snapshot_total);
+                snap_push_cycle = cycle;
+                snap_push_done = 1'b1;
+            end
+        join_none
+
+        // hold the peak poller off until LOST shows
+        pause_peak_polling();
+        first_count_then_status(ADDR_DROPS_FULL, "DROPS_FULL", 400000, count);
+        if (count == 0)
+            fail("the burst dropped nothing, so no drop set LOST");
+        peak_poll_on = 1'b1;
+        while (!snap_push_done)
+            clk_edges(64);
+        finish_case_run(1'b0);
+
+        late_drop_first();
+        injected_memory_test(4, 1, 2, 77);
+        lost_kept_and_cleared();
+    endtask
+
+    // After a core reset the case runs again until a candidate is queued. The search is then disabled and filler
+    // is written at full rate, which holds the covariance off the ring until every queued candidate is past its
+    // ramp deadline, so DROPS_LATE counts with the other two counters at 0.
+    task automatic late_drop_first();
+        logic [31:0] data;
+        longint start;
+        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+        reg_edges(8);
+        expect_register(ADDR_STATUS, 32'h28, 32'h00, "core reset after the burst");
+        reg_write_checked(ADDR_CONTROL, case_control);
+        fork
+            push_snapshots(0, snapshot_total);
+        join_none
+        data = 0;
+        start = cycle;
+        while (data == 0 && cycle - start < 1000000) begin
+            reg_edges(4);
+            reg_read(ADDR_CANDIDATES, data);
+        end
+        snap_abort = 1'b1;
+        reg_write_checked(ADDR_CONTROL, 32'd0);
+        snap_abort = 1'b0;
+        if (data == 0) begin
+            fail("no candidate queued in the second pass of the burst");
+            return;
+        end
+        note($sformatf("%0d candidates queued again; search disabled, filler at full rate", data));
+        push_filler(600);
+
+        first_count_then_status(ADDR_DROPS_LATE, "DROPS_LATE", 40000, data);
+        if (data == 0)
+            fail("no late drop after the filler, so no late drop set LOST");
+        expect_register(ADDR_DROPS_FULL, '1, 32'h0, "after the first late drop");
+        expect_register(ADDR_OVERRUNS, '1, 32'h0, "after the first late drop");
+        drain_core();
+        if (beams_started != 0)
+            fail($sformatf("%0d beams started from candidates past their deadline", beams_started));
+    endtask
+
     task automatic test_overrun();
         int first_beam_cycle;
         bit idle;
@@ -1609,6 +1911,7 @@
         start_case_run(case_name);
         if (!case_loaded)
             return;
+        start_lost_watch(ADDR_OVERRUNS, "first overrun");
 
         // hold beam_ready low from the first beam on
         fork
@@ -1650,8 +1953,10 @@
                            status_drops_late));
         if (active_of_id.num() != 0)
             fail($sformatf("%0d beams left open after the overrun", active_of_id.num()));
+        stop_lost_watch();
         injected_memory_test(3, 0, 4, 511);
         defect_memory_test();
+        lost_kept_and_cleared();
     endtask
 
     // Channel 1 starts late: channel 0 runs up to the search that finds its packet, then channel 1 fills in
@@ -1736,7 +2041,7 @@
         expect_register(ADDR_CONTROL, 32'h1, 32'h0, "reset");
         expect_register(ADDR_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "reset");
         expect_register(ADDR_SCALE, 32'h1FFF, SCALE_RESET, "reset");
-        expect_register(ADDR_STATUS, 32'h1F, 32'h07, "reset");
+        expect_register(ADDR_STATUS, 32'h3F, 32'h07, "reset");
         for (logic [7:0] addr = ADDR_CANDIDATES; addr <= ADDR_PEAK_WHERE; addr++)
             expect_register(addr, addr == ADDR_LATENCY ? 32'hFFFF : '1, addr == ADDR_LATENCY ? LATENCY_RESET : 32'h0,
                             "reset");
@@ -1773,16 +2078,16 @@
 
         // refuse a table write while the search is enabled, then clear the sticky bit
         reg_edges(4);
-        expect_register(ADDR_STATUS, 32'h1C, 32'h00, "search enabled");
+        expect_register(ADDR_STATUS, 32'h3C, 32'h00, "search enabled");
         table_word(64'h0123_4567_89AB_CDEF, refused);
         if (!refused)
             fail("table write accepted while the search is enabled");
         expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h37, "after a refused table write");
-        expect_register(ADDR_STATUS, 32'h10, 32'h10, "after a refused table write");
+        expect_register(ADDR_STATUS, 32'h30, 32'h10, "after a refused table write");
         reg_write_checked(ADDR_STATUS, 32'h0000_000F);
-        expect_register(ADDR_STATUS, 32'h10, 32'h10, "write 0 to the sticky bit");
+        expect_register(ADDR_STATUS, 32'h30, 32'h10, "write 0 to the sticky bit");
         reg_write_checked(ADDR_STATUS, 32'h0000_0010);
-        expect_register(ADDR_STATUS, 32'h10, 32'h00, "write 1 to the sticky bit");
+        expect_register(ADDR_STATUS, 32'h30, 32'h00, "write 1 to the sticky bit");
         note("table write refused with the search enabled; STATUS bit 4 set and cleared");
         refused_start(mbist_control(1'b1, 1'b0, 0, 0, 0, 0), "search enabled");
         clear_refused(32'd0, "search enabled");
@@ -1811,7 +2116,7 @@
         push_snapshots(0, switch_index);
         drain_core();
         expect_register(ADDR_CANDIDATES, '1, 0, "searches with the all-zero table");
-        expect_register(ADDR_STATUS, 32'h03, 32'h00, "after the fill");
+        expect_register(ADDR_STATUS, 32'h23, 32'h00, "after the fill");
 
         // load the case table, which the next search must use
         load_table(1'b0, 0);
@@ -1841,7 +2146,7 @@
         if (!refused)
             fail("table write accepted while candidates are queued");
         expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h9, "after a refused table write");
-        expect_register(ADDR_STATUS, 32'h10, 32'h10, "after a refused table write");
+        expect_register(ADDR_STATUS, 32'h30, 32'h10, "after a refused table write");
         note($sformatf("table write refused with %0d candidates found and the queue busy", data));
         written[0] = 0;
         written[1] = 0;
@@ -1926,12 +2231,12 @@
             fail("no filler snapshot taken while the start went to the core");
 
         // use the register port while the test runs
-        expect_register(ADDR_STATUS, 32'h1C, 32'h00, "memory test running");
+        expect_register(ADDR_STATUS, 32'h3C, 32'h00, "memory test running");
         table_word(64'h0BAD_0BAD_0BAD_0BAD, refused);
         if (!refused)
             fail("table write accepted during the memory test");
         expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h21, "table write during the memory test");
-        expect_register(ADDR_STATUS, 32'h10, 32'h10, "table write during the memory test");
+        expect_register(ADDR_STATUS, 32'h30, 32'h10, "table write during the memory test");
         reg_write_checked(ADDR_STATUS, 32'h10);
         reg_write_checked(ADDR_CONTROL, 32'd1);
         expect_register(ADDR_CONTROL, 32'h1, 32'h1, "written during the memory test");
@@ -1940,7 +2245,7 @@
         expect_register(ADDR_CANDIDATES, '1, candidates, "memory test running");
         expect_register(ADDR_BEAMS_DONE, '1, beams_done_before, "memory test running");
         expect_register(ADDR_PEAK_WHERE, '1, where, "memory test running");
-        expect_register(ADDR_STATUS, 32'h04, 32'h00, "memory test running with the search enabled");
+        expect_register(ADDR_STATUS, 32'h24, 32'h00, "memory test running with the search enabled");
         inject_fields = mbist_control(1'b1, 1'b1, 2, 1, 3, 100);
         refused_start(inject_fields, "memory test running");
         expect_register(ADDR_MBIST_STATUS, 32'h1, 32'h1, "refused start during the test");
@@ -1950,7 +2255,7 @@
 
         // check the state after the test
         expect_register(ADDR_MBIST_STATUS, 32'h08, 32'h00, "after the memory test");
-        expect_register(ADDR_STATUS, 32'h03, 32'h03, "after the memory test");
+        expect_register(ADDR_STATUS, 32'h23, 32'h03, "after the memory test");
         expect_register(ADDR_CANDIDATES, '1, candidates, "after the memory test");
         expect_register(ADDR_BEAMS_DONE, '1, beams_done_before, "after the memory test");
 
@@ -1976,7 +2281,7 @@
         hold_index = snapshots_until(hold_stamp);
         push_snapshots(0, hold_index);
         clk_edges(2 * CORR_TARGET);
-        expect_register(ADDR_STATUS, 32'h03, 32'h00, "fill done after the memory test");
+        expect_register(ADDR_STATUS, 32'h23, 32'h00, "fill done after the memory test");
         expect_register(ADDR_PEAK_WHERE, '1, where, "no table after the memory test");
         expect_register(ADDR_PEAK, '1, metric, "no table after the memory test");
         expect_register(ADDR_CANDIDATES, '1, candidates, "no table after the memory test");
@@ -2086,7 +2391,7 @@
         abandon_beams();
         clk_edges(2);
         ready_mode = READY_RANDOM;
-        expect_register(ADDR_STATUS, 32'h08, 32'h08, "core in reset");
+        expect_register(ADDR_STATUS, 32'h28, 32'h08, "core in reset");
         expect_register(ADDR_CANDIDATES, '1, 0, "core in reset");
         expect_register(ADDR_PEAK_WHERE, '1, 0, "core in reset");
         reg_write_checked(ADDR_THRESHOLD, THRESHOLD_RESET);
@@ -2094,7 +2399,7 @@
         table_word(table_mem[0], refused);
         if (!refused)
             fail("table write accepted while the core is in reset");
-        expect_register(ADDR_STATUS, 32'h10, 32'h10, "table write refused in reset");
+        expect_register(ADDR_STATUS, 32'h30, 32'h10, "table write refused in reset");
         reg_write_checked(ADDR_STATUS, 32'h10);
         expect_register(ADDR_THRESHOLD, 32'hFFFF, THRESHOLD_RESET, "written in reset");
         snap_abort = 1'b0;
@@ -2116,7 +2421,7 @@
         reg_req = 1'b0;
         if (!acked)
             fail("no reg_ack for the first access after the core reset");
-        expect_register(ADDR_STATUS, 32'h08, 32'h00, "after the core reset");
+        expect_register(ADDR_STATUS, 32'h28, 32'h00, "after the core reset");
         expect_register(ADDR_PEAK, '1, 0, "after the core reset");
         expect_register(ADDR_PEAK_WHERE, '1, 0, "after the core reset");
         peak_poll_on = 1'b1;
@@ -2327,7 +2632,7 @@
         reg_write_checked(ADDR_TABLE_ADDR, 32'h5A);
         reg_write_checked(ADDR_TABLE_LO, 32'h1357_9BDF);
         reg_edges(4);
-        expect_register(ADDR_STATUS, 32'h1C, 32'h00, "search enabled before the core reset");
+        expect_register(ADDR_STATUS, 32'h3C, 32'h00, "search enabled before the core reset");
         for (int delay = 0; delay < 8; delay++) begin
             // pulse rst_n for the minimum time, released just after a reg_clk edge
             @(posedge reg_clk);
@@ -2354,14 +2659,14 @@
                                delay, data));
             end
             what = $sformatf("table write %0d cycles after the core reset", delay);
-            expect_register(ADDR_STATUS, 32'h18, 32'h10, what);
+            expect_register(ADDR_STATUS, 32'h38, 32'h10, what);
             expect_register(ADDR_TABLE_ADDR, 32'hFF, 32'h5A, what);
             reg_write_checked(ADDR_STATUS, 32'h10);
 
             // check that the core holds search_enable once an access has been to the core
             expect_register(ADDR_CANDIDATES, '1, 0, what);
             reg_edges(4);
-            expect_register(ADDR_STATUS, 32'h1C, 32'h00, what);
+            expect_register(ADDR_STATUS, 32'h3C, 32'h00, what);
         end
         note("table writes in the first 8 cycles after a core reset refused with the search enabled");
 
@@ -2496,6 +2801,8 @@
             fail($sformatf("%s: STATUS refused bit %0d, expected %0d", what, data[STATUS_REFUSED], model_refused));
         if (data[1:0] != 2'b11)
             fail($sformatf("%s: STATUS filling bits %b", what, data[1:0]));
+        if (data[STATUS_LOST])
+            fail($sformatf("%s: STATUS shows LOST with no traffic", what));
         if (model_refused) begin
             reg_write_checked(ADDR_STATUS, 32'h10);
             model_refused = 1'b0;
@@ -2849,11 +3156,24 @@
         ready_stall_max = 1;
         ready_random_left = 0;
         sweep_beams = 0;
+        snap_push_done = 1'b0;
+        snap_push_cycle = 0;
         status_candidates = '0;
         status_drops_full = '0;
         status_drops_late = '0;
         status_overruns = '0;
         status_beams_done = '0;
+        lost_bound_ns = period_ns + 3.0 * reg_period_ns;
+        lost_count_time = -1.0;
+        lost_read_time = -1.0;
+        core_release_time = -1.0;
+        lost_reads_set = 0;
+        lost_reads_clear = 0;
+        lost_watch_on = 1'b0;
+        lost_watch_busy = 1'b0;
+        reg_open_time = 0.0;
+        reg_ack_time = 0.0;
+        reg_ack_open_time = 0.0;
         cycle_limit = 4000000;
         if (test_name == "reset_min")
             cycle_limit = 600000;
@@ -2877,9 +3197,11 @@
             "reg_reset": test_reg_reset();
             "reset_min": test_reset_min();
             "burst": test_burst();
+            "lost": test_lost();
             "late_channel": test_late_channel();
             default: fail({"unknown test ", test_name});
         endcase
+        check_lost_at_end();
         finish_run("");
     end
 
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -28,7 +28,7 @@
     "+test=registers +stamps=544 +seed=6"
     "+test=core_reset +stamps=544 +seed=7"
     "+test=reg_reset +stamps=544 +seed=8"
-    "+test=burst +seed=9"
+    "+test=lost +case=burst +seed=9"
     "+test=reset_min +seed=10 +verilator+rand+reset+2"
     "+test=reset_min +seed=23 +verilator+rand+reset+2"
     "+test=late_channel +case=saturate +seed=11"
diff -ruN a/tb/test_power_tb.sv b/tb/test_power_tb.sv
--- a/tb/test_power_tb.sv
+++ b/tb/test_power_tb.sv
@@ -22,7 +22,7 @@
     localparam logic [7:0] ADDR_MBIST_STATUS = 8'h15;
     localparam logic [7:0] ADDR_MBIST_FAIL = 8'h16;
     localparam logic [7:0] ADDR_MBIST_CYCLES = 8'h17;
-    localparam logic [31:0] BLOCK_ID = 32'h5442_4631;
+    localparam logic [31:0] BLOCK_ID = 32'h5442_4632;
     localparam logic [31:0] TEST_START = {8'hB5, 23'd0, 1'b1};
 
     // ports
diff -ruN a/tb/unit/registers_tb.sv b/tb/unit/registers_tb.sv
--- a/tb/unit/registers_tb.sv
+++ b/tb/unit/registers_tb.sv
@@ -4,7 +4,7 @@
 
 module registers_tb;
 
-    localparam logic [31:0] BLOCK_ID = 32'h54424631;
+    localparam logic [31:0] BLOCK_ID = 32'h54424632;
     localparam logic [29:0] CONFIG_RESET = {1'b0, 16'hFFFF, 13'h0C64};
     localparam real RESET_LENGTH = 160.0;
 
@@ -65,6 +65,7 @@
     logic [63:0] table_wdata;
     logic        core_idle = 1'b1;
     logic [1:0]  filling = 2'b11;
+    logic        lost = 1'b0;
     logic [15:0] candidates = 16'd0;
     logic [15:0] drops_full = 16'd0;
     logic [15:0] drops_late = 16'd0;
@@ -107,6 +108,7 @@
         .table_wdata(table_wdata),
         .core_idle(core_idle),
         .filling(filling),
+        .lost(lost),
         .candidates(candidates),
         .drops_full(drops_full),
         .drops_late(drops_late),
@@ -127,6 +129,24 @@
         .test_cycles(test_cycles)
     );
 
+    // reg_clk edges since lost last changed
+    int lost_edges = 3;
+    int lost_changes = 0;
+    int lost_reads_set = 0;
+    int lost_reads_clear = 0;
+
+    always @(posedge reg_clk)
+        lost_edges++;
+
+    task automatic set_lost(input logic value);
+        @(negedge clk);
+        if (lost !== value) begin
+            lost = value;
+            lost_edges = 0;
+            lost_changes++;
+        end
+    endtask
+
     // register model
     logic        model_control;
     logic [15:0] model_threshold;
@@ -302,6 +322,8 @@
         bit          core;
         logic [31:0] expected;
         logic [29:0] config_before;
+        bit          lost_settled;
+        int          lost_changes_before;
 
         core = goes_to_core(write, addr);
         acked = 1'b0;
@@ -317,6 +339,10 @@
         reg_wdata = wdata;
         ack_expected = 1'b1;
 
+        // STATUS must show lost once it has been stable for three reg_clk edges up to the start edge
+        lost_settled = lost_edges >= 2;
+        lost_changes_before = lost_changes;
+
         // write side effects that the core may see before the acknowledge
         config_before = model_config();
         if (write && addr == 8'h12) begin
@@ -446,9 +472,15 @@
                 8'h02: expected = {16'd0, model_threshold};
                 8'h03: expected = {19'd0, model_scale};
                 8'h04: begin
-                    expected = {27'd0, model_refused, !dut.core_up, core_idle, filling};
+                    expected = {26'd0, lost, model_refused, !dut.core_up, core_idle, filling};
                     if (core_reset_during_access || core_down_before)
                         expected[3] = rdata[3];
+                    if (!lost_settled || lost_changes != lost_changes_before)
+                        expected[5] = rdata[5];
+                    if (rdata[5] === 1'b1)
+                        lost_reads_set++;
+                    else
+                        lost_reads_clear++;
                 end
                 8'h10: expected = {24'd0, model_table_addr};
                 8'h11: expected = model_table_low;
@@ -629,11 +661,28 @@
         repeat (4) @(negedge reg_clk);
         read_register(8'h04);
 
+        $display("registers: LOST in STATUS bit 5");
+        for (int trial = 0; trial < 16; trial++) begin
+            // Change lost in a random clk cycle and start a read at the third reg_clk edge after it, the first
+            // read that must show it. The access sends its request at the next falling edge.
+            repeat ($urandom_range(5)) @(negedge clk);
+            set_lost(!lost);
+            do
+                @(negedge reg_clk);
+            while (lost_edges < 1);
+            read_register(8'h04);
+
+            // a write of 1 leaves it as it is
+            write_register(8'h04, trial[1] ? 32'h20 : 32'hFFFF_FFFF);
+            read_register(8'h04);
+        end
+
         $display("registers: random accesses");
         for (int count = 0; count < 3000; count++) begin
             if ($urandom_range(9) == 0) begin
                 core_idle = $urandom_range(1);
                 filling = $urandom;
+                set_lost($urandom_range(1));
                 randomize_status();
                 repeat (4) @(negedge reg_clk);
             end
@@ -673,6 +722,7 @@
         end
 
         $display("registers: register reset alone, request held across it");
+        set_lost(1'b1);
         fork
             access(1'b0, 8'h00, 32'd0, 1'b1, 1'b1, acked, rdata);
             begin
@@ -692,6 +742,7 @@
             end
         join
         check_settled();
+        read_register(8'h04);
 
         $display("registers: resets at minimum length in each cycle of a transfer");
         trials = 0;
@@ -751,8 +802,10 @@
                  trials, aborted_accesses, restarted_accesses, in_reset_answers);
         $display("registers: %0d table writes accepted, %0d refused, %0d table pulses",
                  tables_accepted, tables_refused, table_writes_total);
+        $display("registers: STATUS read %0d times with LOST set and %0d times clear", lost_reads_set,
+                 lost_reads_clear);
         if (aborted_accesses == 0 || restarted_accesses == 0 || in_reset_answers == 0
-            || tables_refused == 0 || tables_accepted == 0)
+            || tables_refused == 0 || tables_accepted == 0 || lost_reads_set == 0 || lost_reads_clear == 0)
             fail("a planned case was not reached");
 
         if (errors == 0)
