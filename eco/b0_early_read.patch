--- a/rtl/capbuf_ahb_slave.sv
+++ b/rtl/capbuf_ahb_slave.sv
@@ -32,7 +32,7 @@
 );
 
   localparam logic [15:0] ID_CODE = 16'h4342;
-  localparam logic [7:0]  REVISION = 8'd0;
+  localparam logic [7:0]  REVISION = 8'd1;
   localparam int          RING = BANKS * 256;
 
   localparam logic [9:0] INDEX_ID = 10'h000;
--- a/rtl/capbuf_scoreboard.sv
+++ b/rtl/capbuf_scoreboard.sv
@@ -510,14 +510,25 @@
     // merging the copies.
     logic [8:0] bound_row_next;
     logic [2:0] bound_bank_next;
+    logic       complete_after;         // complete after the edge, when the count gate opens
+
+    // The gate opens on an armed slot only for its start, so the state after
+    // the edge is formed from the state before it, and no bound waits for the
+    // start compare.
+    assign complete_after = !clear[k]
+                            && (state_q == ARMED ? last_offset_q == 11'd0
+                                                 : state_q == COMPLETE
+                                                   || (state_q == CAPTURING && beat_valid_own && reach_length[k]));
 
     always_comb begin
       if (saturated_next) begin
         bound_row_next = '1;
-      end else begin
+      end else if (complete_after) begin
         bound_row_next = {count_row_next[9], count_row_next[7:0] & {8{count_row_next[8]}}};
-      end
-      if (count_row_next[9] || count_row_next[8]) begin
+      end else begin
+        bound_row_next = count_row_next[8:0];
+      end
+      if (complete_after && (count_row_next[9] || count_row_next[8])) begin
         bound_bank_next = count_last ? 3'd0 : count_bank_q + 3'd1;
       end else begin
         bound_bank_next = '0;
@@ -626,9 +637,11 @@
   // a sequencer can register its own lookups of the view a cycle ahead.
   //
   // A sequencer compares the position of its beat counted from the base row,
-  // {row offset, bank}, with the bound {judge_row, judge_bank}: the count
-  // plus the base bank, one ring back, or all ones once the count saturates.
-  // Below the bound the beat is lost, and only a complete slot grants.
+  // {row offset, bank}, with the bound {judge_row, judge_bank}. For a
+  // complete slot it is the count plus the base bank, one ring back, or all
+  // ones once the count saturates, and below it the beat is lost. Otherwise
+  // it is the first row that the writer has not passed, and below it the
+  // beat is committed.
   //
   // The bound comes from the slot's own count bank, which equals the stream's
   // write bank while the slot counts, so that no lookup waits for the write
--- a/rtl/capbuf_sequencer.sv
+++ b/rtl/capbuf_sequencer.sv
@@ -543,7 +543,8 @@
     assign entry_stream[i] = stream_q;
     assign blocked = stream_q ? written_one[bank_q] : written_zero[bank_q];
 
-    assign servable[i] = entry_valid[i] && !newest_pass[i] && (entry_error[i] || entry_lost_held[i] || complete_q);
+    assign servable[i] = entry_valid[i] && !newest_pass[i] && (entry_error[i] || entry_lost_held[i] || complete_q
+                                                               || beyond_q);
 
     // A command pulse now acts after the selection but before the first grant.
     assign entry_doomed[i] = entry_error[i] || entry_lost_held[i] || entry_hit[i] || (complete_q && beyond_q);
@@ -594,7 +595,7 @@
   end
 
   assign newest_hit = |(command_select & newest_select);
-  assign newest_servable = newest_lost || newest_complete;
+  assign newest_servable = newest_lost || newest_complete || newest_beyond;
   assign newest_doomed = newest_error || newest_lost || newest_hit || (newest_complete && newest_beyond);
   assign newest_blocked = newest_stream ? written_one[newest_first_bank] : written_zero[newest_first_bank];
   assign newest_asks = !newest_doomed && !newest_blocked;
@@ -844,8 +845,8 @@
                                       : row_below || (row_equal && upcoming_bank_below);
   assign lost_now = window_doomed || window_hit || (window_complete && beyond_now);
   assign lost_next = window_doomed || window_hit || (window_complete && beyond_next);
-  assign grantable_now = window_complete && !beyond_now;
-  assign grantable_next = window_complete && !beyond_next;
+  assign grantable_now = window_complete != beyond_now;
+  assign grantable_next = window_complete != beyond_next;
   assign credits_nonzero = issue_valid ? credits_held > 5'd1 : credits_held != 5'd0;
   assign credits_plural = issue_valid ? credits_held > 5'd2 : credits_held > 5'd1;
 
