##############################################
Run 035: Runs for Two Faults of the RTL
##############################################

Two one-line faults of the RTL passed every run of release 4.1's cases
in both grades, and each is seen at the ports of ``fellhorn_mdm``. The
cases of both grades now end two runs with steps that fail on them. The
RTL, the constraints and the layout are release 4.1's, and the final
DEF of this run equals run 034's byte for byte. The commit is 42ac679.

1. Faults and Steps
===================

=============================  ==================================  ==================================
Fault                          Why every run passed it             Step added
=============================  ==================================  ==================================
packet_builder, the room test  no report met free space that it    telegram_room ends with a third
of a report inverted, so a     fits alone but not beside the       84-byte reception whose report
report takes the test of       telegram's room, and a report       finds 30 words free in the
events and idle, and they      written there leaves the host no    stalled FIFO (answers of 17, 16
take the report's              fewer packets than the bench        and 1 words), then a 1-byte
                               accepts in drop mode                reception that carries the count
combiner, no clear of          P6 was held to bounds only (at      missing_jammed ends with a
combine_word_cycles at         most 4), and no report came before  reception of two bursts whose
RX_START                       the first LLR word of its           first never arrives, with P6 of
                               reception, so the previous          both reports compared whole
                               reception's 4 passed
=============================  ==================================  ==================================

In the new telegram_room step the report is dropped, because 30 words
hold the report's 8 but not beside the telegram's 23. The fault writes
it and leaves 22 words, so the telegram that the room rule protects is
dropped. The next report carries the count of one drop.

The testbench compares P6 whole wherever egress.hex gives it without
the bounds flag. The model now writes P6 whole for a reception that
asks for it, from the search's cycle count (3,488 at 3 bins) and the
combiner's 4 cycles per word, and only missing_jammed's last reception
asks. Its first report is written before any LLR word is combined, so
combine_word_cycles is 0 there and 4 in the second report.

2. Results
==========

``make mutants-killed`` puts each fault into a copy of the RTL, builds
the bench from it and runs the standard grade's run named below. Each
run must fail with the message given. ``make mutants-killed-fault``
runs the same benches with release 4.1's cases, where both pass, so the
check fails as it must. The two faults were also run through all
sixteen runs of tb/runs.txt and room_start with release 4.1's cases,
and every run passed.

==============  ==============  ================================================================
Fault           Run             Bench line
==============  ==============  ================================================================
builder_room    telegram_room   BENCH FAIL at 1902674 ns: packet 17 (TELEGRAM) was dropped
                                although the room rule protects it
combiner_clear  missing_jammed  BENCH FAIL at 2449955 ns: packet 13 (BURST_REPORT arg 0) word 7:
                                expected 03680000 got 03680004
==============  ==============  ================================================================

On the RTL every run of tb/runs.txt and room_start passes in both
grades (``make cases-bench``: 17 runs at 12.82 ns in 28.7 s, ``make
cases-fast-bench``: 17 runs at 10.68 ns in 33.6 s). ``make
cases-check`` finds telegram_room and missing_jammed beginning with
release 2.1's steps, and ``make cases-fast-check`` finds both grades
equal to the generator's output.

3. Sign-off
===========

A clean clone of 42ac679 ran ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder
in 57 minutes and exited 0. The record it wrote equals runs/signoff.csv
as committed. Sign-off runs both extended runs on the RTL, and on the synthesized
and final netlists from four start states each. The table below compares the figures with run
034's clean clone.

==========================================  ============  ============  ============
Figure                                      Run 034       Run 035       Run 035
                                            both grades   standard      fast
==========================================  ============  ============  ============
verdict                                     OPEN, OPEN    OPEN          OPEN
checks passed                               27, 27        27            27
bench items                                 17 of 17      17 of 17      17 of 17
gate-level items                            24 of 24      24 of 24      24 of 24
coverage, lines and branches                98.7%, 95.9%  98.7%, 95.9%  98.7%, 95.9%
mutants, all modules and control logic      25/30, 18/20  25/30, 18/20  25/30, 18/20
setup, func and shift                       +2.488 ns,    +2.488 ns     +0.412 ns
                                            +0.412 ns
hold                                        +0.083 ns     +0.083 ns     +0.083 ns
reception power (sign-off)                  15.842 mW,    15.842 mW     18.310 mW
                                            18.310 mW
idle power (sign-off)                       2.453 mW,     2.453 mW      2.795 mW
                                            2.795 mW
==========================================  ============  ============  ============

Both idle configurations met their goals, the clock-stage power budget
passed, and every own check of ``make checks`` passed, among them
``make mutants-killed``, as did both long runs at d = 10. Sign-off's
mutant draw is that of release 4.1's RTL, and the new steps catch none
of its five survivors, so the row ``fellhorn_mdm*:mutants:all`` stays
open with its reason (run 034, section 5). Sign-off's prover again left
mutants 16 and 25 undecided. With nothing else on the machine the bench
of twelve runs took 14 s in the standard grade and 11 s in the fast
grade.

``signoff run -j 7`` of each grade in the working tree, on the same
layout, gave SIGNOFF OPEN with 29 checks passed each, with the lock (3
of 3) and the record (18 of 18) compared, and only the mutant row open.
``signoff lock`` passes. ``signoff run --release`` was not run, since
its bars allow no open item. The sign-off lines are in
runs/035-signoff.txt.

``.ci/run`` in a fresh clone of d3ca136 with an empty HOME passed in
554 s, with the new step ci-mutants (31 s).

4. Open Items
=============

- The mutant row stays open, so both grades end with SIGNOFF OPEN.
- P6 is compared whole only in missing_jammed's last reception. Every
  other report keeps the bounds, so a fault of search_cycles within
  its bounds is caught only where the packet order or a later run
  shows it.
- The event side of the inverted room test (an event that fits beside
  the room but is dropped) is not what fails telegram_room. In drop
  mode the bench accepts a missing event with its count, so only the
  report side is checked.
- The items of run 034, section 6, stand as written there.
