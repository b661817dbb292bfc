diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -285,9 +285,10 @@
                                                       clk_core cycles, at least 64
 0x03    TX_GAP            control     17    80000     retune gap before each transmit burst,
                                                       clk_core cycles, at least 64
-0x04    IRQ_ENABLE        control     3     0         [0] telegram, [1] event, [2] report
-0x05    IRQ_STATUS        control     3     0         same bits, set when such a packet is
-                                                      written to the egress FIFO, write 1 to clear
+0x04    IRQ_ENABLE        control     4     0         [0] telegram, [1] event, [2] report,
+                                                      [3] dropped
+0x05    IRQ_STATUS        control     4     0         same bits, set as section 6 gives, write
+                                                      1 to clear
 0x10    SEARCH_FIRST      correlator  6     0         first bin searched
 0x11    SEARCH_COUNT      correlator  7     64        bins searched, 1 to 64, none above bin 63
 0x12    DETECT_THRESHOLD  correlator  8     12        found if 4 best count >= threshold sum
@@ -369,11 +370,16 @@
 
 IRQ_STATUS bit 0 is set when a TELEGRAM packet, bit 1 when an EVENT and
 bit 2 when a BURST_REPORT is written to the egress FIFO. A dropped packet
-sets no bit. A bit set in the same cycle as a write that clears it stays
-set. Both outputs are registered on clk_core:
+sets bit 3 (DROPPED) only. Bit 3 is set in every cycle in which a packet
+is dropped for lack of room or while the host side is in reset, and in
+the cycle in which a host reset cuts a TELEGRAM. A report cut by a host
+reset is picked again and dropped, so it sets bit 3 as well. Bit 3 is set
+whether or not the dropped count of the next report has saturated at
+65,535. A bit set in the same cycle as a write that clears it stays set.
+Both outputs are registered on clk_core:
 
-* mcu_irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in
-  both.
+* mcu_irq is high while any of the four bits of IRQ_STATUS and
+  IRQ_ENABLE is set in both.
 * mcu_wake is high while the egress FIFO holds a word, as seen from the
   core side, or while mcu_irq would be high.
 
@@ -514,8 +520,8 @@
 register
 two START packets                  The second is rejected with START_REJECTED while the first
                                    runs, whatever the two types.
-IRQ_STATUS clear against a set     The bit stays set.
-in one cycle
+IRQ_STATUS clear against a set     The bit stays set. This holds for bit 3 against a drop as
+in one cycle                       for bits 0 to 2 against a written packet.
 =================================  =============================================================
 
 
diff -ru a/doc/spec/control.rst b/doc/spec/control.rst
--- a/doc/spec/control.rst
+++ b/doc/spec/control.rst
@@ -63,8 +63,8 @@
 0x01       DECIM              2 to 10
 0x02       RX_GAP             64 to 131,071
 0x03       TX_GAP             64 to 131,071
-0x04       IRQ_ENABLE         0 to 7
-0x05       IRQ_STATUS         0 to 7 (bits written as 1 clear)
+0x04       IRQ_ENABLE         0 to 15
+0x05       IRQ_STATUS         0 to 15 (bits written as 1 clear)
 0x10       SEARCH_FIRST       0 to 63
 0x11       SEARCH_COUNT       1 to 64
 0x12       DETECT_THRESHOLD   0 to 255
@@ -207,7 +207,11 @@
 
 IRQ_STATUS bit 0 is set in the cycle the last word of a TELEGRAM is
 taken, bit 1 when an EVENT is written and bit 2 when the last word of a
-report is taken. mcu_irq and mcu_wake are registered once more.
+report is taken. Bit 3 is set in every cycle in which the builder drops a
+pick (packet_drop) or the flush cuts a TELEGRAM. That is the dropped
+counter's increment condition before its saturation test, so a drop at a
+count of 65,535 still sets the bit. mcu_irq and mcu_wake are registered
+once more.
 mcu_wake counts the egress FIFO as holding a word while its free space,
 as seen by control, is below 64.
 
