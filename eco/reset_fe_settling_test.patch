diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -167,4 +167,4 @@
             self.modem.deliver(i_samples, q_samples, gap[1])
-        for index in range(0, len(i_samples), self.hold):
-            self.samples.append(((q_samples[index] & 0xFFF) << 12) | (i_samples[index] & 0xFFF))
+        self.samples.append([((q_samples[index] & 0xFFF) << 12) | (i_samples[index] & 0xFFF)
+                             for index in range(0, len(i_samples), self.hold)])
         self.segment_extra.append(extra)
@@ -225,3 +225,13 @@
         ingress = ["%02x%02x%08x" % (op, aux, data & 0xFFFFFFFF) for op, aux, data in self.commands]
-        samples_per_segment = channel_model.segment_samples(self.d) // self.hold
+        # Each segment fills a slot of rx.hex. One at a lower ratio than the
+        # longest is padded and carries its own sample count.
+        samples_per_segment = max([channel_model.segment_samples(self.d) // self.hold]
+                                  + [len(samples) for samples in self.samples])
+        segment_words = []
+        rx_words = []
+        for samples, extra in zip(self.samples, self.segment_extra):
+            length = len(samples) if len(samples) < samples_per_segment else 0
+            segment_words.append((length << 16) | extra)
+            rx_words += ["%06x" % value for value in samples]
+            rx_words += ["000000"] * (samples_per_segment - len(samples))
         if watchdog_us is None:
@@ -254,6 +264,6 @@
             "tx.hex": tx,
-            "segments.hex": ["%08x" % value for value in self.segment_extra],
+            "segments.hex": ["%08x" % value for value in segment_words],
             "gaps.hex": (["%04x%04x" % gap for gap in self.segment_gap]
                          if any(length for _, length in self.segment_gap) else []),
-            "rx.hex": ["%06x" % value for value in self.samples],
+            "rx.hex": rx_words,
         }
@@ -469,2 +479,9 @@
     case.wait_all()
+
+    # Uploads one and two words longer than their length are bad packets
+    # and leave no telegram to send.
+    for surplus in (1, 2):
+        case.send(telegram_upload(telegram(44 + surplus, 6)) + [0x5A5A5A5A] * surplus)
+        case.send(tx_start(1, 79, 0))
+        case.wait_all()
     return case
@@ -864,3 +881,3 @@
     case = Case("reset_fe", seed=101, rx_gap=80000, tx_gap=2000)
-    case.fe_access = 64
+    case.fe_access = 65
     case.configure([(DECIM, 2), (TX_GAP, 2000), (SEARCH_FIRST, 30), (SEARCH_COUNT, 3)])
@@ -917,3 +934,3 @@
     case.configure([(TX_GAP, 64)])
-    for delay in range(20, 57):
+    for delay in range(12, 57):
         def reset_in_gap():
@@ -924,2 +941,27 @@
         case.wait_all()
+
+    # An fe reset at d = 4 in a window. The decimator counts 64 of the zero
+    # inputs after the reset, so the four settling samples, which the
+    # interface leaves to the filter, come before the next window, and that
+    # window holds the samples that follow them. Its bins reach past bin
+    # 63, where the search stops.
+    case.configure([(DECIM, 4), (SEARCH_FIRST, 62), (SEARCH_COUNT, 3)])
+    wide = channel_model.Channel(103, 4)
+    wide.random_carrier(62, 2)
+    wide_downlink = telegram(35, 2)
+    for k in range(2):
+        i_samples, q_samples = wide.segment(transmit.burst_bits(wide_downlink, 0), wide.random_burst(noise=600.0))
+        case.segment(i_samples, q_samples, model=(k == 1))
+    cut_segment = len(case.segment_extra) - 1
+
+    def reset_in_wide_window():
+        case.command(OP_WAIT_STARTED, cut_segment)
+        case.reset(RESET_FE, 300, 40)
+
+    case.receive(1, 2, 90, 0, None, hooks={0: reset_in_wide_window}, check=False, abort=(0, "fe"))
+    case.wait_all()
+    case.receive(1, 2, 91, 0, wide_downlink)
+    case.wait_all()
+    case.send(config_read([DECIM, SEARCH_COUNT]))
+    case.wait_all()
     return case
diff -ru a/tb/fellhorn_mdm_tb.sv b/tb/fellhorn_mdm_tb.sv
--- a/tb/fellhorn_mdm_tb.sv
+++ b/tb/fellhorn_mdm_tb.sv
@@ -1037,3 +1037,6 @@
             streaming    = 1'b1;
-            stream_count = segment_samples * sample_hold;
+            // a segment shorter than its slot gives its own sample count
+            stream_count = segment_hold[segments_started][31:16] != 16'd0
+                           ? int'(segment_hold[segments_started][31:16]) * sample_hold
+                           : segment_samples * sample_hold;
             sample_index = segments_started * segment_samples;
@@ -1054,3 +1057,3 @@
           if (segments_started < segment_count)
-            settle_count = settle_cycles + int'(segment_hold[segments_started]);
+            settle_count = settle_cycles + int'(segment_hold[segments_started][15:0]);
         end
diff -ru a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,3 +15,4 @@
 ``+test=NAME``. The runs are listed below. All of them set DECIM to 2,
-except the long run at the service ratio.
+except the last reception of reset_fe and the long run at the service
+ratio.
 
@@ -31,3 +32,5 @@
                 tracked in phase with zero samples between the windows,
-                four full uploads back to back against the ingress FIFO
+                four full uploads back to back against the ingress FIFO,
+                then two uploads one and two words too long, each leaving
+                no telegram for the TX_START that follows
 same_word       L = 4, where 2053 mod C = 1, so consecutive LLRs update one
@@ -69,5 +72,9 @@
                 reception of zero samples, then a front-end reset during a
-                transmitted burst, then 37 transmissions each aborted by a
+                transmitted burst and a reception started while it is
+                asserted, then 45 transmissions each aborted by a
                 front-end reset one clk_core cycle later around the end of
-                a 64-cycle gap
+                a 64-cycle gap, then a front-end reset in a window at
+                d = 4 and a reception at d = 4 whose window follows the
+                four settling samples, searched from bin 62 with
+                SEARCH_COUNT 3, which stops at bin 63
 idle            every region idle for 2 ms after reset and configuration,
@@ -104,4 +111,7 @@
 tx.hex         {fe_tx_q[9:0], fe_tx_i[9:0]} of every fe_tx_valid cycle
-rx.hex         {fe_rx_q[11:0], fe_rx_i[11:0]} of every receive segment
-segments.hex   extra clk_fe cycles of settling before each segment
+rx.hex         {fe_rx_q[11:0], fe_rx_i[11:0]} of every receive segment,
+               each in a slot of the samples per segment of setup.hex
+segments.hex   {samples[15:0], extra[15:0]}: valid samples of a segment
+               shorter than its slot (0 for a whole slot), and extra
+               clk_fe cycles of settling before the segment
 gaps.hex       {delay[15:0], length[15:0]} of each segment: zero samples
@@ -133,3 +143,5 @@
   cycle after the pin rises. How many of them the decimator takes is not
-  specified, so every later segment of that run is zero as well.
+  specified. The model counts all but the first, which the front end's
+  reset synchronizer swallows in simulation, and the segments that follow
+  depend on that count.
 * The radio control outputs are logged on each clk_fe edge, falls first,
