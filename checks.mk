# ------------------------------------------------------------------
# checks.mk  scan, reset, start-state, clock and utilization checks
# ------------------------------------------------------------------

include tools/simulate.mk

CHECKS := $(BUILD)/checks
KIT    := $(PDK_ROOT)/sky130A/libs.ref

CELL_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
            $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
SRAM_MODELS := $(foreach sram,$(SRAMS),tb/models/$(sram).v)

# The latest stage that has been built
latest = $(or $(firstword $(wildcard $(foreach stage,final route cts place,$(BUILD)/$(stage)/$(TOP).$(1)))),$(BUILD)/place/$(TOP).$(1))

.PHONY: checks scan-check x-check start-states clock-report util-check idle-clocks sram-slew
.PHONY: checks-fault scan-check-fault x-check-fault start-states-fault clock-report-fault util-check-fault idle-clocks-fault
.PHONY: sram-slew-fault
.PHONY: start-states-rtl start-states-netlist

checks: scan-check x-check start-states clock-report util-check idle-clocks sram-slew room-start cases-check

checks-fault: scan-check-fault x-check-fault start-states-fault clock-report-fault util-check-fault idle-clocks-fault \
              sram-slew-fault room-start-fault cases-check-fault

# A fault target passes only when its check fails on the bad input
define expect_failure
	@if $(1); then echo "$(2): passed a bad input"; exit 1; else echo "$(2): failed on the bad input, as it must"; fi
endef

# ==================================================================
# scan shift
# ==================================================================

SCAN_NETLIST  ?= $(call latest,v)
SCAN_FLOW_LOG ?= $(BUILD)/place/place.log

# Traces the chains, writes the testbench and flushes every chain
# A run passes only on its own pass line, because the simulator exits
# 0 after a failing testbench too.
scan_shift = rm -f $(2)/simulation.log \
	&& python3 scripts/scan_shift.py --netlist $(1) --lef $(CELL_LEF) --flow-log $(SCAN_FLOW_LOG) --testbench $(2)/scan_shift_tb.sv \
	&& { $(SIMULATE) scan_shift_tb $(SIMULATE_CELLS) $(SRAM_MODELS) $(1) $(2)/scan_shift_tb.sv > $(2)/simulation.log 2>&1; \
	     grep "^scan_shift:" $(2)/simulation.log; grep -q "^scan_shift: passed" $(2)/simulation.log; }

scan-check:
	@mkdir -p $(CHECKS)/scan
	@echo "scan_shift: $(SCAN_NETLIST)"
	@$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan)

scan-check-fault:
	@mkdir -p $(CHECKS)/scan-fault
	python3 tests/scan/stuck_scan_enable.py --netlist $(SCAN_NETLIST) --output $(CHECKS)/scan-fault/$(TOP).v
	$(call expect_failure,$(call scan_shift,$(CHECKS)/scan-fault/$(TOP).v,$(CHECKS)/scan-fault),scan-check)

# ==================================================================
# four-state reset
# ==================================================================

XCHECK_NETLIST ?= $(BUILD)/synth/$(TOP).v
XCHECK_RTL     ?= rtl

x-check:
	@sh scripts/xcheck.sh $(CHECKS)/xcheck $(XCHECK_RTL) $(XCHECK_NETLIST)

x-check-fault:
	python3 tests/xcheck/unreset_interrupt.py --rtl rtl --output $(CHECKS)/xcheck-fault/rtl
	$(call expect_failure,sh scripts/xcheck.sh $(CHECKS)/xcheck-fault $(CHECKS)/xcheck-fault/rtl,x-check)

# ==================================================================
# register start states
# ==================================================================

# Every bench run of tb/runs.txt from all zeros, all ones and three
# seeded random starts of the registers, on the RTL and on a netlist.
# A register without reset whose start value reaches a port fails some
# of these runs, which neither the RTL runs from their fixed start nor
# the equivalence proofs can show.
START_RTL     ?= $(RTL)
START_NETLIST ?= $(BUILD)/final/$(TOP).v
START_TB      ?= tb/$(TOP)_tb.sv
START_RUNS    ?= tb/runs.txt

start_states = START_TOP=$(TOP)_tb START_RUNS=$(START_RUNS) sh scripts/start_states.sh $(1) $(2)
start_rtl     = $(call start_states,$(CHECKS)/start/rtl,RTL) $(BENCH_MODELS) $(START_RTL) $(START_TB)
start_netlist = $(call start_states,$(CHECKS)/start/netlist,NETLIST) $(SIMULATE_CELLS) $(SRAM_MODELS) $(START_NETLIST) \
	$(START_TB)

start-states:
	@status=0; \
	$(start_rtl) || status=1; \
	$(start_netlist) || status=1; \
	exit $$status

start-states-rtl:
	@$(start_rtl)

start-states-netlist:
	@$(start_netlist)

start-states-fault:
	@mkdir -p $(CHECKS)/start-fault
	python3 tests/startstate/unreset_track_gain.py --rtl rtl --output $(CHECKS)/start-fault/rtl
	$(call expect_failure,$(call start_states,$(CHECKS)/start-fault/runs,RTL) $(BENCH_MODELS) $(CHECKS)/start-fault/rtl/*.sv \
	  tb/$(TOP)_tb.sv,start-states)

# ==================================================================
# clock targets
# ==================================================================

# The routed stages are timed on the SPEF beside their database
CLOCK_DESIGN ?= $(or $(firstword $(wildcard $(foreach stage,final route cts,$(BUILD)/$(stage)/$(TOP).odb))),$(BUILD)/cts/$(TOP).odb)
CLOCK_SPEF   ?= $(firstword $(wildcard $(dir $(CLOCK_DESIGN))$(TOP)*ss*.spef $(dir $(CLOCK_DESIGN))$(TOP).spef))

CLOCK_SINKS ?=

clock_report = CLOCK_DESIGN=$(1) CLOCK_SPEF=$(2) CLOCK_LIB_DIR=$(BUILD)/lib CLOCK_SDC=constraints/func.sdc CLOCK_SINKS="$(CLOCK_SINKS)" \
	  $(LAYOUT) scripts/clock_report.tcl > $(3) 2>&1; status=$$?; \
	sed -n '/^clock_report: FAIL/p; /^---/,$$p' $(3); exit $$status

clock-report: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)/clock
	@$(call clock_report,$(CLOCK_DESIGN),$(CLOCK_SPEF),$(CHECKS)/clock/clock_report.log)

clock-report-fault: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)/clock-fault
	python3 tests/clock/missing_gate.py --design $(BUILD)/cts/$(TOP).def --output $(CHECKS)/clock-fault/$(TOP).def
	$(call expect_failure,($(call clock_report,$(CHECKS)/clock-fault/$(TOP).def,,$(CHECKS)/clock-fault/clock_report.log)),clock-report)

# ==================================================================
# SRAM address and mask slew
# ==================================================================

# The constraints hold the design to the cells' own 1.5 ns, and the
# run-time SRAM views hold these pins to 0.5 ns in repair. Sign-off
# holds the listed macro pins to the constraints' limit, so the 0.5 ns
# is checked here on the extracted layout.
SRAM_SLEW_LIMIT := 0.5
SRAM_SLEW_FINAL ?= $(BUILD)/final/$(TOP)

sram_slew = SLEW_DESIGN=$(1) SLEW_SPEF=$(SRAM_SLEW_FINAL).ss.spef SLEW_LIB_DIR=$(BUILD)/lib SLEW_SDC=constraints/func.sdc \
	  SLEW_LIMIT=$(SRAM_SLEW_LIMIT) $(LAYOUT) scripts/sram_slew.tcl > $(2) 2>&1; status=$$?; \
	sed -n '/^SRAM /,$$p' $(2); exit $$status

sram-slew: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)/sram-slew
	@$(call sram_slew,$(SRAM_SLEW_FINAL).odb,$(CHECKS)/sram-slew/sram_slew.log)

sram-slew-fault: $(SRAM_LIBS)
	@mkdir -p $(CHECKS)/sram-slew-fault
	python3 tests/sram_slew/weak_driver.py --design $(BUILD)/final/$(TOP).def --output $(CHECKS)/sram-slew-fault/$(TOP).def
	$(call expect_failure,($(call sram_slew,$(CHECKS)/sram-slew-fault/$(TOP).def,$(CHECKS)/sram-slew-fault/sram_slew.log)),sram-slew)

# ==================================================================
# utilization
# ==================================================================

UTIL_FLOORPLAN ?= $(BUILD)/floorplan/$(TOP).def
UTIL_LATER     ?= $(wildcard $(foreach stage,place cts route final,$(BUILD)/$(stage)/$(TOP).def))

util-check:
	@python3 scripts/utilization.py --floorplan $(UTIL_FLOORPLAN) --later $(UTIL_LATER) --lef $(CELL_LEF)

util-check-fault:
	@mkdir -p $(CHECKS)/util-fault
	python3 tests/utilization/crowded_core.py --floorplan $(UTIL_FLOORPLAN) --output $(CHECKS)/util-fault/$(TOP).def
	$(call expect_failure,python3 scripts/utilization.py --floorplan $(CHECKS)/util-fault/$(TOP).def --lef $(CELL_LEF),util-check)

# ==================================================================
# region clocks in idle spans
# ==================================================================

# The testbench counts the gated clocks only when it is built with
# IDLE_CLOCK_CHECK, because sign-off's runs must stay at the ports.
IDLE_RUNS := workload idle
IDLE_RTL  ?= $(RTL)
IDLE_TB   ?= tb/fellhorn_mdm_tb.sv

idle_clocks = rm -rf $(2) && mkdir -p $(2) \
	&& verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal -DIDLE_CLOCK_CHECK $(3) \
	     -Mdir $(2)/obj -o ../bench $(IDLE_TB) $(1) $(BENCH_MODELS) > $(2)/build.log 2>&1 \
	&& status=0; for run in $(IDLE_RUNS); do \
	     $(2)/bench +test=$$run > $(2)/$$run.log 2>&1; grep "^BENCH" $(2)/$$run.log; \
	     grep -q "^BENCH PASS" $(2)/$$run.log || status=1; \
	   done; exit $$status

idle-clocks:
	@$(call idle_clocks,$(IDLE_RTL),$(CHECKS)/idle)

# A transmit clock that never stops must fail the check by its clock
# count. The clock controller's own assertions would stop the run first,
# so the bad copy is built without them.
idle-clocks-fault:
	@rm -rf $(CHECKS)/idle-fault && mkdir -p $(CHECKS)/idle-fault/rtl
	cp $(RTL) $(CHECKS)/idle-fault/rtl/
	sed -i 's/assign transmit_next *= transmit_busy |/assign transmit_next = 1'"'"'b1 |/' $(CHECKS)/idle-fault/rtl/clock_controller.sv
	grep -q "transmit_next = 1'b1" $(CHECKS)/idle-fault/rtl/clock_controller.sv
	$(call expect_failure,($(call idle_clocks,$(addprefix $(CHECKS)/idle-fault/,$(RTL)),$(CHECKS)/idle-fault/bench,--no-assert)),idle-clocks)
	@grep -h "transmit clock ticked" $(CHECKS)/idle-fault/bench/*.log | head -2

# ==================================================================
# room reservation at the reception's start
# ==================================================================

# room_start is a thirteenth run, beyond the twelve that sign-off's
# bench takes, so it runs here on the RTL and on the final netlist. The
# simulator exits 0 after a failing bench, so each run is judged by the
# bench's own lines.
ROOM_START   := $(CHECKS)/room_start
ROOM_RTL     ?= $(RTL)
ROOM_NETLIST ?= $(BUILD)/final/$(TOP).v
ROOM_TB      ?= tb/fellhorn_mdm_tb.sv

room_start_rtl = rm -rf $(2) && mkdir -p $(2) \
	&& verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal \
	     -Mdir $(2)/obj -o ../bench $(ROOM_TB) $(1) $(BENCH_MODELS) > $(2)/build.log 2>&1 \
	&& $(2)/bench +test=room_start > $(2)/rtl.log 2>&1; grep "^BENCH" $(2)/rtl.log; grep -q "^BENCH PASS" $(2)/rtl.log

.PHONY: room-start room-start-fault
room-start: $(ROOM_NETLIST)
	@$(call room_start_rtl,$(ROOM_RTL),$(ROOM_START)/rtl)
	@$(SIMULATE) fellhorn_mdm_tb $(SIMULATE_CELLS) $(SRAM_MODELS) $< $(ROOM_TB) +test=room_start \
	  > $(ROOM_START)/netlist.log 2>&1; grep "^BENCH" $(ROOM_START)/netlist.log | sed 's/^/netlist: /'; \
	grep -q "^BENCH PASS" $(ROOM_START)/netlist.log

# Release 1.0's rule, which left answers out of the telegram's room,
# must fail the run
room-start-fault:
	@rm -rf $(CHECKS)/room-fault && mkdir -p $(CHECKS)/room-fault/rtl
	cp $(RTL) $(CHECKS)/room-fault/rtl/
	sed -i 's/fits = egress_free >= 7.(config_words) + telegram_room;/fits = egress_free >= 7'"'"'(config_words);/' $(CHECKS)/room-fault/rtl/packet_builder.sv
	! grep -q "config_words) + telegram_room" $(CHECKS)/room-fault/rtl/packet_builder.sv
	$(call expect_failure,($(call room_start_rtl,$(addprefix $(CHECKS)/room-fault/,$(RTL)),$(CHECKS)/room-fault/bench)),room-start)

# ==================================================================
# cases against release 1.1
# ==================================================================

# Release 1.1's cases are written by its own copy of the sources, the
# model of its commit with the patches that the commit keeps in eco/.
# Every case folder written there must be here and equal, file for
# file. Runs added since have no counterpart there. The check needs the
# repository's history.
CASES_RELEASE := 981d6de
CASES_CHECK   := $(CHECKS)/cases

compare_cases = status=0; \
	for run in $$(ls $(2)); do \
	  [ -d $(2)/$$run ] || continue; \
	  if diff -rq $(1)/$$run $(2)/$$run > /dev/null 2>&1; then echo "cases: $$run equals release 1.1"; \
	  else echo "cases: FAIL $$run differs from release 1.1"; diff -rq $(1)/$$run $(2)/$$run | head -5; status=1; fi; \
	done; \
	exit $$status

.PHONY: cases-check cases-check-fault
$(CASES_CHECK)/release/written: tests/cases/README.rst
	rm -rf $(CASES_CHECK)/release
	mkdir -p $(CASES_CHECK)/release
	git archive $(CASES_RELEASE) model rtl tb tests/cases/README.rst eco | tar -x -C $(CASES_CHECK)/release
	cd $(CASES_CHECK)/release && for patch in eco/*.patch; do patch -s -p1 < $$patch || exit 1; done
	cd $(CASES_CHECK)/release && python3 model/gen_cases.py > gen_cases.log
	touch $@

cases-check: $(CASES_CHECK)/release/written
	@$(call compare_cases,tests/cases,$(CASES_CHECK)/release/tests/cases)

# One sample of one case changed in a copy must fail the comparison
cases-check-fault: $(CASES_CHECK)/release/written
	@rm -rf $(CASES_CHECK)/changed
	@cp -r tests/cases $(CASES_CHECK)/changed
	@sed -i '3s/^\(.\)/\1\1/' $(CASES_CHECK)/changed/workload/ingress.hex
	$(call expect_failure,($(call compare_cases,$(CASES_CHECK)/changed,$(CASES_CHECK)/release/tests/cases)),cases-check)
