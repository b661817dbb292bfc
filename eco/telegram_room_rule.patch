diff -ruN a/rtl/packet_builder.sv b/rtl/packet_builder.sv
--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -103,6 +103,8 @@
   logic [5:0]  telegram_words;
   logic [6:0]  report_words;
   logic [5:0]  config_words;
+  logic        telegram_owed;
+  logic [6:0]  telegram_room;
   logic        select;
   logic        pick_config;
   logic        pick_telegram;
@@ -133,6 +135,7 @@
   assign telegram_words = 6'd2 + 6'((rx_length + 7'd3) >> 2);
   assign report_words   = 7'd8 + 7'(telegram_words);
   assign config_words   = 6'd1 + 6'(read_count);
+  assign telegram_room  = telegram_owed ? 7'(telegram_words) : 7'd0;
 
   assign select        = state == IDLE && !out_valid;
   assign pick_config   = select && read_pending;
@@ -145,13 +148,26 @@
   always_comb begin
     fits = 1'b1;
     if (read_pending) begin
-      fits = egress_free >= 7'(config_words);
+      fits = egress_free >= 7'(config_words) + telegram_room;
     end else if (byte_valid) begin
       fits = egress_free >= 7'(telegram_words);
     end else if (result_valid && bursts_combined > reports_done) begin
       fits = egress_free >= report_words;
     end else begin
-      fits = egress_free != 7'd0;
+      fits = egress_free > telegram_room;
+    end
+  end
+
+  // The running reception's telegram keeps its room from the start of
+  // the reception until the telegram is picked, or until the reception
+  // ends in a front-end abort, which sends no telegram
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      telegram_owed <= 1'b0;
+    end else if (rx_start) begin
+      telegram_owed <= 1'b1;
+    end else if (pick_telegram || event_set[4]) begin
+      telegram_owed <= 1'b0;
     end
   end
 
