# ------------------------------------------------------------------
# changed_runs.txt  runs whose cases differ from release 2.0
# ------------------------------------------------------------------

# run         reason
config        the bad words of IRQ_ENABLE and IRQ_STATUS set bit 4 (16), since bit 3 (8) is now a legal value of both
reset_host    IRQ_STATUS bit 3 read with mcu_irq after a telegram dropped in a host reset and after an answer dropped for lack of room, cleared by a write of 8, with a last report that counts the answer, then bit-4 writes of both registers, which are BAD_PACKET, then a report and a 24-byte telegram of one reception cut by host resets while the builder writes them, each setting bit 3, with a last report that counts both
reset_fe      a front-end reset in a window at d = 4 and a reception at d = 4 checked against the model, a search from bin 62 with SEARCH_COUNT 3, and 65 zero inputs after each front-end reset, so that the four settling samples fall before the next window
uplink_reject uploads one and two words longer than their length, each a BAD_PACKET that leaves no telegram, so that the TX_START after it is rejected
