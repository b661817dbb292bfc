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
.PHONY: sram-slew-fault util-target-fault
.PHONY: start-states-rtl start-states-netlist

checks: scan-check x-check start-states clock-report util-check idle-clocks sram-slew room-start cases-check saturation \
        cases-cut units mutants-equivalent mutants-killed pin-order cases-fast-check cases-fast-cut cases-lags cases-bench cases-fast-bench

checks-fault: scan-check-fault x-check-fault start-states-fault clock-report-fault util-check-fault util-target-fault \
              idle-clocks-fault sram-slew-fault room-start-fault cases-check-fault saturation-fault \
              cases-cut-fault units-fault mutants-equivalent-fault mutants-killed-fault pin-order-fault cases-fast-check-fault cases-fast-cut-fault cases-lags-fault \
              cases-bench-fault cases-fast-bench-fault leaf-slew-fault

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
start_rtl     = $(call start_states,$(CHECKS)/start/rtl,RTL) $(BENCH_DEFINE) $(BENCH_MODELS) $(START_RTL) $(START_TB)
start_netlist = $(call start_states,$(CHECKS)/start/netlist,NETLIST) $(BENCH_DEFINE) $(SIMULATE_CELLS) $(SRAM_MODELS) $(START_NETLIST) \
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
	$(call expect_failure,$(call start_states,$(CHECKS)/start-fault/runs,RTL) $(BENCH_DEFINE) $(BENCH_MODELS) $(CHECKS)/start-fault/rtl/*.sv \
	  tb/$(TOP)_tb.sv,start-states)

# ==================================================================
# clock targets
# ==================================================================

# The routed stages are timed on the SPEF beside their database
CLOCK_DESIGN ?= $(or $(firstword $(wildcard $(foreach stage,final route cts,$(BUILD)/$(stage)/$(TOP).odb))),$(BUILD)/cts/$(TOP).odb)
CLOCK_SPEF   ?= $(firstword $(wildcard $(dir $(CLOCK_DESIGN))$(TOP)*ss*.spef $(dir $(CLOCK_DESIGN))$(TOP).spef))

CLOCK_SINKS ?=

clock_report = CLOCK_DESIGN=$(1) CLOCK_SPEF=$(2) CLOCK_LIB_DIR=$(BUILD)/lib CLOCK_SDC=$(FLOW_SDC) CLOCK_SINKS="$(CLOCK_SINKS)" \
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

sram_slew = SLEW_DESIGN=$(1) SLEW_SPEF=$(SRAM_SLEW_FINAL).ss.spef SLEW_LIB_DIR=$(BUILD)/lib SLEW_SDC=$(FLOW_SDC) \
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

# Release 3.0's outline as the floorplan script draws it, read by this
# check and by the floorplan check of the landing steps. The hub
# cluster's least cells are counted by kind in its fence.
OUTLINE_DIE         := 2262.74 1411.68
OUTLINE_UTILIZATION := 64.5
OUTLINE_HUB_GROUPS  := 16
OUTLINE_HUB_CELLS   := mux2=16 dfrtp=4 nand2=4 a21oi=2

# Release 2.0's utilization, which the outline above must fail
RELEASE_20_UTILIZATION := 45.0

UTIL_FLOORPLAN ?= $(BUILD)/floorplan/$(TOP).def
UTIL_LATER     ?= $(wildcard $(foreach stage,place cts route final,$(BUILD)/$(stage)/$(TOP).def))

utilization = python3 scripts/utilization.py --floorplan $(1) --target $(2) --lef $(CELL_LEF)

util-check:
	@$(call utilization,$(UTIL_FLOORPLAN),$(OUTLINE_UTILIZATION)) --later $(UTIL_LATER)

util-check-fault:
	@mkdir -p $(CHECKS)/util-fault
	python3 tests/utilization/crowded_core.py --floorplan $(UTIL_FLOORPLAN) --output $(CHECKS)/util-fault/$(TOP).def
	$(call expect_failure,$(call utilization,$(CHECKS)/util-fault/$(TOP).def,$(OUTLINE_UTILIZATION)),util-check)

util-target-fault:
	$(call expect_failure,$(call utilization,$(UTIL_FLOORPLAN),$(RELEASE_20_UTILIZATION)),util-check)

# ==================================================================
# region clocks in idle spans
# ==================================================================

# The testbench counts the gated clocks only when it is built with
# IDLE_CLOCK_CHECK, because sign-off's runs must stay at the ports.
IDLE_RUNS := workload idle
IDLE_RTL  ?= $(RTL)
IDLE_TB   ?= tb/fellhorn_mdm_tb.sv

idle_clocks = rm -rf $(2) && mkdir -p $(2) \
	&& verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal -DIDLE_CLOCK_CHECK $(BENCH_DEFINE) $(3) \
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
	&& verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal $(BENCH_DEFINE) \
	     -Mdir $(2)/obj -o ../bench $(ROOM_TB) $(1) $(BENCH_MODELS) > $(2)/build.log 2>&1 \
	&& $(2)/bench +test=room_start > $(2)/rtl.log 2>&1; grep "^BENCH" $(2)/rtl.log; grep -q "^BENCH PASS" $(2)/rtl.log

.PHONY: room-start room-start-fault
room-start: $(ROOM_NETLIST)
	@$(call room_start_rtl,$(ROOM_RTL),$(ROOM_START)/rtl)
	@$(SIMULATE) fellhorn_mdm_tb $(BENCH_DEFINE) $(SIMULATE_CELLS) $(SRAM_MODELS) $< $(ROOM_TB) +test=room_start \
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
# cases against release 2.1
# ==================================================================

# Release 2.1's cases are written by its own copy of the sources, the
# model of its commit with the patches that the commit keeps in eco/.
# Every case folder written there must be here and equal, file for
# file, or begin with its steps where a run is extended. A run added
# since has no counterpart there and must be listed as new. The check
# needs the repository's history.
CASES_RELEASE := 84e870d
CASES_CHECK   := $(CHECKS)/cases

# Runs with steps added at their end, listed with their reasons in the
# cases' README
CASES_EXTENDED := reset_host overrun missing_jammed config telegram_room

# Runs of the reset faults, which release 2.1 lacks. The bench's run
# list is release 2.1's with these at its end.
CASES_NEW := fe_reset_tx_start core_reset_short fe_reset_window fe_reset_encode

compare_cases = python3 scripts/compare_cases.py --earlier $(2) --current $(1) --extended $(CASES_EXTENDED) \
	--new $(CASES_NEW) --listing tests/cases/README.rst --release 2.1

.PHONY: cases-check cases-check-fault
$(CASES_CHECK)/release/written: tests/cases/README.rst
	rm -rf $(CASES_CHECK)/release
	mkdir -p $(CASES_CHECK)/release
	git archive $(CASES_RELEASE) model rtl tb doc tests/cases eco | tar -x -C $(CASES_CHECK)/release
	cd $(CASES_CHECK)/release && for patch in eco/*.patch; do patch -s --no-backup-if-mismatch -p1 < $$patch || exit 1; done
	cd $(CASES_CHECK)/release && python3 model/gen_cases.py > gen_cases.log
	touch $@

cases-check: $(CASES_CHECK)/release/written
	@$(call compare_cases,tests/cases,$(CASES_CHECK)/release/tests/cases)

# One sample of one case changed in a copy must fail the comparison,
# in a run that is kept and in one that is extended, and so must a
# copy of a new run under a name that is not listed
cases-check-fault: $(CASES_CHECK)/release/written
	@rm -rf $(CASES_CHECK)/changed
	@cp -r tests/cases $(CASES_CHECK)/changed
	@sed -i '3s/^\(.\)/\1\1/' $(CASES_CHECK)/changed/workload/ingress.hex
	$(call expect_failure,($(call compare_cases,$(CASES_CHECK)/changed,$(CASES_CHECK)/release/tests/cases)),cases-check)
	@rm -rf $(CASES_CHECK)/shifted
	@cp -r tests/cases $(CASES_CHECK)/shifted
	@sed -i '3s/^\(.\)/\1\1/' $(CASES_CHECK)/shifted/reset_host/egress.hex
	$(call expect_failure,($(call compare_cases,$(CASES_CHECK)/shifted,$(CASES_CHECK)/release/tests/cases)),cases-check)
	@rm -rf $(CASES_CHECK)/unlisted
	@cp -r tests/cases $(CASES_CHECK)/unlisted
	@cp -r $(CASES_CHECK)/unlisted/fe_reset_encode $(CASES_CHECK)/unlisted/fe_reset_again
	$(call expect_failure,($(call compare_cases,$(CASES_CHECK)/unlisted,$(CASES_CHECK)/release/tests/cases)),cases-check)

# ==================================================================
# IRQ_STATUS bit 3 after every drop
# ==================================================================

# The proof runs from every start state, with basecase and induction,
# on the control registers and the packet builder.
SATURATION := $(CHECKS)/saturation

saturation_stage = rm -rf $(1) && mkdir -p $(1)/rtl \
	&& cp tests/saturation/drop_status.sby tests/saturation/drop_status_check.sv $(1)/ \
	&& cp rtl/clock_gate.sv rtl/packet_builder.sv rtl/control_registers.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(1)/rtl/

saturation_proof = (cd $(1) && sby -f -j 2 drop_status.sby > sby.log 2>&1; status=$$?; \
	grep "summary: .*returned\|DONE" sby.log; \
	[ $$status -eq 0 ] && [ $$(grep -c "DONE (PASS, rc=0)" sby.log) -eq 2 ])

.PHONY: saturation saturation-fault
saturation: tests/saturation/drop_status.sby tests/saturation/drop_status_check.sv rtl/packet_builder.sv rtl/control_registers.sv
	@$(call saturation_stage,$(SATURATION)/proof)
	@$(call saturation_proof,$(SATURATION)/proof)

# A set term that holds the counter's saturation test must fail, with
# the count at 16'hFFFF in the counterexample
saturation-fault: tests/saturation/drop_status.sby tests/saturation/drop_status_check.sv rtl/packet_builder.sv
	@$(call saturation_stage,$(SATURATION)/fault)
	sed -i "s/\(irq_set\[3\] *= *\)\(.*\);/\1(\2) \&\& dropped != 16'hFFFF;/" $(SATURATION)/fault/rtl/packet_builder.sv
	grep -q "irq_set\[3\] *= .*dropped != 16'hFFFF;" $(SATURATION)/fault/rtl/packet_builder.sv
	$(call expect_failure,$(call saturation_proof,$(SATURATION)/fault),saturation)
	@trace=$(SATURATION)/fault/drop_status_prove/engine_0/trace.vcd; \
	id=$$(awk '$$1 == "$$var" && $$5 == "dropped" { print $$4; exit }' $$trace); \
	[ -n "$$id" ] && grep -q "^b1111111111111111 $$id$$" $$trace \
	  && echo "saturation: the counterexample drops at a count of 65,535" \
	  || { echo "saturation: no counterexample at a count of 65,535"; exit 1; }

# ==================================================================
# sources against release 2.1's patched copy
# ==================================================================

# The RTL and testbench must equal release 2.1's copy with its
# patches applied, file for file. This holds up to release 4.0
# (082e6fc). Release 4.1 mends the RTL, so the check stays out of
# make checks and is run at that commit.
.PHONY: fold-check fold-check-fault
compare_sources = status=0; \
	for folder in rtl tb; do \
	  if diff -rq -x __pycache__ $(1)/$$folder $(2)/$$folder > /dev/null; then echo "sources: $$folder equals release 2.1"; \
	  else echo "sources: FAIL $$folder differs from release 2.1"; diff -rq -x __pycache__ $(1)/$$folder $(2)/$$folder | head -5; status=1; fi; \
	done; \
	exit $$status

fold-check: $(CASES_CHECK)/release/written
	@$(call compare_sources,.,$(CASES_CHECK)/release)

# One changed line of the RTL must fail the comparison
fold-check-fault: $(CASES_CHECK)/release/written
	@rm -rf $(CHECKS)/fold-fault && mkdir -p $(CHECKS)/fold-fault
	@cp -r rtl tb $(CHECKS)/fold-fault/
	@sed -i 's/irq_enable <= write_data\[3:0\];/irq_enable <= write_data[2:0];/' $(CHECKS)/fold-fault/rtl/control_registers.sv
	$(call expect_failure,($(call compare_sources,$(CHECKS)/fold-fault,$(CASES_CHECK)/release)),fold-check)

# ==================================================================
# host resets of reset_host on the builder's packets
# ==================================================================

# The generator stops when a host reset of reset_host misses the
# builder state that it must cut, which the ports would not show. Each
# copy below moves one reset: the report's 20 cycles early, before the
# pick, the telegram's until the whole telegram is out, and the
# answer's 20 cycles late, after the answer. Each copy must stop with
# the miss named.
.PHONY: cases-cut cases-cut-fault
CASES_CUT := $(CHECKS)/cases-cut

generate_reset_host = rm -rf $(1) && mkdir -p $(1) && cp -r model $(1)/ && $(2) \
	&& cd $(1) && python3 model/gen_cases.py reset_host > generate.log 2>&1; status=$$?; cat generate.log; exit $$status

cases-cut:
	@$(call generate_reset_host,$(CASES_CUT)/good,true)
	@diff -r $(CASES_CUT)/good/tests/cases/reset_host tests/cases/reset_host > /dev/null \
	  && echo "cases-cut: every host reset of reset_host meets its packet, cases equal tests/cases" \
	  || { echo "cases-cut: FAIL reset_host differs from tests/cases"; exit 1; }

cases-cut-fault:
	$(call expect_failure,($(call generate_reset_host,$(CASES_CUT)/early, \
	  sed -i 's/report_delay = 8201$$/report_delay = 8181/' $(CASES_CUT)/early/model/gen_cases.py \
	  && grep -q "report_delay = 8181" $(CASES_CUT)/early/model/gen_cases.py)),cases-cut)
	@grep -q "reset of the report meets the builder in IDLE" $(CASES_CUT)/early/generate.log
	$(call expect_failure,($(call generate_reset_host,$(CASES_CUT)/whole, \
	  sed -i 's/telegram_words = 4$$/telegram_words = 8/' $(CASES_CUT)/whole/model/gen_cases.py \
	  && grep -q "telegram_words = 8" $(CASES_CUT)/whole/model/gen_cases.py)),cases-cut)
	@grep -q "reset of the telegram meets the builder in IDLE" $(CASES_CUT)/whole/generate.log
	$(call expect_failure,($(call generate_reset_host,$(CASES_CUT)/late, \
	  sed -i 's/answer_delay = 11$$/answer_delay = 31/' $(CASES_CUT)/late/model/gen_cases.py \
	  && grep -q "answer_delay = 31" $(CASES_CUT)/late/model/gen_cases.py)),cases-cut)
	@grep -q "reset of the answer meets the builder in IDLE" $(CASES_CUT)/late/generate.log

# ==================================================================
# decimator, modulator and radio control
# ==================================================================

# The decimator and the modulator run every ratio that DECIM takes,
# each from reset, and every output is compared with the model's. The
# radio control takes core resets and updates whose paths reach it on
# either side of a clk_fe edge. The simulator exits 0 after a failing
# bench too, so a bench passes on its own pass line.
.PHONY: units units-fault
UNITS                     := $(CHECKS)/units
UNIT_RTL                  ?= rtl
UNIT_FILES_cic_decimator  := tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(UNIT_RTL)/clock_gate.sv $(UNIT_RTL)/cic_decimator.sv \
                             tests/units/cic_decimator_tb.sv
UNIT_FILES_gmsk_modulator := $(UNIT_RTL)/sync_2ff.sv $(UNIT_RTL)/gmsk_modulator.sv tests/units/gmsk_modulator_tb.sv
UNIT_FILES_radio_control  := $(UNIT_RTL)/reset_sync.sv $(UNIT_RTL)/sync_2ff.sv $(UNIT_RTL)/radio_control.sv \
                             tests/units/radio_control_tb.sv

# Release 4.0's radio control, with a toggle for the retune beside the
# update's, which the bench drives in a build of its own
RADIO_CONTROL_RELEASE := 082e6fc

unit_vectors = rm -rf $(1) && mkdir -p $(1) && python3 tests/units/write_vectors.py --output $(1)/vectors > $(1)/vectors.log

# unit, vector folder
unit_bench = timeout 100 $(SIMULATE) $(1)_tb --timescale 1ns/1ps $(UNIT_FILES_$(1)) +vectors=$(2)/vectors > $(2)/$(1).log 2>&1; \
	grep "^$(1):" $(2)/$(1).log; grep -q "^$(1): passed" $(2)/$(1).log

units:
	@$(call unit_vectors,$(UNITS))
	@status=0; \
	($(call unit_bench,cic_decimator,$(UNITS))) || status=1; \
	($(call unit_bench,gmsk_modulator,$(UNITS))) || status=1; \
	($(call unit_bench,radio_control,$(UNITS))) || status=1; \
	exit $$status

# The model's output one sample late, at d = 7 for the decimator and at
# d = 9 for the modulator, must fail each bench at that ratio. Release
# 4.0's radio control must fail on a short core reset that retunes to
# channel 0 and on an update whose two toggles split across an edge.
units-fault:
	@$(call unit_vectors,$(UNITS)-fault)
	sed -i '2i 00000000' $(UNITS)-fault/vectors/cic_d7_expected.hex
	sed -i '2i 00000' $(UNITS)-fault/vectors/gmsk_d9_expected.hex
	$(call expect_failure,($(call unit_bench,cic_decimator,$(UNITS)-fault)),units)
	@grep -q "^cic_decimator: FAIL d = 7," $(UNITS)-fault/cic_decimator.log
	$(call expect_failure,($(call unit_bench,gmsk_modulator,$(UNITS)-fault)),units)
	@grep -q "^gmsk_modulator: FAIL d = 9," $(UNITS)-fault/gmsk_modulator.log
	git show $(RADIO_CONTROL_RELEASE):rtl/radio_control.sv > $(UNITS)-fault/radio_control.sv
	grep -q "ctl_retune_toggle" $(UNITS)-fault/radio_control.sv
	$(call expect_failure,(timeout 100 $(SIMULATE) radio_control_tb --timescale 1ns/1ps -DTWO_TOGGLES \
	  $(UNIT_RTL)/reset_sync.sv $(UNIT_RTL)/sync_2ff.sv $(UNITS)-fault/radio_control.sv tests/units/radio_control_tb.sv \
	  > $(UNITS)-fault/radio_control.log 2>&1; grep "^radio_control: FAIL in"  $(UNITS)-fault/radio_control.log; \
	  grep -q "^radio_control: passed" $(UNITS)-fault/radio_control.log),units)
	@grep -q "^radio_control: FAIL short reset .*where no retune is due" $(UNITS)-fault/radio_control.log
	@grep -q "^radio_control: FAIL data and toggle before the edge .*without its retune" $(UNITS)-fault/radio_control.log

# ==================================================================
# mutants that sign-off leaves undecided
# ==================================================================

# Two survivors of sign-off's draw on release 4.1's RTL are equivalent
# on every reachable state, and sign-off's prover leaves them undecided
# (signoff/pending). Mutant 16 forces bit 2 of decim in the modulator's
# compare for count bit 5 (7 < decim), and the modulator bench must
# pass with it at every ratio from 2 to 10. Mutant 25 inverts bit 4 of
# the multiplier's step count as it is read, and a twin with it must
# give every done and product on the multiplier's cycle under random
# operands and starts. These are simulations of the legal inputs, not
# proofs.
.PHONY: mutants-equivalent mutants-equivalent-fault
MUTANTS := $(CHECKS)/mutants-equivalent

# folder, modulator changes, multiplier changes
mutant_benches = $(call unit_vectors,$(1)) \
	&& sed -f $(2) rtl/gmsk_modulator.sv > $(1)/gmsk_modulator.sv \
	&& ! cmp -s rtl/gmsk_modulator.sv $(1)/gmsk_modulator.sv \
	&& sed -f $(3) rtl/detector_multiplier.sv > $(1)/detector_multiplier_twin.sv \
	&& grep -q "module detector_multiplier_twin" $(1)/detector_multiplier_twin.sv \
	&& status=0; \
	timeout 100 $(SIMULATE) gmsk_modulator_tb --timescale 1ns/1ps rtl/sync_2ff.sv $(1)/gmsk_modulator.sv \
	  tests/units/gmsk_modulator_tb.sv +vectors=$(1)/vectors > $(1)/gmsk_modulator.log 2>&1; \
	grep "^gmsk_modulator:" $(1)/gmsk_modulator.log; grep -q "^gmsk_modulator: passed" $(1)/gmsk_modulator.log || status=1; \
	timeout 100 $(SIMULATE) multiplier_twin_tb --timescale 1ns/1ps rtl/detector_multiplier.sv \
	  $(1)/detector_multiplier_twin.sv tests/mutants/multiplier_twin_tb.sv > $(1)/multiplier_twin.log 2>&1; \
	grep "^multiplier_twin:" $(1)/multiplier_twin.log | tail -1; grep -q "^multiplier_twin: passed" $(1)/multiplier_twin.log || status=1; \
	exit $$status

mutants-equivalent:
	@$(call mutant_benches,$(MUTANTS),tests/mutants/modulator_16.sed,tests/mutants/multiplier_25.sed)

# The same changes on count bit 6, and with the step's end count at 20,
# are not equivalent and must fail both benches
mutants-equivalent-fault:
	$(call expect_failure,($(call mutant_benches,$(MUTANTS)-fault,tests/mutants/modulator_16_fault.sed,tests/mutants/multiplier_25.sed)),mutants-equivalent)
	@grep -q "^gmsk_modulator: FAIL" $(MUTANTS)-fault/gmsk_modulator.log
	$(call expect_failure,($(call mutant_benches,$(MUTANTS)-fault2,tests/mutants/modulator_16.sed,tests/mutants/multiplier_25_fault.sed)),mutants-equivalent)
	@grep -q "^multiplier_twin: FAIL" $(MUTANTS)-fault2/multiplier_twin.log

# ==================================================================
# mutants that the runs must kill
# ==================================================================

# Each file of tests/mutants named below holds a one-line fault of the
# RTL. The fault goes into a copy of the RTL, the bench is built from
# that copy, and the run named must fail with the message given. The inverted room test of a report writes a report
# that fits alone but not beside the telegram's room, so telegram_room
# drops the telegram that the room rule protects. Without the clear at
# RX_START, combine_word_cycles keeps the previous reception's 4, and
# missing_jammed's last reception, whose first burst never arrives,
# reports it where no LLR word has been combined.
.PHONY: mutants-killed mutants-killed-fault
MUTANTS_KILLED := $(CHECKS)/mutants-killed
KILLED_MUTANTS := builder_room combiner_clear

MUTANT_UNIT_builder_room    := packet_builder
MUTANT_RUN_builder_room     := telegram_room
MUTANT_MESSAGE_builder_room := (TELEGRAM) was dropped although the room rule protects it

MUTANT_UNIT_combiner_clear    := combiner
MUTANT_RUN_combiner_clear     := missing_jammed
MUTANT_MESSAGE_combiner_clear := (BURST_REPORT arg 0) word 7: expected 03680000 got 03680004

# Release 4.1's cases, which lack the steps that kill these mutants
MUTANTS_CASES_RELEASE := 997327c

$(MUTANTS_KILLED)/%/bench: tests/mutants/%.sed $(RTL) tb/fellhorn_mdm_tb.sv $(BENCH_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)/rtl && cp $(RTL) $(@D)/rtl/
	sed -f $< rtl/$(MUTANT_UNIT_$*).sv > $(@D)/rtl/$(MUTANT_UNIT_$*).sv
	! cmp -s rtl/$(MUTANT_UNIT_$*).sv $(@D)/rtl/$(MUTANT_UNIT_$*).sv
	verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal -DCASES_FOLDER='"tests/cases"' \
	  -Mdir $(@D)/obj -o ../bench tb/fellhorn_mdm_tb.sv $(addprefix $(@D)/,$(RTL)) $(BENCH_MODELS) > $(@D)/build.log 2>&1 \
	  || (tail -20 $(@D)/build.log; exit 1)

# mutant, folder holding the cases, log name. The simulator exits 0
# after a failing bench too, so the bench's own line decides.
mutant_killed = period=$$($(call core_period,standard)) && [ -n "$$period" ] \
	&& bench=$$(realpath $(MUTANTS_KILLED)/$(1)/bench) && log=$$(realpath $(MUTANTS_KILLED)/$(1))/$(3).log \
	&& (cd $(2) && $$bench +test=$(MUTANT_RUN_$(1)) +period_ns=$$period > $$log 2>&1); \
	result=$$(grep -m1 "^BENCH" $$log); echo "$(1): $(MUTANT_RUN_$(1)) at clk_core $$period ns: $${result:-no BENCH line}"; \
	case "$$result" in "BENCH FAIL"*"$(MUTANT_MESSAGE_$(1))"*) true;; *) false;; esac

mutants-killed: $(foreach mutant,$(KILLED_MUTANTS),$(MUTANTS_KILLED)/$(mutant)/bench)
	@status=0; \
	$(foreach mutant,$(KILLED_MUTANTS),($(call mutant_killed,$(mutant),.,killed)) || status=1;) \
	exit $$status

# With release 4.1's cases each mutant passes its run, so the check
# must fail
mutants-killed-fault: $(foreach mutant,$(KILLED_MUTANTS),$(MUTANTS_KILLED)/$(mutant)/bench)
	@rm -rf $(MUTANTS_KILLED)/release && mkdir -p $(MUTANTS_KILLED)/release
	git archive $(MUTANTS_CASES_RELEASE) tests/cases | tar -x -C $(MUTANTS_KILLED)/release
	$(call expect_failure,($(call mutant_killed,builder_room,$(MUTANTS_KILLED)/release,release)),mutants-killed)
	$(call expect_failure,($(call mutant_killed,combiner_clear,$(MUTANTS_KILLED)/release,release)),mutants-killed)
	@grep -q "^BENCH PASS" $(MUTANTS_KILLED)/builder_room/release.log
	@grep -q "^BENCH PASS" $(MUTANTS_KILLED)/combiner_clear/release.log

# ==================================================================
# pin order
# ==================================================================

# Every edge keeps release 2.1's pin order, as flow/pin_order.tcl
# writes it
.PHONY: pin-order pin-order-fault
pin_order = python3 scripts/pin_order.py --def $(1) --listing $(2) --release 2.1

pin-order:
	@$(call pin_order,$(BUILD)/floorplan/$(TOP).def,flow/pin_order.tcl)

# Two pins of the west edge swapped in the listing must fail
pin-order-fault:
	@mkdir -p $(CHECKS)/pin-order
	awk '/set pin_order\(left\)/ { print; getline first; getline second; print second; print first; next } { print }' \
	  flow/pin_order.tcl > $(CHECKS)/pin-order/pin_order.tcl
	! cmp -s flow/pin_order.tcl $(CHECKS)/pin-order/pin_order.tcl
	$(call expect_failure,$(call pin_order,$(BUILD)/floorplan/$(TOP).def,$(CHECKS)/pin-order/pin_order.tcl),pin-order)
include cases.mk
