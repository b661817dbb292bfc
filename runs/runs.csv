run,name,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,sram-ring,floorplan,,,,,,,met5 side on the SRAM rings cut the core grid off the macros (PSM-0069)
002,first-placement,place,-5.88,-185.76,0.04,,,2139724,clk_core +1.68; only the egress FIFO to host_m_axis crossing fails
003,registered-host-output,place,0.83,0.00,0.05,,,2169093,egress FIFO read data now registered on clk_host; estimates from the max extraction rules
004,first-clock-tree,cts,0.99,0.00,0.10,,,,stock tree: clk_core insertion 3.62-3.92 ns and gate arrivals 1.40-2.28 ns miss their targets
006,clock-hub,place,0.55,0.00,0.05,,,2144899,three lanes; control and gates fenced at the hub; 47990 synthesized cells
006,clock-hub,cts,0.54,0.00,0.10,,,,insertion 3.76-4.09 ns and gate arrivals 1.19-2.55 ns still miss
010,clock-trunk,cts,0.60,0.00,0.10,,,,two-stage trunk to the hub and one builder tree per region: gates 1.23-1.36 ns and skew 0.24 ns pass; insertion 4.29 ns misses
010,clock-trunk,route,1.26,0.00,0.10,2,0,,"routed: gates 1.26-1.40 ns, skew 0.23 ns, insertion 4.55 ns"
011,clock-egress-fence,place,0.80,0.00,0.05,,,,egress storage fenced beside the hub: latest decoder sink 3.88 ns against 3.67 ns without; not adopted
012,clock-planned-trees,cts,1.40,0.00,0.10,,,,planned trees: insertion 3.45 ns and skew 0.52 ns pass; gates read 1.18-1.31 ns before routing
012,clock-planned-trees,route,1.41,0.00,0.10,3,0,,"routed: gates 1.25-1.39 ns, insertion 3.46 ns, skew 0.48 ns; every clock figure passes"
013,clock-leaf-balance,route,1.42,0.00,0.10,2,0,,delay stages in front of early leaves: skew 0.48 to 0.28 ns; insertion 3.44 ns and gates 1.25-1.39 ns unchanged
014,first-signoff,signoff,1.38,0.00,0.10,2,19,2159492,sign-off FAIL: 3 antenna nets (worst 10989 vs 2774 on met4); 19 npc.2; clock slew 252 ps at tt; gatesim final uplink_reject; insertion 4.55 ns
015,eco-signoff,signoff,1.26,0.00,0.10,2,0,2154863,sign-off FAIL on clocks only: slew 211 ps at tt on 1315 pins; antenna 0; npc.2 cleared by the and2_1 swap; IR 0.21%; insertion 3.32 ns
016,clock-slew,signoff,1.16,0.00,0.09,5,,2170804,leaves of 16 sinks split again past 400 um: clock slew at tt 211 to 119 ps; insertion 3.43 ns and skew 0.30 ns; clocks slack electrical pass
017,third-signoff,signoff,1.16,0.00,0.09,5,0,2170804,sign-off FAIL: antenna 1 net (telegram store clk1 tie-off) and record (cell area and power moved); clock slew 119 ps passes; DRC 0 and LVS pass
018,power-up-state,rtl,,,,,,,start-state sweep: RTL and run-017 netlist pass 55 of 55 runs from zeros ones seeds 1-3; run-014 gate-level miss not reproduced; no RTL change
019,mutant-survivors,rtl,,,,,,,mutants 27 of 30 (same_word kills the branch-metric mutant); 3 equivalent by argument; idle-clock counts kill the transmit-busy mutant
020,tie-strips,route,0.88,0.00,0.10,,0,2081959,tie cells beside macro pins (farthest 18.4 um); antenna check counts the diode as sign-off does; 67801 cells; 1.5 ns slew limit gave 51632 cells but insertion 3.56-3.72 ns so 0.5 ns kept; insertion 3.48 ns
021,release,signoff,1.20,0.00,0.08,,0,2082627,sign-off PASS in a clean clone of 4d95340 (28 passed) and release run PASS on 1b7e4d9 (30 passed); own checks pass; insertion 3.42 ns skew 0.26 ns; 51581 placed cells; antenna 0; power 53.4 mW; IR 0.21%
022,telegram-room-case,rtl,,,,,,,telegram_room fails on release 1.0 RTL and final netlist: both 84-byte telegrams dropped and counted after a register answer and two events took their room
023,eco1-release-1.1,signoff,0.62,0.00,0.08,,0,2083327,ECO 1 on the routed 1.0 database: 89 cells added 9 removed 0 moved 208 nets rerouted; sign-off PASS for release 1.0 (29 passed) and ECO 1 (30 passed) in a clean clone of c54f570; own checks pass on the ECO layout; release run PASS on 981d6de (31 passed)
024,room-window,rtl,,,,,,,no answer or parser event can be picked before telegram_owed (earliest pick in its first cycle; zero margin); room_start passes and fails with the reservation one cycle late; outside the bench's twelve runs
025,start-states-and-survivors,rtl,,,,,,,wrapper assertion from the second edge: start states 60 of 60 with none marked and Verilator seeds 94 of 100; region clock checks stop survivor 94 in every bench run but not in sign-off's mutants; mutants 26 of 30 and 18 of 20 (survivors 1 17 26 31 94 95)
026,folded-power,route,0.91,0.00,0.09,,0,2076697,ECO 1 folded into rtl/ and laid out with release 1.1's scripts; power by clock tree: idle 7.11 mW (ungated clk_core 4.77 clk_host 1.31 clk_fe 0.77) and workload 23.25 mW (correlator 10.13 capture 5.42); insertion 3.42 ns skew 0.31 ns
027,release-2.0,signoff,0.91,0.00,0.09,,0,2098658,release 2.0: 33 local clock gates and 204 spare groups; sign-off 28 passed with crossings failing on the renamed ingress words (fixed); insertion 3.46 ns skew 0.41 ns gates 1.21-1.34 ns; reception 16.21 mW idle 2.55 mW (hand-off tt); equivalence with release 1.1 in two steps; release runs on 1ef8794: clean clone make signoff --release SIGNOFF PASS (29 passed) and working tree signoff run --release SIGNOFF PASS (30 passed with lock)
028,release-2.1,signoff,0.80,0.00,0.09,,0,2098658,release 2.1 metal-only ECO on run 027: IRQ_STATUS bit 3 in 13 hub spare cells; 39 nets rerouted on met1 to met3 with via3 to met5 unchanged after four routing trials (met4 climb; upper wire held as special; via3 blockage with a cut stub removed; driver moves); clean clone make signoff-eco2 --record SIGNOFF PASS (29 passed) and release run SIGNOFF PASS (31 passed); insertion 3.46 ns skew 0.41 ns gates 1.21-1.34 ns; reception 16.21 mW idle 2.55 mW (hand-off tt); mutants 26 of 30 and 18 of 20 with the survivors of 2.0
029,outline-trial,place,0.95,0.00,0.04,0,,2041242,release 3.0 outline 3.19 mm2 at 64.5% utilization: global route of the placement in three arrangements (plan 83 tracks over the adjusted capacity; soft blockages over the survivor gap and the LLR-telegram channel 37 held; pin-edge strips 46) with no edge short of tracks; halves 38.7% and 39.4% of their rows; with release 2.1's pin order 96 tracks; decoder control and host bridge no fuller than release 2.0 but correlator detector capture transmit front end and unowned cells fuller (pending outline_trial)
030,release-3.0,signoff,0.94,0.00,0.07,0,0,2067206,release 3.0 on the compact outline: trunk pin stage clkbuf_8 with the middle stage at 35% (gates 1.27-1.40 ns insertion 3.49 ns skew 0.34 ns far branch 3.42 ns); ECO moves one capture leaf to its sinks for clock-pin slew (161.5 to 138.9 ps at tt); clean clone make signoff --record on e845553 SIGNOFF PASS (28 passed) with die 3.194 mm2 and reception 15.81 mW goals
031,fast-grade-trial,place,-0.18,,,,,,release 3.0's RTL at 10.68 ns on release 3.0's floorplan: synthesis at 10.68 ns gave 48798 cells over the 48000 ceiling (+0.40 ns at placement; 79 tracks over capacity; decoder window 98.0%); no path too deep so the RTL is unchanged; chosen netlist synthesized at 12.82 ns (46399 cells) missed 10.68 ns by 0.18 ns at placement on 18 registers and passed after repair (+0.17 ns at the clock stage); 34 tracks over capacity
032,release-4.0,signoff,2.55,0.00,0.09,,0,,release 4.0 in two grades on release 3.0's RTL outline and pins: synthesis at 12.82 ns and repair at 10.68 ns; clean clone make signoff --record on 1cd820d SIGNOFF PASS (28 passed) in each grade; columns at 12.82 ns and fast grade setup +0.473 ns; reception 15.879 and 18.363 mW; earliest gate 1.234 ns misses the 1.25 ns budget (clock report fails; pending clock_gate_arrival); insertion 3.446 ns; release runs SIGNOFF PASS (30 passed) in both grades
033,release-4.0-clock,signoff,2.41,0.00,0.10,0,0,2076635,clock stage reworked below the gates on run 032's placement (roots sized down before the balance; balance stage at clkbuf_16; no leaf padding where more than half of a tree's leaves would take it): earliest gate 1.256 ns insertion 3.416 ns skew 0.45 ns; clean clone make signoff --record on deccf68 SIGNOFF PASS (28 passed) in each grade; columns at 12.82 ns and fast grade setup +0.338 ns; reception 15.826 and 18.294 mW; release runs on c6cf881 SIGNOFF PASS (30 passed) in both grades; CI passed on e75dc38 in 342 s
034,release-4.1,signoff,2.49,0.00,0.08,0,0,2090815,release 4.1: four reset faults mended in the RTL (transmit ready synchronized on the ungated clock with burst_lost; core reset into clk_fe through a reset synchronizer and one radio toggle with the retune request bundled; capture drops a cut window; no retune after an abort) and four new runs; new layout with the trunk's middle stage at 31% and two roots below the capture sample gate: earliest gate 1.27 ns insertion 3.448 ns skew 0.44 ns; clean clone make signoff --record SIGNOFF OPEN in each grade (27 passed; mutants 25 of 30 open as a tool row); fast grade setup +0.412 ns; reception 15.842 and 18.310 mW
035,fault-runs,signoff,2.49,0.00,0.08,0,0,2090815,telegram_room and missing_jammed extended in both grades so that two one-line faults of the RTL fail (report room test inverted in the packet builder; combine_word_cycles not cleared at RX_START); make mutants-killed; RTL and layout of release 4.1 (final DEF equal); clean clone make signoff --record on 42ac679 SIGNOFF OPEN in each grade (27 passed; mutants 25 of 30 open as a tool row); record unchanged
