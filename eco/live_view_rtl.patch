--- a/rtl/dbf_regs.sv
+++ b/rtl/dbf_regs.sv
@@ -29,6 +29,7 @@
     output logic                 irq,
 
     output logic [3:0]           stream_enable,
+    output logic [3:0]           stream_priority,
     output logic [3:0]           flush_request,
     output logic [3:0]           flush_parity,
     output logic [3:0][5:0]      stream_base,
@@ -172,6 +173,7 @@
         always_ff @(posedge cfg_clk or negedge rst_sync_n) begin
             if (!rst_sync_n) begin
                 stream_enable[s] <= 1'b0;
+                stream_priority[s] <= 1'b0;
                 flush_request[s] <= 1'b0;
                 flush_parity[s] <= 1'b0;
                 stream_base[s] <= '0;
@@ -183,6 +185,7 @@
             end else begin
                 if (write_sctrl && w_strb[0]) begin
                     stream_enable[s] <= w_data[0];
+                    stream_priority[s] <= w_data[1];
                 end
                 // A flush request written in the cycle its previous flush
                 // completes stays pending, so the new request is not lost.
@@ -261,7 +264,7 @@
 
     always_comb begin
         case (read_offset)
-            3'd0: read_stream_value = {29'd0, flush_request[read_stream], 1'b0, stream_enable[read_stream]};
+            3'd0: read_stream_value = {29'd0, flush_request[read_stream], stream_priority[read_stream], stream_enable[read_stream]};
             3'd1: read_stream_value = srange_word[read_stream];
             3'd2: read_stream_value = spic_word[read_stream];
             3'd3: read_stream_value = schroma_word[read_stream];
--- a/rtl/dbf_sched.sv
+++ b/rtl/dbf_sched.sv
@@ -1,10 +1,12 @@
-// Stream scheduler: contexts, round robin, grants, counters and core events.
-// The next row is chosen every cycle by round robin from the last granted
-// stream, and a grant is made when the filter's fix pulse marks the last
-// block slot of the current row, or at once while the filter has nothing to
-// start. A grant loads the row descriptor that the filter takes at the row's
-// first slot. Flushes, from a flush request or a disable of a stream with a
-// picture in progress, are grants of their own without a sched_valid pulse.
+// Stream scheduler: contexts, round robin, live-view priority, grants,
+// counters and core events. The next row is chosen every cycle by round robin
+// from the last round-robin grant, unless a registered live-view decision
+// names a prioritized stream or a stream passed over twice, and a grant is
+// made when the filter's fix pulse marks the last block slot of the current
+// row, or at once while the filter has nothing to start. A grant loads the row
+// descriptor that the filter takes at the row's first slot. Flushes, from a
+// flush request or a disable of a stream with a picture in progress, are
+// grants of their own without a sched_valid pulse.
 
 module dbf_sched (
     input  logic            clk,
@@ -13,6 +15,7 @@
     input  logic [3:0]      rows_ready,
 
     input  logic [3:0]      stream_enable,
+    input  logic [3:0]      stream_priority,
     input  logic [3:0]      flush_request,
     input  logic [3:0]      flush_parity,
     input  logic [3:0][5:0] stream_base,
@@ -179,27 +182,135 @@
         end
     end
 
-    // round robin from the last granted stream
+    // round robin from the last round-robin grant
+    // Synthesis keeps the three marked nets, so that the ECO's edit list finds
+    // the grant logic of the base at them and copies smaller cones.
     logic [1:0] last_stream;
-    logic [1:0] choice;
+    logic [1:0] rr_choice;
+    (* keep *) logic [1:0] choice;
     logic       slot_free;
-    logic       grant_now;
+    (* keep *) logic       grant_now;
 
     // The loop runs from the farthest stream to the nearest, so the nearest
-    // candidate after the last grant is the one left in choice.
+    // candidate after the last grant is the one left in rr_choice.
     always_comb begin
-        choice = last_stream;
+        rr_choice = last_stream;
         for (int step = 3; step >= 0; step--) begin
             if (candidate[2'(last_stream + 2'(step + 1))]) begin
-                choice = 2'(last_stream + 2'(step + 1));
+                rr_choice = 2'(last_stream + 2'(step + 1));
             end
         end
     end
 
+    // live-view priority
+    logic [3:0]      priority_ready;
+    logic [3:0]      may_wait;
+    logic [3:0][1:0] passed;
+    logic [3:0]      waiting_before;
+    logic            granted;
+    logic            granted_priority;
+    logic [1:0]      priority_last;
+    logic [1:0]      priority_next;
+    logic [3:0]      ahead_one;
+    logic [3:0]      ahead_two;
+    logic            priority_safe;
+    logic            priority_now;
+    logic            priority_due;
+    logic [1:0]      priority_stream;
+    logic            priority_take;
+
+    assign priority_ready = stream_priority & data_candidate & ~flush_candidate;
+    assign may_wait = flush_candidate | stream_enable;
+
+    always_comb begin
+        priority_next = priority_last;
+        for (int step = 3; step >= 0; step--) begin
+            if (priority_ready[2'(priority_last + 2'(step + 1))]) begin
+                priority_next = 2'(priority_last + 2'(step + 1));
+            end
+        end
+    end
+
+    // Every other waiting stream must still reach its round-robin turn
+    // before it is passed a third time. An enabled stream can have a row
+    // waiting by the time the round robin gets to it, so it counts as ahead
+    // even while it has none.
+    always_comb begin
+        priority_safe = 1'b1;
+        for (int s = 0; s < 4; s++) begin
+            ahead_one[s] = 1'b0;
+            ahead_two[s] = 1'b0;
+            for (int t = 0; t < 4; t++) begin
+                if (t != s && may_wait[t] && 2'(t - last_stream - 1) < 2'(s - last_stream - 1)) begin
+                    ahead_two[s] = ahead_two[s] || ahead_one[s];
+                    ahead_one[s] = 1'b1;
+                end
+            end
+            if (candidate[s] && priority_next != 2'(s)
+                    && (passed[s][1] || ahead_two[s] || (passed[s][0] && ahead_one[s]))) begin
+                priority_safe = 1'b0;
+            end
+        end
+    end
+
+    assign priority_now = priority_ready != 4'd0 && priority_safe;
+
+    // bound on the round robin
+    // A stream that is enabled after a priority grant can come ahead of a
+    // stream that the grant passed, and the round robin then passes that one
+    // a third time. So from the first priority grant after a reset on, a
+    // waiting stream passed twice takes the next grant that is not a priority
+    // grant.
+    logic       bounded;
+    logic [3:0] passed_twice;
+    logic       bound_now;
+    logic [1:0] bound_stream;
+    logic       bound_due;
+    logic       bound_take;
+
+    always_comb begin
+        for (int s = 0; s < 4; s++) begin
+            passed_twice[s] = candidate[s] && passed[s][1];
+        end
+        bound_stream = 2'd3;
+        for (int s = 2; s >= 0; s--) begin
+            if (passed_twice[s]) begin
+                bound_stream = 2'(s);
+            end
+        end
+    end
+
+    // With four streams waiting no order keeps the limit, so the bound
+    // leaves them to the round robin.
+    assign bound_now = bounded && passed_twice != 4'd0 && may_wait != 4'hf;
+
+    // The decisions are registered to keep them off the grant path. A grant
+    // takes the priority decision one cycle later, and only while its stream
+    // still has a data row waiting and no stream has begun to wait since,
+    // because the decision has not seen such a stream. Where both are due
+    // they name the same stream, because any other stream passed twice makes
+    // the priority grant unsafe.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            priority_due <= 1'b0;
+            bound_due <= 1'b0;
+            priority_stream <= '0;
+        end else begin
+            priority_due <= priority_now;
+            bound_due <= bound_now;
+            priority_stream <= priority_now ? priority_next : bound_stream;
+        end
+    end
+
+    assign priority_take = priority_due && priority_ready[priority_stream]
+                        && (candidate & ~waiting_before) == 4'd0;
+    assign bound_take = bound_due && candidate[priority_stream];
+    assign choice = priority_take || bound_take ? priority_stream : rr_choice;
+
     // Candidates are qualified by the registered error, which lags a register write
     // by a cycle. A new picture whose stream has an error from that write is held
     // back at the grant instead, which keeps the unregistered error off the round robin.
-    logic fresh_error;
+    (* keep *) logic fresh_error;
 
     assign fresh_error = !open[choice] && !flush_candidate[choice] && error_now[choice];
     assign slot_free = !desc_valid && !rec_busy && !par_busy && (!running || fixed || fix);
@@ -292,7 +403,7 @@
             end
 
             if (grant_now) begin
-                last_stream <= choice;
+                last_stream <= priority_take ? last_stream : choice;
                 desc_valid <= 1'b1;
                 desc_pending <= !grant_flush && !synced[choice];
                 unit_check <= !synced[choice];
@@ -340,6 +451,37 @@
         end
         if (rst_n && grant_now) begin
             assert (!desc_pending);
+            assert (!granted);
+        end
+    end
+
+    // Passes are counted in the cycle after a grant, from row_stream, so that
+    // grant_now gains only one load. Bit 0 of passed is set by the first pass
+    // and bit 1 by the second. Grants are at least three cycles apart, so the
+    // registered decision has seen the new counts by the next one.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            granted <= 1'b0;
+            granted_priority <= 1'b0;
+            waiting_before <= '0;
+            passed <= '0;
+            priority_last <= 2'd3;
+            bounded <= 1'b0;
+        end else begin
+            granted <= grant_now;
+            granted_priority <= priority_take;
+            waiting_before <= candidate;
+            for (int s = 0; s < 4; s++) begin
+                if (!candidate[s] || (granted && row_stream == 2'(s))) begin
+                    passed[s] <= 2'b00;
+                end else if (granted && waiting_before[s]) begin
+                    passed[s] <= {passed[s][0], 1'b1};
+                end
+            end
+            if (granted && granted_priority) begin
+                priority_last <= row_stream;
+                bounded <= 1'b1;
+            end
         end
     end
 
--- a/rtl/dbf_top.sv
+++ b/rtl/dbf_top.sv
@@ -107,6 +107,7 @@
 
     // configuration
     logic [3:0]      stream_enable;
+    logic [3:0]      stream_priority;
     logic [3:0]      flush_request;
     logic [3:0]      flush_parity;
     logic [3:0][5:0] stream_base;
@@ -154,6 +155,7 @@
         .axi_rresp          (axi_rresp),
         .irq                (irq),
         .stream_enable      (stream_enable),
+        .stream_priority    (stream_priority),
         .flush_request      (flush_request),
         .flush_parity       (flush_parity),
         .stream_base        (stream_base),
@@ -217,6 +219,7 @@
         .rst_n                (core_rst_sync_n),
         .rows_ready           (rows_ready),
         .stream_enable        (stream_enable),
+        .stream_priority      (stream_priority),
         .flush_request        (flush_request),
         .flush_parity         (flush_parity),
         .stream_base          (stream_base),
