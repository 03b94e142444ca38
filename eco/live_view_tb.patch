diff --git a/tb/dbf_tb.sv b/tb/dbf_tb.sv
index a58bc82..054cc9c 100644
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -4,7 +4,8 @@
 // The bench plays upstream for the four streams from the case files in
 // tests/cases, checks every output beat against the expected beats of its
 // stream, keeps its own model of the grant order, and drives the resets and
-// the register file over AXI4-Lite. One plusarg +test=NAME selects the run.
+// the register file over AXI4-Lite. One plusarg +test=NAME selects the run,
+// and +live_view checks the live-view revision instead of the base.
 module dbf_tb;
 
   localparam int BEAT_DEPTH = 1 << 19;
@@ -377,6 +378,25 @@ module dbf_tb;
   bit out_pattern = 1'b0;
   longint pattern_start = 0;
 
+  // Live-view revision, selected by +live_view
+  bit live_view = 1'b0;
+  bit model_on = 1'b0;
+  logic [3:0] priority_bits = '0;
+  bit priority_used = 1'b0;
+  logic [3:0] later_streams = '0;
+  int passed [4];
+  bit stopped [4];
+  int most_passed = 0;
+  longint judged_cycle = 0;
+  string grant_trace = "";
+
+  // SCTRL enables as the scheduler sees them, with the streams whose SCTRL
+  // write is in flight, and both over the grant window
+  logic [3:0] sctrl_enable = '0;
+  logic [3:0] sctrl_moving = '0;
+  logic [3:0] enable_history [GRANT_WINDOW + 1];
+  logic [3:0] moving_history [GRANT_WINDOW + 1];
+
   // Counts
   int last_granted = 3;
   int phase_grants = 0;
@@ -484,6 +504,17 @@ module dbf_tb;
         offer_rows[s] = limit_rows[s];
         limit_rows[s] = -1;
       end
+    // streams that start at their second picture
+    for (s = 0; s < 4; s++)
+      if (active[s] && later_streams[s]) begin
+        if (picture_count[s] < 2)
+          stop($sformatf("stream %0d of case %s has no second picture", s, name));
+        rec_row[s] = picture_first_row[s][1];
+        par_row[s] = rec_row[s];
+        rec_ptr[s] = row_rec_start[s][rec_row[s]];
+        par_ptr[s] = row_par_start[s][par_row[s]];
+        out_ptr[s] = picture_out_start[s][1];
+      end
     $display("note: case %s loaded", name);
   endfunction
 
@@ -728,6 +759,7 @@ module dbf_tb;
     rec_presenting = 1'b0;
     par_presenting = 1'b0;
     last_granted = 3;
+    reset_grant_model();
     region_open = 1'b0;
     for (int s = 0; s < 4; s++) begin
       if (!active[s])
@@ -758,6 +790,205 @@ module dbf_tb;
     end
   endfunction
 
+  // Grant model of the live-view revision
+
+  int rr_pointer = 3;
+  int turn_pointer = 3;
+  bit rule_bounded = 1'b0;
+
+  function automatic void reset_grant_model();
+    for (int s = 0; s < 4; s++) begin
+      passed[s] = 0;
+      stopped[s] = 1'b0;
+    end
+    rr_pointer = 3;
+    turn_pointer = 3;
+    rule_bounded = 1'b0;
+  endfunction
+
+  function automatic int round_robin(int pointer, logic [3:0] waiting);
+    for (int k = 1; k <= 4; k++)
+      if (waiting[(pointer + k) % 4])
+        return (pointer + k) % 4;
+    return -1;
+  endfunction
+
+  // Enabled streams between the round-robin pointer and s
+  function automatic int ahead_of(int s);
+    int count;
+    count = 0;
+    for (int t = 0; t < 4; t++)
+      if (t != s && sctrl_enable[t] && (t - rr_pointer + 3) % 4 < (s - rr_pointer + 3) % 4)
+        count++;
+    return count;
+  endfunction
+
+  // The scheduler decides a few cycles before sched_valid. Where some stream
+  // waited throughout the window, the decision saw every waiting stream, and
+  // a stream that began to wait inside it cannot be placed. Where none did,
+  // the grant came as the first streams began to wait, and it goes by round
+  // robin among them.
+  function automatic bit waiting_at_grant(output logic [3:0] waiting, output bit steady);
+    logic [GRANT_WINDOW:1] history [4];
+    bit all [4];
+    bit any [4];
+    steady = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      for (int k = 1; k <= GRANT_WINDOW; k++)
+        history[s][k] = ready_history[k][s] && enable_history[k][s] && !skip_pending[s];
+      all[s] = &history[s];
+      any[s] = |history[s];
+      waiting[s] = any[s];
+      steady |= all[s];
+    end
+    for (int s = 0; s < 4; s++)
+      if (any[s] && !all[s]) begin
+        if (steady)
+          return 1'b0;
+        for (int t = 0; t < 4; t++)
+          if (any[t] && !all[t] && history[t] != history[s])
+            return 1'b0;
+      end
+    return 1'b1;
+  endfunction
+
+  // A stream's enable and priority bit are not known while its SCTRL write
+  // is in flight. That matters where its rows are offered, and at a steady
+  // grant for every stream, which may count as ahead of a waiting one.
+  function automatic bit control_settled(bit steady);
+    for (int k = 1; k <= GRANT_WINDOW; k++)
+      if ((moving_history[k] & (steady ? 4'hf : ready_history[k])) != 0)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void judge_grant(int g);
+    logic [3:0] waiting;
+    bit steady;
+    int enabled;
+    int candidate;
+    int bound;
+    bit wins;
+    int expected;
+    string rule;
+    string bound_state;
+
+    judged_cycle = cycle;
+    for (int s = 0; s < 4; s++) begin
+      if (stopped[s])
+        passed[s] = 0;
+      stopped[s] = 1'b0;
+    end
+    if (!waiting_at_grant(waiting, steady)) begin
+      fail($sformatf("rows_ready moved within %0d cycles of the grant of stream %0d, so the grant is not judged",
+                     GRANT_WINDOW, g));
+      rr_pointer = g;
+      return;
+    end
+    if (!control_settled(steady)) begin
+      fail($sformatf("SCTRL was written within %0d cycles of the grant of stream %0d, so the grant is not judged",
+                     GRANT_WINDOW, g));
+      rr_pointer = g;
+      return;
+    end
+    if (!waiting[g])
+      return;
+    enabled = 0;
+    for (int s = 0; s < 4; s++)
+      enabled += int'(active[s]);
+
+    // grant order
+    candidate = -1;
+    if (steady)
+      for (int k = 1; k <= 4; k++)
+        if (waiting[(turn_pointer + k) % 4] && priority_bits[(turn_pointer + k) % 4]) begin
+          candidate = (turn_pointer + k) % 4;
+          break;
+        end
+    wins = candidate >= 0;
+    for (int s = 0; s < 4; s++)
+      if (wins && waiting[s] && s != candidate && passed[s] + ahead_of(s) > 1)
+        wins = 1'b0;
+
+    // From the first priority grant on, the lowest-numbered waiting stream
+    // with two passes takes a grant that priority does not, unless all four
+    // streams are enabled. The scheduler keeps two bits of passes, so a count
+    // above 2 counts as 2.
+    bound = -1;
+    if (steady && !wins && rule_bounded && sctrl_enable != 4'hf)
+      for (int s = 3; s >= 0; s--)
+        if (waiting[s] && passed[s] >= 2)
+          bound = s;
+
+    expected = wins ? candidate : bound >= 0 ? bound : round_robin(rr_pointer, waiting);
+    rule = wins ? "by priority" : bound >= 0 ? "by the bound" : "by round robin";
+    bound_state = rule_bounded ? "on" : "off";
+    if (g != expected)
+      fail($sformatf("grant of stream %0d, where the rule grants stream %0d %s: waiting %b, enabled %b, prioritized %b, passed %0d %0d %0d %0d, round robin at %0d, turn at %0d, bound %s",
+                     g, expected, rule, waiting, sctrl_enable, priority_bits, passed[0], passed[1], passed[2], passed[3],
+                     rr_pointer, turn_pointer, bound_state));
+    if (wins && g == candidate) begin
+      turn_pointer = g;
+      rule_bounded = 1'b1;
+    end else begin
+      rr_pointer = g;
+    end
+
+    // passed-over counts
+    for (int s = 0; s < 4; s++) begin
+      if (s == g || !waiting[s]) begin
+        passed[s] = 0;
+      end else begin
+        passed[s]++;
+        if (passed[s] > most_passed)
+          most_passed = passed[s];
+        // With four streams enabled, round robin alone passes each three times.
+        if (passed[s] > (enabled <= 3 ? 2 : 3))
+          fail($sformatf("stream %0d passed over %0d times running by the grant of stream %0d, %0d streams waiting, prioritized %b",
+                         s, passed[s], g, $countones(waiting), priority_bits));
+      end
+    end
+  endfunction
+
+  function automatic void report_passes();
+    if (model_on)
+      $display("note: most grants a waiting stream was passed over: %0d", most_passed);
+  endfunction
+
+  // Pass bound
+  // No waiting stream may be passed over more than twice running while no
+  // more than two other streams are enabled or have a flush waiting, at any
+  // time of its wait, whatever the priority bits. So the bound is checked at
+  // every grant of the revision's runs. The bench sees a grant only by its
+  // sched_valid pulse, so a stream that may have a flush waiting is not
+  // judged: its own flush grant would go unseen. A stream counts as waiting
+  // where its row was offered over the whole window before the grant.
+  logic [3:0] bound_enabled = '0;
+  logic [3:0] bound_flush = '0;
+  int bound_passes [4];
+  bit bound_crowded [4];
+
+  function automatic void bound_grant(int g);
+    int streams;
+    bit steady;
+    grant_trace = $sformatf("%s %0d", grant_trace, g);
+    streams = $countones(bound_enabled | bound_flush);
+    for (int s = 0; s < 4; s++) begin
+      steady = bound_enabled[s] && active[s] && !skip_pending[s] && !config_error[s];
+      for (int k = 1; k <= GRANT_WINDOW; k++)
+        steady &= ready_history[k][s];
+      if (s == g || !steady) begin
+        bound_passes[s] = 0;
+        bound_crowded[s] = streams > 3;
+      end else begin
+        bound_passes[s]++;
+        if (bound_passes[s] > 2 && !bound_crowded[s] && !bound_flush[s])
+          fail($sformatf("stream %0d waited through %0d grants running, the last of stream %0d, with streams %b enabled and %b flushing",
+                         s, bound_passes[s], g, bound_enabled, bound_flush));
+      end
+    end
+  endfunction
+
   // Grants
 
   function automatic void take_grant(int g);
@@ -778,7 +1009,7 @@ module dbf_tb;
     end
     if (!any[g])
       fail($sformatf("grant of stream %0d, whose rec_rows_ready was low", g));
-    if (order_check && last_granted >= 0)
+    if (order_check && last_granted >= 0 && !priority_used)
       for (int k = 1; k <= 4; k++) begin
         c = (last_granted + k) % 4;
         if (c == g)
@@ -787,6 +1018,10 @@ module dbf_tb;
           fail($sformatf("round robin from stream %0d granted %0d and passed over waiting stream %0d", last_granted, g, c));
       end
     last_granted = g;
+    if (model_on)
+      judge_grant(g);
+    if (live_view)
+      bound_grant(g);
 
     if (config_error[g])
       fail($sformatf("grant of stream %0d, which has a configuration error", g));
@@ -1016,6 +1251,24 @@ module dbf_tb;
     for (int k = GRANT_WINDOW; k > 0; k--)
       ready_history[k] = ready_history[k - 1];
     ready_history[0] = rec_rows_ready;
+    for (int k = GRANT_WINDOW; k > 0; k--) begin
+      enable_history[k] = enable_history[k - 1];
+      moving_history[k] = moving_history[k - 1];
+    end
+    enable_history[0] = sctrl_enable;
+    moving_history[0] = sctrl_moving;
+    for (int s = 0; s < 4; s++) begin
+      if (!(ready_history[0][s] && bound_enabled[s]))
+        bound_passes[s] = 0;
+      if (bound_passes[s] == 0)
+        bound_crowded[s] = 1'b0;
+      if ($countones(bound_enabled | bound_flush) > 3)
+        bound_crowded[s] = 1'b1;
+    end
+    if (model_on && cycle - GRANT_WINDOW > judged_cycle)
+      for (int s = 0; s < 4; s++)
+        if (!(ready_history[GRANT_WINDOW][s] && enable_history[GRANT_WINDOW][s] && !skip_pending[s]))
+          stopped[s] = 1'b1;
 
     if (!rst_n) begin
       core_in_reset = 1'b1;
@@ -1107,6 +1360,11 @@ module dbf_tb;
     seen.rdata = axi_rdata;
     seen.rresp = axi_rresp;
     -> cfg_edge;
+    if (!cfg_rst_n) begin
+      bound_enabled = '0;
+      bound_flush = 4'hf;
+      sctrl_enable = '0;
+    end
     if (!cfg_rst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
       fail($sformatf("cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                      axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
@@ -1276,9 +1534,28 @@ module dbf_tb;
     ok = 1'b1;
   endtask
 
+  // A disable while rows are offered may end a picture with a flush.
   task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
     bit ok;
+    bit control;
+    int s;
+    control = addr >= REG_SCTRL && addr < 12'h180 && addr[4:0] == 5'h00;
+    s = int'(addr[6:5]);
+    if (control && (data[2] || (!data[0] && bound_enabled[s] && rows_on)))
+      bound_flush[s] = 1'b1;
+    if (control && !data[0])
+      bound_enabled[s] = 1'b0;
+    if (control && model_on && (data[2] || (!data[0] && sctrl_enable[s] && rows_on)))
+      fail($sformatf("SCTRL write %h of stream %0d may run a flush, which the grant model does not follow", data, s));
+    if (control)
+      sctrl_moving[s] = 1'b1;
     axi_write(addr, data, 4'hf, ok);
+    if (control && data[0] && ok)
+      bound_enabled[s] = 1'b1;
+    if (control && ok)
+      sctrl_enable[s] = data[0];
+    if (control)
+      sctrl_moving[s] = 1'b0;
     if (!ok)
       fail($sformatf("write of %h did not complete", addr));
   endtask
@@ -1299,14 +1576,37 @@ module dbf_tb;
 
   task automatic write_config(bit second);
     logic [63:0] line;
+    logic [31:0] data;
+    int s;
     for (int i = 0; i < CFG_DEPTH; i++) begin
       line = second ? cfg2_mem[i] : cfg_mem[i];
       if (line == END_WORD)
         break;
-      if (line[43:32] >= 12'h100 && line[43:32] < 12'h180 && !stream_mask[line[38:37]])
-        continue;
-      write_reg(line[43:32], line[31:0]);
+      data = line[31:0];
+      if (line[43:32] >= 12'h100 && line[43:32] < 12'h180) begin
+        s = int'(line[38:37]);
+        if (!stream_mask[s] || (second && later_streams != 0 && !later_streams[s]))
+          continue;
+        if (line[36:32] == 5'h00 && live_view)
+          data[1] = priority_bits[s];
+      end
+      write_reg(line[43:32], data);
     end
+    if (priority_bits != 0)
+      priority_used = 1'b1;
+  endtask
+
+  // Called right after a grant, so the bit is in place long before the
+  // next row boundary.
+  task automatic set_priority(int s, bit on);
+    logic [31:0] status;
+    read_reg(REG_STATUS, status);
+    $display("note: priority of stream %0d turned %0d after %0d grants, picture in progress %b",
+             s, on, phase_grants, status[s]);
+    priority_bits[s] = on;
+    if (on)
+      priority_used = 1'b1;
+    write_reg(REG_SCTRL + 12'(32 * s), {30'd0, on, 1'b1});
   endtask
 
   // Streams of the next case stay enabled, because a disable can run as a
@@ -1344,6 +1644,11 @@ module dbf_tb;
     @(cfg_edge);
     disable_other_streams();
     write_config(1'b0);
+    // The second picture's geometry goes in before any row is offered, so
+    // that the picture start takes it into the shadow.
+    if (later_streams != 0)
+      write_config(1'b1);
+    later_streams = '0;
     rows_on = 1'b1;
   endtask
 
@@ -1367,6 +1672,7 @@ module dbf_tb;
     for (int s = 0; s < 4; s++)
       if (active[s] && (rec_queue.size() != 0 || par_queue.size() != 0))
         fail("a granted row was never taken in full");
+    bound_flush = '0;
     @(cfg_edge);
   endtask
 
@@ -1462,19 +1768,34 @@ module dbf_tb;
 
   // Runs
 
+  // In the revision the wide stream is prioritized, and then two
+  // prioritized streams take turns, so every switch goes through the rule.
   task automatic run_workload();
     logic [31:0] gap;
-    start_case("workload", 1'b0);
-    wait_done();
-    report_row_counts();
-    read_reg(REG_MAX_GAP, gap);
+    logic [31:0] wide_gap;
+    int estimate;
+    model_on = live_view;
+    for (int pass = 0; pass < (live_view ? 2 : 1); pass++) begin
+      priority_bits = !live_view ? 4'b0000 : pass == 0 ? 4'b0001 : 4'b0011;
+      start_case(pass == 0 ? "workload" : "adjacent", 1'b0);
+      wait_done();
+      report_row_counts();
+      read_reg(REG_MAX_GAP, gap);
+      if (pass == 0) begin
+        wide_gap = gap;
+        estimate = switch_estimate;
+      end
+      if (live_view)
+        $display("note: prioritized %b, grants%s", priority_bits, grant_trace);
+      grant_trace = "";
+    end
     $display("FIGURE block_cycles %0.2f", block_cycles);
     $display("FIGURE switch_idle_cycles %0d", gap);
-    $display("note: switch idle estimate from the output port %0d", switch_estimate);
-    if (switch_estimate < 0)
+    $display("note: switch idle estimate from the output port %0d", estimate);
+    if (estimate < 0)
       fail("no row switch seen at the output port");
-    else if (int'(gap) > switch_estimate + 2 || int'(gap) + 2 < switch_estimate)
-      fail($sformatf("MAX_GAP %0d against %0d seen at the ports", gap, switch_estimate));
+    else if (int'(wide_gap) > estimate + 2 || int'(wide_gap) + 2 < estimate)
+      fail($sformatf("MAX_GAP %0d against %0d seen at the ports", wide_gap, estimate));
     if (block_cycles > 16.0)
       fail($sformatf("block_cycles %0.2f above 16", block_cycles));
   endtask
@@ -1493,14 +1814,25 @@ module dbf_tb;
     wait_done();
     if (!counters_cleared)
       report_row_counts();
+    if (model_on) begin
+      $display("note: %s, streams %b, prioritized %b, grants%s", name, stream_mask, priority_bits, grant_trace);
+      grant_trace = "";
+    end
   endtask
 
+  // In the revision a second pass sets two priority bits. No priority grant
+  // fits while all four streams wait, so the grants stay the round robin's.
   task automatic run_four();
-    run_plain("four");
-    check_max_gap();
-    for (int s = 0; s < 4; s++)
-      if (grants_seen[s] != row_count[s])
-        fail($sformatf("stream %0d got %0d grants for %0d rows", s, grants_seen[s], row_count[s]));
+    model_on = live_view;
+    for (int pass = 0; pass < (live_view ? 2 : 1); pass++) begin
+      priority_bits = pass == 0 ? 4'b0000 : 4'b0101;
+      run_plain("four");
+      check_max_gap();
+      for (int s = 0; s < 4; s++)
+        if (grants_seen[s] != row_count[s])
+          fail($sformatf("stream %0d got %0d grants for %0d rows", s, grants_seen[s], row_count[s]));
+    end
+    priority_bits = 4'b0000;
     run_plain_pictures();
   endtask
 
@@ -1532,6 +1864,128 @@ module dbf_tb;
                   i == 0 ? 8'hff : 8'h00, i == 0 ? 40 : 30);
   endtask
 
+  // Live-view runs
+
+  task automatic wait_grants(int count);
+    while (phase_grants < count)
+      @(clk_edge);
+  endtask
+
+  // Each phase runs a case with some of its streams, the mixed case unless
+  // named. One stream may have its priority set and cleared after given
+  // grants, and one may stop waiting for three grants, from the start or once
+  // it has had the given number of grants and has been passed over.
+  task automatic run_priority();
+    string cases [$];
+    logic [3:0] later [$];
+    logic [3:0] streams [$];
+    logic [3:0] prioritized [$];
+    int changed [$];
+    int set_at [$];
+    int clear_at [$];
+    int held [$];
+    int held_after [$];
+    int seen;
+
+    if (!live_view)
+      stop({"test ", test_name, " needs +live_view"});
+    model_on = 1'b1;
+    case (test_name)
+      // The last phase plays the one picture of these runs taller than 16
+      // block rows, the 640x360 second picture of stream 0 in the b2b case,
+      // with stream 0 prioritized beside stream 1. Its block rows 40 to 45
+      // take their chroma bank from a part of the modulo-3 remainder that the
+      // shorter pictures never reach. The 1920x1080 first picture is skipped
+      // to keep the run short.
+      "prio_levels": begin
+        streams = '{4'b1011, 4'b1010, 4'b1011, 4'b1001, 4'b1011, 4'b0011};
+        prioritized = '{4'b1000, 4'b0010, 4'b0011, 4'b1001, 4'b1011, 4'b0001};
+        changed = '{-1, -1, -1, -1, -1, -1};
+        held = '{-1, -1, -1, -1, -1, -1};
+        cases = '{"mixed", "mixed", "mixed", "mixed", "mixed", "b2b"};
+        later = '{4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0001};
+      end
+      "prio_toggle": begin
+        streams = '{4'b1010, 4'b1011};
+        prioritized = '{4'b0000, 4'b0000};
+        changed = '{3, 0};
+        set_at = '{3, 4};
+        clear_at = '{7, 10};
+        held = '{-1, -1};
+      end
+      // In the last phase stream 3 is held back for the first three grants.
+      // After the round-robin grant of stream 2 that follows, stream 2 waits
+      // again with streams 3 and 0 ahead of it, and only that count keeps the
+      // next grant from the prioritized stream 0.
+      default: begin
+        streams = '{4'b1011, 4'b1101, 4'b1011, 4'b1101};
+        prioritized = '{4'b0010, 4'b0100, 4'b0001, 4'b0001};
+        changed = '{-1, -1, -1, -1};
+        held = '{1, -1, 1, 3};
+        held_after = '{2, 0, 0, 0};
+      end
+    endcase
+
+    foreach (streams[i]) begin
+      stream_mask = streams[i];
+      priority_bits = prioritized[i];
+      later_streams = i < later.size() ? later[i] : 4'b0000;
+      start_case(i < cases.size() ? cases[i] : "mixed", 1'b0);
+      if (changed[i] >= 0)
+        for (int step = 0; step < 2; step++) begin
+          wait_grants(step == 0 ? set_at[i] : clear_at[i]);
+          set_priority(changed[i], step == 0);
+        end
+      if (held[i] >= 0) begin
+        while (held_after[i] > 0 && !(grants_seen[held[i]] >= held_after[i] && passed[held[i]] >= 1))
+          @(clk_edge);
+        hold[held[i]] = 1'b1;
+        $display("note: stream %0d held back after %0d grants of the phase, passed over %0d times",
+                 held[i], phase_grants, passed[held[i]]);
+        seen = phase_grants;
+        wait_grants(seen + 3);
+        hold[held[i]] = 1'b0;
+      end
+      wait_done();
+      report_row_counts();
+      $display("note: streams %b, prioritized %b, grants%s", streams[i], prioritized[i], grant_trace);
+      grant_trace = "";
+    end
+    stream_mask = 4'hf;
+    if (test_name == "prio_stop")
+      run_late_enable();
+  endtask
+
+  // Streams 0 and 1 enabled, stream 1 prioritized, and stream 3 enabled
+  // after the priority grant of stream 1, all with rows waiting from the
+  // start. The interface gives the first five grants for this case, and the
+  // grant model judges every grant, with stream 3 counted from its enable.
+  task automatic run_late_enable();
+    bit ended;
+    begin_phase("late_enable");
+    grant_trace = "";
+    model_on = 1'b1;
+    priority_bits = 4'b0010;
+    @(clk_edge);
+    rows_on = 1'b0;
+    begin_plain_case("late_enable");
+    for (int s = 0; s < 4; s++)
+      if (s != 2)
+        add_plain_stream(s, s, 1, 4, 20, 1'b0, 8'h00, 30, s != 3);
+    end_plain_case();
+    start_loaded();
+    wait_grants(2);
+    repeat (4)
+      @(clk_edge);
+    write_reg(REG_SCTRL + 12'h60, 32'h1);
+    wait_done_or_reset(ended);
+    $display("note: streams 1011, prioritized 0010, stream 3 enabled after two grants, grants%s", grant_trace);
+    if (grant_trace.len() < 10 || grant_trace.substr(0, 9) != " 0 1 1 0 3")
+      fail($sformatf("grants%s, where the first five must be 0, 1, 1, 0, 3", grant_trace));
+    grant_trace = "";
+    priority_bits = 4'b0000;
+  endtask
+
   task automatic run_stall();
     bit ended;
 
@@ -2126,7 +2580,7 @@ module dbf_tb;
       expect_reg(REG_SRANGE + 12'(32 * s), 32'hffff_ffff, 32'h007f_003f);
       expect_reg(REG_SPIC + 12'(32 * s), 32'hffff_ffff, 32'h01ff_01ff);
       expect_reg(REG_SCHROMA + 12'(32 * s), 32'hffff_ffff, 32'h0000_1f1f);
-      expect_reg(REG_SCTRL + 12'(32 * s), 32'hffff_ffff, 32'h0);
+      expect_reg(REG_SCTRL + 12'(32 * s), 32'hffff_ffff, live_view ? 32'h2 : 32'h0);
       write_reg(REG_SRANGE + 12'(32 * s), 32'h0012_0025);
       expect_reg(REG_SRANGE + 12'(32 * s), 32'hffff_ffff, 32'h0012_0025);
     end
@@ -2262,6 +2716,7 @@ module dbf_tb;
     // With test_mode high the synchronisers are bypassed, so both domains must
     // follow the reset pins: reset values at once, and answers right after.
     write_reg(REG_IRQ_ENABLE, 32'h0000_0fff);
+    write_reg(REG_SCTRL + 12'h40, 32'h2);
     test_mode <= 1'b1;
     @(cfg_edge);
     rst_n <= 1'b0;
@@ -2272,6 +2727,7 @@ module dbf_tb;
     cfg_rst_n <= 1'b1;
     @(cfg_edge);
     expect_reg(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0);
+    expect_reg(REG_SCTRL + 12'h40, 32'hffff_ffff, 32'h0);
     expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE);
     expect_reg(REG_BLOCKS, 32'hffff_ffff, 32'h0);
     read_reg(REG_IDLE, old_value);
@@ -2292,9 +2748,14 @@ module dbf_tb;
 
   initial begin
     int seed;
-    for (int k = 0; k <= GRANT_WINDOW; k++)
+    for (int k = 0; k <= GRANT_WINDOW; k++) begin
       ready_history[k] = '0;
+      enable_history[k] = '0;
+      moving_history[k] = '0;
+    end
     void'($value$plusargs("test=%s", test_name));
+    live_view = $test$plusargs("live_view");
+    reset_grant_model();
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     cycle_limit = 2_000_000;
@@ -2318,8 +2779,10 @@ module dbf_tb;
       "errors": run_errors();
       "grant": run_grant();
       "regs": run_regs();
+      "prio_levels", "prio_toggle", "prio_stop": run_priority();
       default: stop({"unknown test ", test_name});
     endcase
+    report_passes();
     $display("note: %0d cycles, %0d grants, %0d sample beats in, %0d beats out",
              cycle, total_grants, total_rec_beats, total_out_beats);
     if (errors != 0)
