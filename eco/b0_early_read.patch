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
@@ -343,9 +343,11 @@
   // old capture's count at once.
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
     logic       complete_q;
     logic [8:0] row_q;
@@ -364,10 +366,12 @@
         complete_q <= state[k] == COMPLETE;
         if (saturated[k]) begin
           row_q <= '1;
-        end else begin
+        end else if (state[k] == COMPLETE) begin
           row_q <= {count_row[k][9], count_row[k][7:0] & {8{count_row[k][8]}}};
+        end else begin
+          row_q <= count_row[k][8:0];
         end
-        if (count_row[k][9] || count_row[k][8]) begin
+        if (state[k] == COMPLETE && (count_row[k][9] || count_row[k][8])) begin
           bank_q <= position_bank[slot_stream[k]];
         end else begin
           bank_q <= '0;
--- a/rtl/capbuf_sequencer.sv
+++ b/rtl/capbuf_sequencer.sv
@@ -274,7 +274,7 @@
 
       // First beat check
       entry_beyond[i] = {first_row_offset[i], first_bank[i]} < bound;
-      servable[i] = entry_valid[i] && (entry_error[i] || entry_lost[i] || entry_complete[i]);
+      servable[i] = entry_valid[i] && (entry_error[i] || entry_lost[i] || entry_complete[i] || entry_beyond[i]);
       newest_refused[i] = entry_valid[i] && newest[i];
 
       // A command pulse now acts after the selection but before the first grant.
@@ -422,8 +422,8 @@
   assign beyond_next = beyond_now && {next_row_offset, next_bank} != window_bound;
   assign lost_now = window_doomed || window_hit || (window_complete && beyond_now);
   assign lost_next = window_doomed || window_hit || (window_complete && beyond_next);
-  assign grantable_now = window_complete && !beyond_now;
-  assign grantable_next = window_complete && !beyond_next;
+  assign grantable_now = window_complete != beyond_now;
+  assign grantable_next = window_complete != beyond_next;
   assign blocked_now = window_stream ? written_one[beat_bank] : written_zero[beat_bank];
   assign blocked_next = window_stream ? written_one[next_bank] : written_zero[next_bank];
   assign credit_kept = credits != 5'd0 || credit;
