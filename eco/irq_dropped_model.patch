--- a/model/fellhorn/modem.py
+++ b/model/fellhorn/modem.py
@@ -38,8 +38,8 @@
     0x01: ("DECIM", 4, 10, 2, 10),
     0x02: ("RX_GAP", 17, 80000, 64, None),
     0x03: ("TX_GAP", 17, 80000, 64, None),
-    0x04: ("IRQ_ENABLE", 3, 0, 0, None),
-    0x05: ("IRQ_STATUS", 3, 0, 0, None),
+    0x04: ("IRQ_ENABLE", 4, 0, 0, None),
+    0x05: ("IRQ_STATUS", 4, 0, 0, None),
     0x10: ("SEARCH_FIRST", 6, 0, 0, None),
     0x11: ("SEARCH_COUNT", 7, 64, 1, 64),
     0x12: ("DETECT_THRESHOLD", 8, 12, 0, None),
@@ -52,6 +52,7 @@
 IRQ_TELEGRAM = 1
 IRQ_EVENT = 2
 IRQ_REPORT = 4
+IRQ_DROPPED = 8
 
 # Flags of an expected egress word, read by the testbench
 FLAG_LAST = 0x01
@@ -179,13 +180,16 @@
         self.packets[index][0] = (flags | FLAG_LOSABLE, word)
 
     def drop(self, index):
-        """A packet that was dropped and counted, for a reset that cut it.
+        """A packet that was dropped and counted, for lack of room or for a
+        host reset.
 
-        The interrupt status bit that its emission set is left as it is, so
-        a run reads IRQ_STATUS only after clearing it again.
+        The drop sets IRQ_STATUS bit 3. The bit that the packet's emission
+        set is left as it is, so a run clears bits 0 to 2 before it reads
+        IRQ_STATUS.
         """
         del self.packets[index]
         self.dropped += 1
+        self.registers[0x05] |= IRQ_DROPPED
 
     def mark_unprotected(self, index):
         flags, word = self.packets[index][0]
@@ -228,7 +232,7 @@
                 bad = True
                 continue
             if address == 0x05:
-                self.registers[address] &= ~value & 0x7
+                self.registers[address] &= ~value & 0xF
             else:
                 self.registers[address] = value
         if bad:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -339,8 +339,8 @@
 
     # one bad word in each packet, the good words of the packet still apply
     bad_words = [(0x07, 1), (0x00, 5), (DECIM, 11), (DECIM, 1), (RX_GAP, 63), (TX_GAP, 0x20000),
-                 (IRQ_ENABLE, 8), (SEARCH_FIRST, 64), (SEARCH_COUNT, 0), (SEARCH_COUNT, 65),
-                 (LLR_SHIFT, 16), (TRACK_GAIN, 8), (JAM_THRESHOLD, 0x100), (IRQ_STATUS, 8)]
+                 (IRQ_ENABLE, 16), (SEARCH_FIRST, 64), (SEARCH_COUNT, 0), (SEARCH_COUNT, 65),
+                 (LLR_SHIFT, 16), (TRACK_GAIN, 8), (JAM_THRESHOLD, 0x100), (IRQ_STATUS, 16)]
     for number, bad in enumerate(bad_words):
         case.configure([(DETECT_THRESHOLD, number + 1), bad, (JAM_THRESHOLD, 100 + number)])
         case.wait_all()
@@ -857,6 +857,113 @@
     case.bursts(short, 1, bins=(30, 3), noise=600.0)
     case.receive(1, 1, 7, 0, short)
     case.command(OP_WAIT_PACKETS, len(case.modem.packets) - 1)
+
+    # report 1, lost to the first host reset, never arrives
+    def wait_received():
+        case.command(OP_WAIT_PACKETS, len(case.modem.packets) - 1)
+
+    # The telegram dropped in the host reset left IRQ_STATUS bit 3 set,
+    # which raises mcu_irq once it is enabled. A write of 8 clears it.
+    case.configure([(IRQ_STATUS, 7)])
+    case.send(config_read([IRQ_STATUS]))
+    case.configure([(IRQ_ENABLE, 8)])
+    case.send(config_read([IRQ_ENABLE]))
+    wait_received()
+    case.wait_cycles(20)
+    case.expect_pins(case.modem.irq(), 1)
+    case.configure([(IRQ_STATUS, 8)])
+    case.send(config_read([IRQ_STATUS]))
+    wait_received()
+    case.wait_cycles(60)
+    case.expect_pins(case.modem.irq(), 0)
+
+    # Three answers of 17 words fill the stalled FIFO, so the fourth is
+    # dropped for lack of room and raises mcu_irq while the host sleeps.
+    dump = [0x00, DECIM, RX_GAP, TX_GAP, IRQ_ENABLE, SEARCH_FIRST, SEARCH_COUNT, DETECT_THRESHOLD,
+            JAM_THRESHOLD, LLR_SHIFT, TRACK_GAIN, 0x30, 0x31, 0x32, 0x33, 0x34]
+    case.command(OP_TREADY, 0, TREADY_LOW)
+    for _ in range(4):
+        case.send(config_read(dump))
+    case.modem.drop(len(case.modem.packets) - 1)
+    case.wait_cycles(300)
+    case.expect_pins(case.modem.irq(), 1)
+    case.command(OP_TREADY, 0, TREADY_ALWAYS)
+    wait_received()
+    case.send(config_read([IRQ_STATUS]))
+    case.configure([(IRQ_STATUS, 8)])
+    case.send(config_read([IRQ_STATUS]))
+    wait_received()
+    case.wait_cycles(60)
+    case.expect_pins(case.modem.irq(), 0)
+
+    # the next report carries the count of the answer
+    last = telegram(48, 1)
+    case.bursts(last, 1, bins=(30, 3), noise=600.0)
+    case.receive(1, 1, 8, 0, last)
+    wait_received()
+
+    # bit 4, above the width of both registers
+    case.configure([(IRQ_ENABLE, 16)])
+    wait_received()
+    case.configure([(IRQ_STATUS, 16)])
+    wait_received()
+    case.send(config_read([IRQ_ENABLE, IRQ_STATUS]))
+    wait_received()
+    case.wait_cycles(60)
+    case.expect_pins(case.modem.irq(), 0)
+
+    # Host resets cut the report and then the telegram of one reception.
+    # The report is picked again and dropped. Each cut sets bit 3, and the
+    # next report counts both drops.
+    case.configure([(IRQ_STATUS, 15)])
+    wait_received()
+    cut = telegram(49, 24)
+    case.bursts(cut, 1, bins=(30, 3), noise=600.0)
+
+    # The report is written in eight clk_core cycles, from 8,201 cycles
+    # after the host sees its segment end, so the reset is placed to the
+    # core cycle. A reset before the pick would drop the report there,
+    # which looks the same at the ports.
+    report_delay = 8201
+
+    def cut_report():
+        case.command(OP_WAIT_SEGMENTS, len(case.segment_extra))
+        case.reset_timed(RESET_HOST, report_delay, 100)
+        case.wait_cycles(int(report_delay * CORE_PERIOD_NS / HOST_PERIOD_NS) + 40)
+
+    # Bit 3 of the cut report raises mcu_irq and is cleared before the
+    # telegram is written. The host resets again once it holds the
+    # telegram's header, status word and first 8 bytes. The last 8 of its
+    # 24 bytes go out one traceback window after the first 16, so the reset
+    # falls while the telegram is written. The count leaves out five words
+    # of report 1, which the first host reset cut after three words (four
+    # in some simulators, which only moves the reset one word ahead).
+    def cut_telegram():
+        case.modem.drop(len(case.modem.packets) - 1)
+        case.expect_pins(case.modem.irq(), 1)
+        case.configure([(IRQ_STATUS, 8)])
+        case.command(OP_WAIT_WORDS, case.egress_words() - 5 + 4)
+        case.reset(RESET_HOST, 0, 40)
+        case.wait_cycles(20)
+
+    result = case.receive(1, 24, 9, 0, cut, hooks={0: cut_report, (0, "after"): cut_telegram}, check=False)
+    case.modem.drop(result["telegram"])
+    case.configure([(IRQ_STATUS, 7)])
+    case.send(config_read([IRQ_STATUS]))
+    wait_received()
+    case.wait_cycles(20)
+    case.expect_pins(case.modem.irq(), 1)
+    case.configure([(IRQ_STATUS, 8)])
+    case.send(config_read([IRQ_STATUS]))
+    wait_received()
+    case.wait_cycles(60)
+    case.expect_pins(case.modem.irq(), 0)
+
+    # the next report counts both
+    after = telegram(50, 1)
+    case.bursts(after, 1, bins=(30, 3), noise=600.0)
+    case.receive(1, 1, 10, 0, after)
+    wait_received()
     return case
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -64,7 +64,14 @@
                 a half-sent upload, then during a transmitted burst
 reset_host      host reset during a half-read report and a half-sent
                 upload, while the reception goes on, then a long host reset
-                over the decoding of a telegram that is dropped and counted
+                over the decoding of a telegram that is dropped and counted,
+                then IRQ_STATUS bit 3 (DROPPED) with its interrupt, after
+                that drop and after an answer dropped for lack of room,
+                cleared with a write of 8, and writes of bit 4 to
+                IRQ_ENABLE and IRQ_STATUS, which are bad words, then host
+                resets that fall while the builder writes a report and
+                then the 24-byte telegram of one reception, each cut
+                packet setting bit 3 and counted in the next report
 reset_fe        front-end reset in a window, then transmission and a
                 reception of zero samples, then a front-end reset during a
                 transmitted burst, then 37 transmissions each aborted by a
