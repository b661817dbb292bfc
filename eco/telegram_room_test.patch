diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -644,6 +644,62 @@
     return case
 
 
+def telegram_room():
+    case = Case("telegram_room", seed=131, rx_gap=64)
+    case.drop_mode = 1
+    case.minimum_drops = 3
+    case.configure([(DECIM, 2), (RX_GAP, 64), (SEARCH_FIRST, 45), (SEARCH_COUNT, 3)])
+    case.wait_all()
+    dump = [0x00, DECIM, RX_GAP, TX_GAP, IRQ_ENABLE, SEARCH_FIRST, SEARCH_COUNT, DETECT_THRESHOLD,
+            JAM_THRESHOLD, LLR_SHIFT, TRACK_GAIN, 0x30, 0x31, 0x32, 0x33, 0x34]
+
+    # Answers of 17 and 8 words fill the stalled FIFO before the start, so
+    # that the report of an 84-byte reception leaves 31 words free. A
+    # 9-word answer then fits, but not beside the telegram's 23 words.
+    case.configure([(IRQ_STATUS, 7), (IRQ_ENABLE, 4)])
+    case.command(OP_TREADY, 0, TREADY_LOW)
+    case.send(config_read(dump))
+    case.send(config_read(dump[:7]))
+    first = telegram(35, 84)
+    case.bursts(first, 1, bins=(45, 3), noise=600.0)
+
+    def read_in_room():
+        case.command(OP_WAIT_IRQ, 1)
+        case.send(config_read(dump[:8]))
+
+    # The host stays stalled while the telegram is decoded (about 700
+    # clk_host cycles), so that the next start cannot meet this reception.
+    case.receive(1, 84, 17, 0, first, hooks={(0, "after"): read_in_room}, check=False)
+    case.wait_cycles(2000)
+    case.command(OP_TREADY, 0, TREADY_ALWAYS)
+    case.command(OP_WAIT_PACKETS, len(case.modem.packets) - 1)
+
+    # Answers of 17 and 16 words leave exactly the telegram's room after
+    # the report, so neither event raised behind it fits.
+    case.configure([(IRQ_STATUS, 7)])
+    case.command(OP_TREADY, 0, TREADY_LOW)
+    case.send(config_read(dump))
+    case.send(config_read(dump[:15]))
+    second = telegram(36, 84)
+    case.bursts(second, 1, bins=(45, 3), noise=600.0)
+
+    def events_in_room():
+        case.command(OP_WAIT_IRQ, 1)
+        case.send(rx_start(1, 1, 0, 0))
+        case.send([modem_model.header(0x09, 0, 0, 0)])
+
+    case.receive(1, 84, 18, 0, second, hooks={(0, "after"): events_in_room}, check=False)
+    case.wait_cycles(2000)
+    case.command(OP_TREADY, 0, TREADY_ALWAYS)
+    case.command(OP_WAIT_PACKETS, len(case.modem.packets) - 3)
+
+    # the next report carries the count of the events
+    short = telegram(37, 1)
+    case.bursts(short, 1, bins=(45, 3), noise=600.0)
+    case.receive(1, 1, 19, 0, short)
+    return case
+
+
 def reset_core():
     case = Case("reset_core", seed=81, rx_gap=20000, tx_gap=2000)
     setting = [(DECIM, 2), (RX_GAP, 20000), (SEARCH_FIRST, 0), (SEARCH_COUNT, 64)]
@@ -852,6 +908,7 @@
     "missing_jammed": missing_jammed,
     "overrun": overrun,
     "backpressure": backpressure,
+    "telegram_room": telegram_room,
     "reset_core": reset_core,
     "reset_host": reset_host,
     "reset_fe": reset_fe,
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -44,8 +44,14 @@
                 then a front-end reset during the search of a burst,
                 whose report still comes before the event
 backpressure    a stalled host: reports dropped and counted, a 24-byte
-                telegram kept, then an 84-byte telegram dropped because
-                register reads took the room, counted in the next report
+                telegram kept, then register reads during an 84-byte
+                reception, which take the telegram's room in release
+                1.0 and are dropped in release 1.1, the drops counted
+                in the next report
+telegram_room   a stalled host during two 84-byte receptions: a register
+                read answer, then two events, each fitting the FIFO but
+                not beside the telegram's room, dropped and counted in
+                the next report, and both telegrams kept
 reset_core      core reset during a search, a half-read egress packet and
                 a half-sent upload, then during a transmitted burst
 reset_host      host reset during a half-read report and a half-sent
diff -ruN a/tb/fellhorn_mdm_tb.sv b/tb/fellhorn_mdm_tb.sv
--- a/tb/fellhorn_mdm_tb.sv
+++ b/tb/fellhorn_mdm_tb.sv
@@ -51,6 +51,9 @@
   localparam int ERROR_LIMIT        = 8;
   localparam int REGIONS            = 5;
 
+  // The ECO's cases are written into its copy of the sources
+  localparam string CASES = "build/eco1/src/tests/cases/";
+
   // ------------------------------------------------------------------
   // Ports of the design
   // ------------------------------------------------------------------
@@ -266,7 +269,7 @@
       core_period = 12.82;
     for (int i = 0; i < SETUP_DEPTH; i++)
       setup[i] = '0;
-    $readmemh({"tests/cases/", test_name, "/setup.hex"}, setup);
+    $readmemh({CASES, test_name, "/setup.hex"}, setup);
     ingress_count    = int'(setup[0]);
     egress_count     = int'(setup[1]);
     radio_count      = int'(setup[2]);
@@ -286,23 +289,23 @@
     search_limit     = int'(setup[16]) > 0 ? int'(setup[16]) : MAX_SEARCH_CYCLES;
     gap_samples      = int'(setup[17]);
     if (ingress_count == 0) begin
-      $display("BENCH FAIL no case tests/cases/%s", test_name);
+      $display("BENCH FAIL no case %s%s", CASES, test_name);
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, "/ingress.hex"}, ingress, 0, ingress_count - 1);
+    $readmemh({CASES, test_name, "/ingress.hex"}, ingress, 0, ingress_count - 1);
     if (egress_count > 0)
-      $readmemh({"tests/cases/", test_name, "/egress.hex"}, egress, 0, egress_count - 1);
+      $readmemh({CASES, test_name, "/egress.hex"}, egress, 0, egress_count - 1);
     if (radio_count > 0)
-      $readmemh({"tests/cases/", test_name, "/radio.hex"}, radio, 0, radio_count - 1);
+      $readmemh({CASES, test_name, "/radio.hex"}, radio, 0, radio_count - 1);
     if (tx_count > 0)
-      $readmemh({"tests/cases/", test_name, "/tx.hex"}, tx_expected, 0, tx_count - 1);
+      $readmemh({CASES, test_name, "/tx.hex"}, tx_expected, 0, tx_count - 1);
     if (segment_count > 0) begin
-      $readmemh({"tests/cases/", test_name, "/segments.hex"}, segment_hold, 0, segment_count - 1);
+      $readmemh({CASES, test_name, "/segments.hex"}, segment_hold, 0, segment_count - 1);
       for (int i = 0; i < segment_count; i++)
         segment_gap[i] = '0;
       if (gap_samples != 0)
-        $readmemh({"tests/cases/", test_name, "/gaps.hex"}, segment_gap, 0, segment_count - 1);
-      $readmemh({"tests/cases/", test_name, "/rx.hex"}, rx_samples, 0, segment_count * segment_samples - 1);
+        $readmemh({CASES, test_name, "/gaps.hex"}, segment_gap, 0, segment_count - 1);
+      $readmemh({CASES, test_name, "/rx.hex"}, rx_samples, 0, segment_count * segment_samples - 1);
     end
     packet_total = 0;
     for (int i = 0; i < egress_count; i++) begin
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=reset_host
 +test=reset_fe
 +test=idle
++test=telegram_room
