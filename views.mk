# ------------------------------------------------------------------
# views.mk  hand-off views, their reports and checks
# ------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff
VIEWS   := $(BUILD)/views
FINAL   := $(BUILD)/final/$(TOP)
REPORTS := $(HANDOFF)/reports

CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES   := func shift

# The short corner name (ss, tt, ff) of a library corner
corner_of = $(firstword $(subst _, ,$(1)))

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v \
                 $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).lib $(HANDOFF)/$(TOP).$(corner).spef) \
                 $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(mode).$(corner).sdc))
HANDOFF_REPORTS := $(foreach corner,$(CORNERS),$(REPORTS)/clock.$(corner).txt) $(REPORTS)/scan_chains.txt \
                   $(REPORTS)/outline.txt $(REPORTS)/mean_arrival.txt $(REPORTS)/power.workload.txt $(REPORTS)/power.idle.txt \
                   $(REPORTS)/power_breakdown.workload.txt $(REPORTS)/power_breakdown.idle.txt

.PHONY: views views-check views-check-fault check-views check-views-fault sdc-readback sdc-readback-fault
.PHONY: power-idle power-breakdown integration-tables

views: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@ls -1 $(HANDOFF) $(REPORTS)

views-check: check-views sdc-readback

views-check-fault: check-views-fault sdc-readback-fault

# ==================================================================
# view sessions
# ==================================================================

# Timing views are written from copies of the constraints without the
# input drivers, whose cell would be counted into every arc of the
# view. The SDC of each mode is written from the full constraints.
VIEW_CONSTRAINTS := $(foreach sdc,$(SDC),$(VIEWS)/constraints/$(notdir $(sdc)))

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

view = @mkdir -p $(HANDOFF) $(VIEWS); \
	BUILD_DIR=$(BUILD) VIEW_DESIGN=$(FINAL).odb VIEW_HANDOFF=$(HANDOFF) VIEW_WORK=$(VIEWS) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(3) VIEW_OUTPUTS="$(4)" \
	$(LAYOUT) flow/views.tcl > $(VIEWS)/$(5).log 2>&1 || (tail -20 $(VIEWS)/$(5).log; exit 1); \
	echo "views: $(5)"; grep -h "^worst slack" $(VIEWS)/$(5).log || true

VIEW_INPUTS := $(FINAL).odb flow/views.tcl $(SRAM_LIBS)

$(VIEWS)/$(TOP).written.lef $(VIEWS)/$(TOP).outline $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v &: $(VIEW_INPUTS)
	$(call view,ss,func,none,lef netlist,abstract)

$(HANDOFF)/$(TOP).%.lib $(HANDOFF)/$(TOP).%.spef: $(VIEW_INPUTS) $(VIEW_CONSTRAINTS)
	$(call view,$(call corner_of,$*),func,$(VIEWS)/constraints/func.sdc,spef lib,timing.$*)

$(HANDOFF)/$(TOP).func.%.sdc $(VIEWS)/$(TOP).func.%.arrivals: $(HANDOFF)/$(TOP).%.spef $(VIEW_INPUTS) $(SDC)
	$(call view,$(call corner_of,$*),func,constraints/func.sdc,sdc,sdc.func.$*)

$(HANDOFF)/$(TOP).shift.%.sdc $(VIEWS)/$(TOP).shift.%.arrivals: $(HANDOFF)/$(TOP).%.spef $(VIEW_INPUTS) $(SDC)
	$(call view,$(call corner_of,$*),shift,constraints/shift.sdc,sdc,sdc.shift.$*)

# Mean clock arrival at the registers, where the port budgets start
$(REPORTS)/mean_arrival.txt: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP).$(mode).$(corner).arrivals))
	@mkdir -p $(@D)
	cat $^ > $@

# ==================================================================
# GDS and abstract
# ==================================================================

$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(VIEWS)/$(TOP).written.lef scripts/lef_abstract.py scripts/view_files.py
	python3 scripts/lef_abstract.py --input $< --output $@

$(REPORTS)/outline.txt: $(VIEWS)/$(TOP).outline
	@mkdir -p $(@D)
	cp $< $@

# ==================================================================
# clock reports
# ==================================================================

# A report is kept whatever its verdict, which it states. It fails
# here only when it did not run to its end.
$(REPORTS)/clock.%.txt: $(HANDOFF)/$(TOP).%.spef $(FINAL).odb scripts/clock_report.tcl constraints/func.sdc $(SRAM_LIBS)
	@mkdir -p $(@D) $(VIEWS)
	@CLOCK_DESIGN=$(FINAL).odb CLOCK_SPEF=$< CLOCK_LIB_DIR=$(BUILD)/lib CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$(call corner_of,$*) \
	  $(LAYOUT) scripts/clock_report.tcl > $(VIEWS)/clock.$*.log 2>&1; \
	if ! grep -q "^clock_report: \(passed\|[0-9]* failed\)$$" $(VIEWS)/clock.$*.log; then \
	  tail -20 $(VIEWS)/clock.$*.log; exit 1; fi; \
	sed -n '/^clock_report: FAIL/p; /^---/,$$p' $(VIEWS)/clock.$*.log > $@; \
	echo "clock report $*: $$(tail -1 $@)"

# ==================================================================
# scan chains
# ==================================================================

$(REPORTS)/scan_chains.txt: $(HANDOFF)/$(TOP).v scripts/scan_shift.py
	@mkdir -p $(@D) $(VIEWS)/scan
	python3 scripts/scan_shift.py --netlist $< --lef $(CELL_LEF) --testbench $(VIEWS)/scan/scan_shift_tb.sv > $@.new \
	  || (cat $@.new; rm -f $@.new; exit 1)
	@mv $@.new $@
	@cat $@

# ==================================================================
# power
# ==================================================================

# The testbench's run on the final netlist gives the activity, and
# power is computed from it at the typical corner, as sign-off does.
# The simulator passes after a failing testbench too, so the activity
# counts only with the bench's own pass line.
POWER := $(VIEWS)/power

.SECONDARY: $(POWER)/workload.saif $(POWER)/idle.saif

POWER_TB    ?= tb/fellhorn_mdm_tb.sv
POWER_CASES ?= tests/cases

# The netlist is the rule's first input, the run its stem, and the
# argument any further options of the simulator
define activity_run
	$(if $(SIMULATE_ACTIVITY),,$(error SIMULATE_ACTIVITY is not set: the simulator's activity option belongs in tools/simulate.mk))
	@mkdir -p $(@D)
	rm -f $@
	$(SIMULATE) fellhorn_mdm_tb $(SIMULATE_CELLS) $(1) $(SRAM_MODELS) $< $(POWER_TB) +test=$* \
	  $(call SIMULATE_ACTIVITY,$@,fellhorn_mdm_tb.dut) > $(@D)/$*.log 2>&1; \
	grep "^BENCH" $(@D)/$*.log; grep -q "^BENCH PASS" $(@D)/$*.log && test -s $@
endef

$(POWER)/%.saif: $(HANDOFF)/$(TOP).v $(POWER_TB) $(SRAM_MODELS) $(POWER_CASES)/%/setup.hex
	$(call activity_run,$(BENCH_DEFINE))

$(REPORTS)/power.%.txt: $(POWER)/%.saif $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).tt_025C_1v80.spef scripts/power_report.tcl $(SDC)
	@mkdir -p $(@D)
	POWER_NETLIST=$(HANDOFF)/$(TOP).v POWER_SPEF=$(HANDOFF)/$(TOP).tt_025C_1v80.spef POWER_ACTIVITY=$< POWER_RUN=$* \
	  $(LAYOUT) scripts/power_report.tcl > $(POWER)/$*.power.log 2>&1 || (tail -20 $(POWER)/$*.power.log; exit 1)
	sed -n '/^-\{78\}$$/,$$p' $(POWER)/$*.power.log > $@
	@cat $@

# Power with every region idle, from the testbench's idle run
power-idle: $(REPORTS)/power.idle.txt

# Power of each clock tree and unit, from the power reports' inputs
$(REPORTS)/power_breakdown.%.txt: $(POWER)/%.saif $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).tt_025C_1v80.spef scripts/power_breakdown.tcl scripts/power_report.tcl $(SDC)
	@mkdir -p $(@D)
	POWER_NETLIST=$(HANDOFF)/$(TOP).v POWER_SPEF=$(HANDOFF)/$(TOP).tt_025C_1v80.spef POWER_ACTIVITY=$< POWER_RUN=$* POWER_BREAKDOWN=$@ \
	  $(LAYOUT) scripts/power_breakdown.tcl > $(POWER)/$*.breakdown.log 2>&1 || (tail -20 $(POWER)/$*.breakdown.log; exit 1)
	@cat $@

power-breakdown: $(REPORTS)/power_breakdown.workload.txt $(REPORTS)/power_breakdown.idle.txt

# ==================================================================
# power budget at the clock stage
# ==================================================================

# Before routing, the breakdown runs on the netlist of the clock-stage
# database, with its own workload and idle runs, and wires estimated
# from the placement at the typical corner. Each tree and unit is set
# against the last release's breakdown, whose totals must stay within
# the goals. A database copied in from another build is budgeted
# without its stage being rebuilt by naming it to make with -o.
BUDGET        := $(BUILD)/cts/power
BUDGET_DESIGN := $(BUILD)/cts/$(TOP).odb

BUDGET_REFERENCE_WORKLOAD ?= runs/028-power-breakdown-workload.txt
BUDGET_REFERENCE_IDLE     ?= runs/028-power-breakdown-idle.txt
BUDGET_GOAL_RECEPTION     ?= 16.17
BUDGET_GOAL_IDLE          ?= 2.55

.PHONY: power-budget power-budget-fault
.SECONDARY: $(BUDGET)/workload.saif $(BUDGET)/idle.saif

$(BUDGET)/$(TOP).v: $(BUDGET_DESIGN) scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DESIGN=$< STAGE_NETLIST=$@ $(LAYOUT) scripts/stage_netlist.tcl > $(BUDGET)/netlist.log 2>&1 \
	  || (tail -20 $(BUDGET)/netlist.log; exit 1)
	@grep -h "^stage_netlist:" $(BUDGET)/netlist.log

$(BUDGET)/%.saif: $(BUDGET)/$(TOP).v $(POWER_TB) $(SRAM_MODELS) $(POWER_CASES)/%/setup.hex
	$(call activity_run,$(BENCH_DEFINE))

$(BUDGET)/power_breakdown.%.txt: $(BUDGET)/%.saif $(BUDGET)/$(TOP).v $(BUDGET_DESIGN) scripts/power_breakdown.tcl scripts/power_report.tcl $(SDC)
	POWER_NETLIST=$(BUDGET)/$(TOP).v POWER_SPEF= POWER_DESIGN=$(BUDGET_DESIGN) POWER_ACTIVITY=$< POWER_RUN=$* POWER_BREAKDOWN=$@ \
	  $(LAYOUT) scripts/power_breakdown.tcl > $(BUDGET)/$*.breakdown.log 2>&1 || (tail -20 $(BUDGET)/$*.breakdown.log; exit 1)

# Each run is given as its breakdown, its reference and its goal in mW
power_budget = python3 scripts/power_budget.py --reception $(1) --idle $(2) --output $(3)

BUDGET_RECEPTION := $(BUDGET)/power_breakdown.workload.txt $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_GOAL_RECEPTION)
BUDGET_IDLE      := $(BUDGET)/power_breakdown.idle.txt $(BUDGET_REFERENCE_IDLE) $(BUDGET_GOAL_IDLE)

power-budget: $(BUDGET)/power_breakdown.workload.txt $(BUDGET)/power_breakdown.idle.txt scripts/power_budget.py
	@$(call power_budget,$(BUDGET_RECEPTION),$(BUDGET_IDLE),$(BUILD)/cts/power_budget.txt)

# The release's breakdowns set against themselves pass within goals
# just above their totals. Then a goal below the reception total, a
# reference without its unit table and a line that is no part of the
# format must each fail.
BUDGET_FAULT := $(BUILD)/cts/power-fault
SELF_RECEPTION := $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_REFERENCE_WORKLOAD)
SELF_IDLE      := $(BUDGET_REFERENCE_IDLE) $(BUDGET_REFERENCE_IDLE)

power-budget-fault: scripts/power_budget.py $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_REFERENCE_IDLE)
	@mkdir -p $(BUDGET_FAULT)
	@$(call power_budget,$(SELF_RECEPTION) 16.3,$(SELF_IDLE) 2.6,$(BUDGET_FAULT)/good.txt) > $(BUDGET_FAULT)/good.log \
	  || (cat $(BUDGET_FAULT)/good.log; echo "power-budget: failed on a good input"; exit 1)
	@echo "power-budget: passed the release against itself"
	$(call expect_failure,$(call power_budget,$(SELF_RECEPTION) 16.0,$(SELF_IDLE) 2.6,$(BUDGET_FAULT)/goal.txt) > $(BUDGET_FAULT)/goal.log,power-budget)
	@grep -h "^power_budget: FAIL" $(BUDGET_FAULT)/goal.log
	sed '/^Unit /,/^Total /d' $(BUDGET_REFERENCE_IDLE) > $(BUDGET_FAULT)/no_units.txt
	$(call expect_failure,$(call power_budget,$(SELF_RECEPTION) 16.3,$(BUDGET_REFERENCE_IDLE) $(BUDGET_FAULT)/no_units.txt 2.6,$(BUDGET_FAULT)/section.txt) > $(BUDGET_FAULT)/section.log,power-budget)
	@grep -h "^power_budget: FAIL" $(BUDGET_FAULT)/section.log
	sed '/^capture /a capture tree balanced at the clock stage' $(BUDGET_REFERENCE_WORKLOAD) > $(BUDGET_FAULT)/stray.txt
	$(call expect_failure,$(call power_budget,$(BUDGET_FAULT)/stray.txt $(BUDGET_REFERENCE_WORKLOAD) 16.3,$(SELF_IDLE) 2.6,$(BUDGET_FAULT)/stray.result) > $(BUDGET_FAULT)/stray.log,power-budget)
	@grep -h "^power_budget: FAIL" $(BUDGET_FAULT)/stray.log

# ==================================================================
# view checks
# ==================================================================

check_views = python3 scripts/check_views.py --lef $(1) --outline $(REPORTS)/outline.txt --liberty $(2)

TIMING_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).lib)

# The hand-off netlist must be the one that the release's layout stage
# wrote, which shows that the views come from that release's database.
check_netlist = if cmp -s $(1) $(FINAL).v; then echo "check_views: $(1) equals $(FINAL).v"; \
	else echo "check_views: FAIL, $(1) is not the netlist of $(FINAL)"; exit 1; fi

check-views: $(HANDOFF)/$(TOP).lef $(REPORTS)/outline.txt $(TIMING_VIEWS) $(HANDOFF)/$(TOP).v scripts/check_views.py
	@$(call check_netlist,$(HANDOFF)/$(TOP).v)
	@$(call check_views,$(HANDOFF)/$(TOP).lef,$(TIMING_VIEWS))

# An abstract that reaches one edge only and leaves met4 open, a fast
# view that carries the slow clock-to-output, and a hand-off netlist
# that lacks cells of the layout
check-views-fault: $(HANDOFF)/$(TOP).lef $(REPORTS)/outline.txt $(TIMING_VIEWS)
	@mkdir -p $(VIEWS)/fault
	python3 tests/views/broken_views.py --lef $(HANDOFF)/$(TOP).lef --slow $(HANDOFF)/$(TOP).ss_100C_1v60.lib --output $(VIEWS)/fault
	$(call expect_failure,$(call check_views,$(VIEWS)/fault/$(TOP).lef,$(TIMING_VIEWS)),check-views)
	$(call expect_failure,$(call check_views,$(HANDOFF)/$(TOP).lef,$(filter-out %ff_n40C_1v95.lib,$(TIMING_VIEWS)) $(VIEWS)/fault/$(TOP).ff_n40C_1v95.lib),check-views)
	sed '/telegram_owed\|^ sky130_fd_sc_hd__conb_1 /d' $(HANDOFF)/$(TOP).v > $(VIEWS)/fault/$(TOP).v
	$(call expect_failure,($(call check_netlist,$(VIEWS)/fault/$(TOP).v)),check-views)

# ==================================================================
# SDC read-back
# ==================================================================

# Each hand-off SDC is read in a fresh session with the hand-off
# netlist and SPEF and the kit's Liberty of its corner. Its worst
# setup and hold slack must lie within 10 ps of a session that reads
# the project's constraints the same way.
READBACK := $(VIEWS)/readback
READBACK_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(READBACK)/$(mode).$(corner).handoff))

.SECONDARY: $(READBACK_RESULTS:.handoff=.flow)

readback = READBACK_NETLIST=$(HANDOFF)/$(TOP).v READBACK_SPEF=$(HANDOFF)/$(TOP).$(word 2,$(subst ., ,$(1))).spef \
	READBACK_MODE=$(word 1,$(subst ., ,$(1))) READBACK_CORNER=$(call corner_of,$(word 2,$(subst ., ,$(1)))) \
	READBACK_SDC=$(2) READBACK_RESULT=$(3) READBACK_REFERENCE=$(4) $(LAYOUT) scripts/sdc_readback.tcl

$(READBACK)/%.flow: $(HANDOFF)/$(TOP).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).spef) $(SDC) scripts/sdc_readback.tcl
	@mkdir -p $(@D)
	@$(call readback,$*,constraints/$(word 1,$(subst ., ,$*)).sdc,$@,) > $(READBACK)/$*.flow.log 2>&1 \
	  || (tail -20 $(READBACK)/$*.flow.log; exit 1)

$(READBACK)/%.handoff: $(READBACK)/%.flow $(HANDOFF)/$(TOP).%.sdc scripts/sdc_readback.tcl
	@$(call readback,$*,$(HANDOFF)/$(TOP).$*.sdc,$@,$<) > $(READBACK)/$*.handoff.log 2>&1; status=$$?; \
	grep -h "^sdc_readback: FAIL\|against" $(READBACK)/$*.handoff.log || tail -20 $(READBACK)/$*.handoff.log; exit $$status

sdc-readback: $(READBACK_RESULTS)
	@mkdir -p $(REPORTS)
	@cat $(READBACK)/*.handoff.log | grep -h "against" > $(REPORTS)/sdc_readback.txt
	@echo "sdc_readback: $(words $(READBACK_RESULTS)) hand-off SDCs within 10 ps of the project's constraints"

# An SDC that still calls the helper, and one whose port budgets lost
# their reference pins
SDC_FAULT := $(VIEWS)/readback-fault

sdc-readback-fault: $(READBACK)/func.ss_100C_1v60.flow $(HANDOFF)/$(TOP).func.ss_100C_1v60.sdc
	@mkdir -p $(SDC_FAULT)
	python3 tests/sdc/unresolved_budgets.py --sdc $(HANDOFF)/$(TOP).func.ss_100C_1v60.sdc --output $(SDC_FAULT)
	$(call expect_failure,$(call readback,func.ss_100C_1v60,$(SDC_FAULT)/helper.sdc,$(SDC_FAULT)/helper.result,$<) > $(SDC_FAULT)/helper.log 2>&1,sdc-readback)
	@grep -h "^sdc_readback: FAIL" $(SDC_FAULT)/helper.log
	$(call expect_failure,$(call readback,func.ss_100C_1v60,$(SDC_FAULT)/unreferenced.sdc,$(SDC_FAULT)/unreferenced.result,$<) > $(SDC_FAULT)/unreferenced.log 2>&1,sdc-readback)
	@grep -h "^sdc_readback: FAIL\|against" $(SDC_FAULT)/unreferenced.log

# ==================================================================
# integration tables
# ==================================================================

# The figures of the integration notes, regenerated from the hand-off
# of the run given as RUN (for example RUN="run 017 layout")
integration-tables: views sdc-readback $(REPORTS)/power.idle.txt
	$(if $(RUN),,$(error give the run that made the hand-off as RUN))
	python3 scripts/integration_tables.py --handoff $(HANDOFF) --run "$(RUN)" --output doc/generated
