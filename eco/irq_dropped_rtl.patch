diff -ru a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -107,7 +107,7 @@
   logic [3:0]  decim;
   logic [16:0] rx_gap;
   logic [16:0] tx_gap;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_set;
 
   logic        cfg_request_correlator;
   logic        cfg_request_detector;
diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -30,7 +30,7 @@
   output logic [16:0] tx_gap,
 
   // Interrupt sources and egress level
-  input  logic [2:0]  irq_set,
+  input  logic [3:0]  irq_set,
   input  logic [6:0]  egress_free,
   output logic        mcu_irq,
   output logic        mcu_wake
@@ -38,9 +38,9 @@
 
   localparam logic [23:0] ID_VALUE = 24'h4D444D;
 
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_clear;
   logic        irq_pending;
   logic        config_load;
   logic        gclk_config;
@@ -49,7 +49,7 @@
   // Registers
   // ----------------------------------------------------------------
 
-  assign irq_clear = (write_enable && write_address == 3'd5) ? write_data[2:0] : 3'b000;
+  assign irq_clear = (write_enable && write_address == 3'd5) ? write_data[3:0] : 4'b0000;
 
   // The IRQ_STATUS clear at address 5 loads none of these
   assign config_load = write_enable && write_address >= 3'd1 && write_address <= 3'd4;
@@ -69,13 +69,13 @@
       decim      <= 4'd10;
       rx_gap     <= 17'd80000;
       tx_gap     <= 17'd80000;
-      irq_enable <= 3'b000;
+      irq_enable <= 4'b0000;
     end else if (config_load) begin
       case (write_address)
         3'd1:    decim      <= write_data[3:0];
         3'd2:    rx_gap     <= write_data;
         3'd3:    tx_gap     <= write_data;
-        3'd4:    irq_enable <= write_data[2:0];
+        3'd4:    irq_enable <= write_data[3:0];
         default: ;
       endcase
     end
@@ -85,7 +85,7 @@
   // no packet goes unannounced.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 3'b000;
+      irq_status <= 4'b0000;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
     end
@@ -101,8 +101,8 @@
       8'h01:   read_data = {20'd0, decim};
       8'h02:   read_data = {7'd0, rx_gap};
       8'h03:   read_data = {7'd0, tx_gap};
-      8'h04:   read_data = {21'd0, irq_enable};
-      8'h05:   read_data = {21'd0, irq_status};
+      8'h04:   read_data = {20'd0, irq_enable};
+      8'h05:   read_data = {20'd0, irq_status};
       8'h10:   read_data = {18'd0, search_first};
       8'h11:   read_data = {17'd0, search_count};
       8'h12:   read_data = {16'd0, detect_threshold};
diff -ru a/rtl/packet_builder.sv b/rtl/packet_builder.sv
--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -60,7 +60,7 @@
   input  logic [4:0]  event_set,
 
   // Interrupt status: telegram, event, report
-  output logic [2:0]  irq_set
+  output logic [3:0]  irq_set
 );
 
   localparam logic [7:0] TYPE_CONFIG_DATA  = 8'h82;
@@ -116,6 +116,7 @@
 
   logic        report_pop;
   logic        packet_drop;
+  logic        packet_lost;
   logic [31:0] report_word;
 
   logic        word_pick;
@@ -186,6 +187,7 @@
   // that the receive path never waits for the host
   assign accept      = fits & ~flush;
   assign packet_drop = (pick_config | pick_telegram | pick_report | pick_event) & ~accept;
+  assign packet_lost = packet_drop | (state == TELEGRAM && flush);
 
   assign event_lowest = event_pending & (~event_pending + 5'd1);
 
@@ -456,7 +458,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped <= 16'd0;
-    end else if (packet_drop || (state == TELEGRAM && flush)) begin
+    end else if (packet_lost) begin
       if (dropped != 16'hFFFF) begin
         dropped <= dropped + 16'd1;
       end
@@ -474,10 +476,11 @@
   end
 
   always_comb begin
-    irq_set    = 3'b000;
+    irq_set    = 4'b0000;
     irq_set[0] = state == TELEGRAM && byte_take && byte_valid && byte_final;
     irq_set[1] = pick_event && accept;
     irq_set[2] = state == REPORT && report_pop;
+    irq_set[3] = packet_lost;
   end
 
   // ----------------------------------------------------------------
diff -ru a/rtl/packet_parser.sv b/rtl/packet_parser.sv
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -139,8 +139,8 @@
       8'h01:   class_control    = in_value >= 24'd2 && in_value <= 24'd10;
       8'h02:   class_control    = in_value[23:17] == 7'd0 && in_value[16:0] >= 17'd64;
       8'h03:   class_control    = in_value[23:17] == 7'd0 && in_value[16:0] >= 17'd64;
-      8'h04:   class_control    = in_value[23:3] == 21'd0;
-      8'h05:   class_control    = in_value[23:3] == 21'd0;
+      8'h04:   class_control    = in_value[23:4] == 20'd0;
+      8'h05:   class_control    = in_value[23:4] == 20'd0;
       8'h10:   class_correlator = in_value[23:6] == 18'd0;
       8'h11:   class_correlator = in_value >= 24'd1 && in_value <= 24'd64;
       8'h12:   class_correlator = in_value[23:8] == 16'd0;
