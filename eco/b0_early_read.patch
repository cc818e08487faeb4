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
@@ -417,9 +417,11 @@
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
   for (genvar k = 0; k < 16; k++) begin : g_judge
     logic       complete_next;
     logic [8:0] row_next;
@@ -447,10 +449,12 @@
         complete_next = state[k] == COMPLETE;
         if (saturated[k]) begin
           row_next = '1;
-        end else begin
+        end else if (state[k] == COMPLETE) begin
           row_next = {count_row[k][9], count_row[k][7:0] & {8{count_row[k][8]}}};
+        end else begin
+          row_next = count_row[k][8:0];
         end
-        if (count_row[k][9] || count_row[k][8]) begin
+        if (state[k] == COMPLETE && (count_row[k][9] || count_row[k][8])) begin
           bank_next = position_bank[slot_stream[k]];
         end else begin
           bank_next = '0;
--- a/rtl/capbuf_sequencer.sv
+++ b/rtl/capbuf_sequencer.sv
@@ -474,7 +474,7 @@
     assign entry_stream[i] = stream_q;
     assign blocked = stream_q ? written_one[bank_q] : written_zero[bank_q];
 
-    assign servable[i] = entry_valid[i] && !newest[i] && (entry_error[i] || entry_lost[i] || complete_q);
+    assign servable[i] = entry_valid[i] && !newest[i] && (entry_error[i] || entry_lost[i] || complete_q || beyond_q);
 
     // A command pulse now acts after the selection but before the first grant.
     assign entry_doomed[i] = entry_error[i] || entry_lost[i] || entry_hit[i] || (complete_q && beyond_q);
@@ -529,7 +529,7 @@
 
   assign newest_complete = view_complete;
   assign newest_hit = |(command_select & newest_check_select);
-  assign newest_servable = newest_lost || newest_complete;
+  assign newest_servable = newest_lost || newest_complete || newest_beyond;
   assign newest_doomed = newest_error || newest_lost || newest_hit || (newest_complete && newest_beyond);
   assign newest_blocked = newest_stream ? written_one[newest_first_bank] : written_zero[newest_first_bank];
   assign newest_asks = !newest_doomed && !newest_blocked;
@@ -773,8 +773,8 @@
                                       : row_below || (row_equal && upcoming_bank_below);
   assign lost_now = window_doomed || window_hit || (window_complete && beyond_now);
   assign lost_next = window_doomed || window_hit || (window_complete && beyond_next);
-  assign grantable_now = window_complete && !beyond_now;
-  assign grantable_next = window_complete && !beyond_next;
+  assign grantable_now = window_complete != beyond_now;
+  assign grantable_next = window_complete != beyond_next;
   assign credits_nonzero = issue_valid ? credits_held > 5'd1 : credits_held != 5'd0;
   assign credits_plural = issue_valid ? credits_held > 5'd2 : credits_held > 5'd1;
 
