# ------------------------------------------------------------------
# views.mk  hand-off views, their reports and checks
# ------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff
VIEWS   := $(BUILD)/views
FINAL   := $(BUILD)/final/$(TOP)
REPORTS := $(HANDOFF)/reports

CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The short corner name (ss, tt, ff) of a library corner
corner_of = $(firstword $(subst _, ,$(1)))

# ==================================================================
# speed grades
# ==================================================================

# One layout is handed off in two grades, which differ in the clk_core
# period alone. Each grade's file sets the period and reads func.sdc.
# The standard grade's views keep the names of a single-grade
# hand-off, and the fast grade's carry "fast". Shift, the SPEF and the
# netlists are shared, and the clock reports, which do not depend on
# the period, read the flow's constraints.
GRADE_SDC_standard := constraints/standard.sdc
GRADE_SDC_fast     := constraints/fast.sdc

# clk_core period of a grade in ns, as its constraints set it
period_of = $(shell sed -n 's/^set core_period *\([0-9.]*\).*/\1/p' $(1))
PERIOD_standard := $(call period_of,$(GRADE_SDC_standard))
PERIOD_fast     := $(call period_of,$(GRADE_SDC_fast))

# Hand-off SDC sets, named by mode and grade
SDC_SETS := func func_fast shift
SET_SDC_func      := $(GRADE_SDC_standard)
SET_SDC_func_fast := $(GRADE_SDC_fast)
SET_SDC_shift     := constraints/shift.sdc
mode_of = $(firstword $(subst _, ,$(1)))

TIMING_VIEWS      := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).lib)
TIMING_VIEWS_FAST := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).fast.$(corner).lib)

POWER_REPORTS := $(foreach part,power power_breakdown,$(foreach run,workload idle,$(REPORTS)/$(part).$(run).txt $(REPORTS)/$(part).fast.$(run).txt))

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v \
                 $(TIMING_VIEWS) $(TIMING_VIEWS_FAST) $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).spef) \
                 $(foreach set,$(SDC_SETS),$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(set).$(corner).sdc))
HANDOFF_REPORTS := $(foreach corner,$(CORNERS),$(REPORTS)/clock.$(corner).txt) $(REPORTS)/scan_chains.txt \
                   $(REPORTS)/outline.txt $(REPORTS)/mean_arrival.txt $(POWER_REPORTS)

.PHONY: views views-check views-check-fault check-views check-views-fault sdc-readback sdc-readback-fault
.PHONY: power-idle power-breakdown power-report-fault integration-tables

views: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@ls -1 $(HANDOFF) $(REPORTS)

views-check: check-views sdc-readback

views-check-fault: check-views-fault sdc-readback-fault power-report-fault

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

# corner, mode, grade named in the files (none for the standard grade
# and shift), constraints, outputs, log
view = @mkdir -p $(HANDOFF) $(VIEWS); \
	BUILD_DIR=$(BUILD) VIEW_DESIGN=$(FINAL).odb VIEW_HANDOFF=$(HANDOFF) VIEW_WORK=$(VIEWS) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	VIEW_GRADE=$(3) VIEW_SDC=$(4) VIEW_OUTPUTS="$(5)" $(LAYOUT) flow/views.tcl > $(VIEWS)/$(6).log 2>&1 \
	  || (tail -20 $(VIEWS)/$(6).log; exit 1); \
	echo "views: $(6)"; grep -h "^views: clk_core\|^worst slack" $(VIEWS)/$(6).log || true

VIEW_INPUTS := $(FINAL).odb flow/views.tcl $(SRAM_LIBS)

$(VIEWS)/$(TOP).written.lef $(VIEWS)/$(TOP).outline $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v &: $(VIEW_INPUTS)
	$(call view,ss,func,,none,lef netlist,abstract)

# Each timing view is written in a session that holds its corner alone.
# The standard grade's session extracts the corner's SPEF, which the
# fast grade's then reads.
$(HANDOFF)/$(TOP).%.lib $(HANDOFF)/$(TOP).%.spef: $(VIEW_INPUTS) $(VIEW_CONSTRAINTS)
	$(call view,$(call corner_of,$*),func,,$(VIEWS)/$(GRADE_SDC_standard),spef lib,timing.$*)

$(HANDOFF)/$(TOP).fast.%.lib: $(HANDOFF)/$(TOP).%.spef $(VIEW_INPUTS) $(VIEW_CONSTRAINTS)
	$(call view,$(call corner_of,$*),func,fast,$(VIEWS)/$(GRADE_SDC_fast),lib,timing.fast.$*)

$(HANDOFF)/$(TOP).func.%.sdc $(VIEWS)/$(TOP).func.%.arrivals: $(HANDOFF)/$(TOP).%.spef $(VIEW_INPUTS) $(SDC)
	$(call view,$(call corner_of,$*),func,,$(SET_SDC_func),sdc,sdc.func.$*)

$(HANDOFF)/$(TOP).func_fast.%.sdc $(VIEWS)/$(TOP).func_fast.%.arrivals: $(HANDOFF)/$(TOP).%.spef $(VIEW_INPUTS) $(SDC)
	$(call view,$(call corner_of,$*),func,fast,$(SET_SDC_func_fast),sdc,sdc.func_fast.$*)

$(HANDOFF)/$(TOP).shift.%.sdc $(VIEWS)/$(TOP).shift.%.arrivals: $(HANDOFF)/$(TOP).%.spef $(VIEW_INPUTS) $(SDC)
	$(call view,$(call corner_of,$*),shift,,$(SET_SDC_shift),sdc,sdc.shift.$*)

# Mean clock arrival at the registers, where the port budgets start
$(REPORTS)/mean_arrival.txt: $(foreach set,$(SDC_SETS),$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP).$(set).$(corner).arrivals))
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
$(REPORTS)/clock.%.txt: $(HANDOFF)/$(TOP).%.spef $(FINAL).odb scripts/clock_report.tcl $(SDC) $(SRAM_LIBS)
	@mkdir -p $(@D) $(VIEWS)
	@CLOCK_DESIGN=$(FINAL).odb CLOCK_SPEF=$< CLOCK_LIB_DIR=$(BUILD)/lib CLOCK_SDC=$(FLOW_SDC) CLOCK_CORNER=$(call corner_of,$*) \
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
# Each grade runs its own cases at its own clk_core period and is timed
# with its own constraints. The fast grade's files go to fast/ and
# carry "fast" in the report names.
POWER := $(VIEWS)/power

.SECONDARY: $(foreach run,workload idle,$(POWER)/$(run).saif $(POWER)/fast/$(run).saif)

POWER_TB         ?= tb/fellhorn_mdm_tb.sv
POWER_CASES      ?= tests/cases
POWER_CASES_FAST ?= tests/cases_fast

# One grade's run: netlist, testbench run, activity file, grade, case
# folder and clk_core period. The simulator passes after a failing
# testbench too, so the activity counts only with the bench's own pass
# line.
activity_run = $(SIMULATE) fellhorn_mdm_tb $(SIMULATE_CELLS) -DCASES_FOLDER='"$(5)"' $(SRAM_MODELS) $(1) $(POWER_TB) \
	  +test=$(2) +period_ns=$(6) $(call SIMULATE_ACTIVITY,$(3),fellhorn_mdm_tb.dut) > $(basename $(3)).log 2>&1; \
	grep "^BENCH" $(basename $(3)).log | sed 's/^/$(4) grade, $(2): /'; grep -q "^BENCH PASS" $(basename $(3)).log && test -s $(3)

# The two grades' runs of one case go side by side, two threads each.
# The netlist is the rule's first input, the run its stem, and the
# arguments the standard and the fast grade's activity files.
define activity_runs
	$(if $(SIMULATE_ACTIVITY),,$(error SIMULATE_ACTIVITY is not set: the simulator's activity option belongs in tools/simulate.mk))
	$(if $(PERIOD_standard),,$(error $(GRADE_SDC_standard) sets no core_period))
	$(if $(PERIOD_fast),,$(error $(GRADE_SDC_fast) sets no core_period))
	@mkdir -p $(dir $(1)) $(dir $(2))
	rm -f $(1) $(2)
	@($(call activity_run,$<,$*,$(1),standard,$(POWER_CASES),$(PERIOD_standard))) & standard=$$!; \
	($(call activity_run,$<,$*,$(2),fast,$(POWER_CASES_FAST),$(PERIOD_fast))) & fast=$$!; \
	status=0; wait $$standard || status=1; wait $$fast || status=1; exit $$status
endef

$(POWER)/%.saif $(POWER)/fast/%.saif &: $(HANDOFF)/$(TOP).v $(POWER_TB) $(SRAM_MODELS) $(POWER_CASES)/%/setup.hex \
                                      $(POWER_CASES_FAST)/%/setup.hex
	$(call activity_runs,$(POWER)/$*.saif,$(POWER)/fast/$*.saif)

# Power report or breakdown of one grade's run, from the hand-off
# netlist and typical SPEF: the grade, the script, the log's name and
# any further settings
POWER_INPUTS := $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).tt_025C_1v80.spef scripts/power_report.tcl $(SDC)

power_session = POWER_NETLIST=$(HANDOFF)/$(TOP).v POWER_SPEF=$(HANDOFF)/$(TOP).tt_025C_1v80.spef POWER_ACTIVITY=$< POWER_RUN=$* \
	  POWER_SDC=$(GRADE_SDC_$(1)) $(4) $(LAYOUT) scripts/$(2).tcl > $(basename $<).$(3).log 2>&1 \
	  || (tail -20 $(basename $<).$(3).log; exit 1)

define power_report
	@mkdir -p $(@D)
	$(call power_session,$(1),power_report,power)
	sed -n '/^-\{78\}$$/,$$p' $(basename $<).power.log > $@
	@cat $@
endef

define power_breakdown
	@mkdir -p $(@D)
	$(call power_session,$(1),power_breakdown,breakdown,POWER_BREAKDOWN=$@)
	@cat $@
endef

$(REPORTS)/power.%.txt: $(POWER)/%.saif $(POWER_INPUTS)
	$(call power_report,standard)

$(REPORTS)/power.fast.%.txt: $(POWER)/fast/%.saif $(POWER_INPUTS)
	$(call power_report,fast)

# Power with every region idle, from the testbench's idle run
power-idle: $(REPORTS)/power.idle.txt $(REPORTS)/power.fast.idle.txt

# Power of each clock tree and unit, from the power reports' inputs
$(REPORTS)/power_breakdown.%.txt: $(POWER)/%.saif $(POWER_INPUTS) scripts/power_breakdown.tcl
	$(call power_breakdown,standard)

$(REPORTS)/power_breakdown.fast.%.txt: $(POWER)/fast/%.saif $(POWER_INPUTS) scripts/power_breakdown.tcl
	$(call power_breakdown,fast)

power-breakdown: $(foreach run,workload idle,$(REPORTS)/power_breakdown.$(run).txt $(REPORTS)/power_breakdown.fast.$(run).txt)

# The standard grade's idle run timed with the fast grade's constraints
# must fail, because its clk_core runs at the other grade's period
POWER_FAULT := $(VIEWS)/power-fault

power-report-fault: $(POWER)/idle.saif $(POWER_INPUTS)
	@mkdir -p $(POWER_FAULT)
	$(call expect_failure,POWER_NETLIST=$(HANDOFF)/$(TOP).v POWER_SPEF=$(HANDOFF)/$(TOP).tt_025C_1v80.spef POWER_ACTIVITY=$< POWER_RUN=idle \
	  POWER_SDC=$(GRADE_SDC_fast) $(LAYOUT) scripts/power_report.tcl > $(POWER_FAULT)/grade.log 2>&1,power-report)
	@grep -h "^power_report: FAIL the run clocks clk_core" $(POWER_FAULT)/grade.log

# ==================================================================
# power budget at the clock stage
# ==================================================================

# Before routing, the breakdown runs on the netlist of the clock-stage
# database, with its own workload and idle runs in each grade, and
# wires estimated from the placement at the typical corner. Each tree
# and unit is set against the last release's breakdown. The standard
# grade's totals must stay within the goals, the fast grade's within
# the specification's targets. A database copied in from another build
# is budgeted without its stage being rebuilt by naming it to make
# with -o.
BUDGET        := $(BUILD)/cts/power
BUDGET_DESIGN := $(BUILD)/cts/$(TOP).odb

BUDGET_REFERENCE_WORKLOAD    ?= runs/028-power-breakdown-workload.txt
BUDGET_REFERENCE_IDLE        ?= runs/028-power-breakdown-idle.txt
BUDGET_GOAL_RECEPTION        ?= 16.17
BUDGET_GOAL_IDLE             ?= 2.55
BUDGET_TARGET_RECEPTION_FAST ?= 21.2
BUDGET_TARGET_IDLE_FAST      ?= 4.3

.PHONY: power-budget power-budget-fault
.SECONDARY: $(foreach run,workload idle,$(BUDGET)/$(run).saif $(BUDGET)/fast/$(run).saif)

$(BUDGET)/$(TOP).v: $(BUDGET_DESIGN) scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DESIGN=$< STAGE_NETLIST=$@ $(LAYOUT) scripts/stage_netlist.tcl > $(BUDGET)/netlist.log 2>&1 \
	  || (tail -20 $(BUDGET)/netlist.log; exit 1)
	@grep -h "^stage_netlist:" $(BUDGET)/netlist.log

$(BUDGET)/%.saif $(BUDGET)/fast/%.saif &: $(BUDGET)/$(TOP).v $(POWER_TB) $(SRAM_MODELS) $(POWER_CASES)/%/setup.hex \
                                        $(POWER_CASES_FAST)/%/setup.hex
	$(call activity_runs,$(BUDGET)/$*.saif,$(BUDGET)/fast/$*.saif)

# activity, run, grade, breakdown
budget_breakdown = POWER_NETLIST=$(BUDGET)/$(TOP).v POWER_SPEF= POWER_DESIGN=$(BUDGET_DESIGN) POWER_ACTIVITY=$(1) POWER_RUN=$(2) \
	  POWER_SDC=$(GRADE_SDC_$(3)) POWER_BREAKDOWN=$(4) $(LAYOUT) scripts/power_breakdown.tcl > $(basename $(1)).breakdown.log 2>&1 \
	  || (tail -20 $(basename $(1)).breakdown.log; exit 1)

BUDGET_INPUTS := $(BUDGET)/$(TOP).v $(BUDGET_DESIGN) scripts/power_breakdown.tcl scripts/power_report.tcl $(SDC)

$(BUDGET)/power_breakdown.%.txt: $(BUDGET)/%.saif $(BUDGET_INPUTS)
	$(call budget_breakdown,$<,$*,standard,$@)

$(BUDGET)/power_breakdown.fast.%.txt: $(BUDGET)/fast/%.saif $(BUDGET_INPUTS)
	$(call budget_breakdown,$<,$*,fast,$@)

# Each run is given as its breakdown, its reference and its goal or
# target in mW, the standard grade's first
power_budget = python3 scripts/power_budget.py --reception $(1) --idle $(2) --fast-reception $(3) --fast-idle $(4) --output $(5)

BUDGET_RECEPTION      := $(BUDGET)/power_breakdown.workload.txt $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_GOAL_RECEPTION)
BUDGET_IDLE           := $(BUDGET)/power_breakdown.idle.txt $(BUDGET_REFERENCE_IDLE) $(BUDGET_GOAL_IDLE)
BUDGET_RECEPTION_FAST := $(BUDGET)/power_breakdown.fast.workload.txt $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_TARGET_RECEPTION_FAST)
BUDGET_IDLE_FAST      := $(BUDGET)/power_breakdown.fast.idle.txt $(BUDGET_REFERENCE_IDLE) $(BUDGET_TARGET_IDLE_FAST)

power-budget: $(foreach run,workload idle,$(BUDGET)/power_breakdown.$(run).txt $(BUDGET)/power_breakdown.fast.$(run).txt) \
              scripts/power_budget.py
	@$(call power_budget,$(BUDGET_RECEPTION),$(BUDGET_IDLE),$(BUDGET_RECEPTION_FAST),$(BUDGET_IDLE_FAST),$(BUILD)/cts/power_budget.txt)

# The release's breakdowns set against themselves pass within goals
# just above their totals, and so do copies titled as the fast grade's.
# Then a goal below the reception total, a reference without its unit
# table, a line that is no part of the format and the standard grade's
# breakdown given as the fast grade's must each fail.
BUDGET_FAULT   := $(BUILD)/cts/power-fault
SELF_RECEPTION := $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_REFERENCE_WORKLOAD)
SELF_IDLE      := $(BUDGET_REFERENCE_IDLE) $(BUDGET_REFERENCE_IDLE)
FAST_RECEPTION := $(BUDGET_FAULT)/fast-workload.txt $(BUDGET_REFERENCE_WORKLOAD)
FAST_IDLE      := $(BUDGET_FAULT)/fast-idle.txt $(BUDGET_REFERENCE_IDLE)

fast_title = sed "s/^\(Power of .*, testbench run '[a-z]*'\)$$/\1, fast grade at clk_core $(PERIOD_fast) ns/" $(1) > $(2) && ! cmp -s $(1) $(2)

power-budget-fault: scripts/power_budget.py $(BUDGET_REFERENCE_WORKLOAD) $(BUDGET_REFERENCE_IDLE)
	@mkdir -p $(BUDGET_FAULT)
	@$(call fast_title,$(BUDGET_REFERENCE_WORKLOAD),$(BUDGET_FAULT)/fast-workload.txt)
	@$(call fast_title,$(BUDGET_REFERENCE_IDLE),$(BUDGET_FAULT)/fast-idle.txt)
	@$(call power_budget,$(SELF_RECEPTION) 16.3,$(SELF_IDLE) 2.6,$(FAST_RECEPTION) 16.3,$(FAST_IDLE) 2.6,$(BUDGET_FAULT)/good.txt) \
	  > $(BUDGET_FAULT)/good.log || (cat $(BUDGET_FAULT)/good.log; echo "power-budget: failed on a good input"; exit 1)
	@echo "power-budget: passed the release against itself"
	$(call expect_failure,$(call power_budget,$(SELF_RECEPTION) 16.0,$(SELF_IDLE) 2.6,$(FAST_RECEPTION) 16.3,$(FAST_IDLE) 2.6,$(BUDGET_FAULT)/goal.txt) > $(BUDGET_FAULT)/goal.log,power-budget)
	@grep -h "^power_budget: FAIL" $(BUDGET_FAULT)/goal.log
	sed '/^Unit /,/^Total /d' $(BUDGET_REFERENCE_IDLE) > $(BUDGET_FAULT)/no_units.txt
	$(call expect_failure,$(call power_budget,$(SELF_RECEPTION) 16.3,$(BUDGET_REFERENCE_IDLE) $(BUDGET_FAULT)/no_units.txt 2.6,$(FAST_RECEPTION) 16.3,$(FAST_IDLE) 2.6,$(BUDGET_FAULT)/section.txt) > $(BUDGET_FAULT)/section.log,power-budget)
	@grep -h "^power_budget: FAIL" $(BUDGET_FAULT)/section.log
	sed '/^capture /a capture tree balanced at the clock stage' $(BUDGET_REFERENCE_WORKLOAD) > $(BUDGET_FAULT)/stray.txt
	$(call expect_failure,$(call power_budget,$(BUDGET_FAULT)/stray.txt $(BUDGET_REFERENCE_WORKLOAD) 16.3,$(SELF_IDLE) 2.6,$(FAST_RECEPTION) 16.3,$(FAST_IDLE) 2.6,$(BUDGET_FAULT)/stray.result) > $(BUDGET_FAULT)/stray.log,power-budget)
	@grep -h "^power_budget: FAIL" $(BUDGET_FAULT)/stray.log
	$(call expect_failure,$(call power_budget,$(SELF_RECEPTION) 16.3,$(SELF_IDLE) 2.6,$(SELF_RECEPTION) 16.3,$(FAST_IDLE) 2.6,$(BUDGET_FAULT)/grade.txt) > $(BUDGET_FAULT)/grade.log,power-budget)
	@grep -h "^power_budget: FAIL .* is of the standard grade$$" $(BUDGET_FAULT)/grade.log

# ==================================================================
# view checks
# ==================================================================

# The abstract, then each grade's timing views at ss, tt and ff with
# its clk_core period
check_views = python3 scripts/check_views.py --lef $(1) --outline $(REPORTS)/outline.txt \
	--liberty standard $(PERIOD_standard) $(2) --liberty fast $(PERIOD_fast) $(3)

# The hand-off netlist must be the one that the release's layout stage
# wrote, which shows that the views come from that release's database.
check_netlist = if cmp -s $(1) $(FINAL).v; then echo "check_views: $(1) equals $(FINAL).v"; \
	else echo "check_views: FAIL, $(1) is not the netlist of $(FINAL)"; exit 1; fi

check-views: $(HANDOFF)/$(TOP).lef $(REPORTS)/outline.txt $(TIMING_VIEWS) $(TIMING_VIEWS_FAST) $(HANDOFF)/$(TOP).v scripts/check_views.py
	@$(call check_netlist,$(HANDOFF)/$(TOP).v)
	@$(call check_views,$(HANDOFF)/$(TOP).lef,$(TIMING_VIEWS),$(TIMING_VIEWS_FAST))

# An abstract that reaches one edge only and leaves met4 open, a fast
# corner's view that carries the slow clock-to-output, the standard
# grade's views handed off as the fast grade's, a period shorter than
# the views promise, and a hand-off netlist that lacks cells of the
# layout
CHECK_FAULT := $(VIEWS)/fault

check-views-fault: $(HANDOFF)/$(TOP).lef $(REPORTS)/outline.txt $(TIMING_VIEWS) $(TIMING_VIEWS_FAST)
	@mkdir -p $(CHECK_FAULT)
	python3 tests/views/broken_views.py --lef $(HANDOFF)/$(TOP).lef --slow $(HANDOFF)/$(TOP).ss_100C_1v60.lib --output $(CHECK_FAULT)
	$(call expect_failure,$(call check_views,$(CHECK_FAULT)/$(TOP).lef,$(TIMING_VIEWS),$(TIMING_VIEWS_FAST)) > $(CHECK_FAULT)/abstract.log,check-views)
	@grep -h "^check_views: FAIL .* east edge in 0 places" $(CHECK_FAULT)/abstract.log
	@grep -h "^check_views: FAIL no obstruction on met4" $(CHECK_FAULT)/abstract.log
	$(call expect_failure,$(call check_views,$(HANDOFF)/$(TOP).lef,$(filter-out %ff_n40C_1v95.lib,$(TIMING_VIEWS)) $(CHECK_FAULT)/$(TOP).ff_n40C_1v95.lib,$(TIMING_VIEWS_FAST)) > $(CHECK_FAULT)/corner.log,check-views)
	@grep -h "^check_views: FAIL .*ss to tt to ff" $(CHECK_FAULT)/corner.log
	$(call expect_failure,$(call check_views,$(HANDOFF)/$(TOP).lef,$(TIMING_VIEWS),$(TIMING_VIEWS)) > $(CHECK_FAULT)/grade.log,check-views)
	@grep -h "^check_views: FAIL .*not the fast grade's view" $(CHECK_FAULT)/grade.log
	$(call expect_failure,python3 scripts/check_views.py --lef $(HANDOFF)/$(TOP).lef --outline $(REPORTS)/outline.txt \
	  --liberty standard 5.0 $(TIMING_VIEWS) > $(CHECK_FAULT)/period.log,check-views)
	@grep -h "^check_views: FAIL .*minimum period" $(CHECK_FAULT)/period.log
	sed '/telegram_owed\|^ sky130_fd_sc_hd__conb_1 /d' $(HANDOFF)/$(TOP).v > $(CHECK_FAULT)/$(TOP).v
	$(call expect_failure,($(call check_netlist,$(CHECK_FAULT)/$(TOP).v)),check-views)

# ==================================================================
# SDC read-back
# ==================================================================

# Each hand-off SDC is read in a fresh session with the hand-off
# netlist and SPEF and the kit's Liberty of its corner. Its worst
# setup and hold slack must lie within 10 ps of a session that reads
# the project's constraints the same way.
READBACK := $(VIEWS)/readback
READBACK_RESULTS := $(foreach set,$(SDC_SETS),$(foreach corner,$(CORNERS),$(READBACK)/$(set).$(corner).handoff))

.SECONDARY: $(READBACK_RESULTS:.handoff=.flow)

# set and corner (func_fast.ss_100C_1v60), SDC, result, reference
readback = READBACK_NETLIST=$(HANDOFF)/$(TOP).v READBACK_SPEF=$(HANDOFF)/$(TOP).$(word 2,$(subst ., ,$(1))).spef \
	READBACK_SET=$(word 1,$(subst ., ,$(1))) READBACK_MODE=$(call mode_of,$(word 1,$(subst ., ,$(1)))) \
	READBACK_CORNER=$(call corner_of,$(word 2,$(subst ., ,$(1)))) \
	READBACK_SDC=$(2) READBACK_RESULT=$(3) READBACK_REFERENCE=$(4) $(LAYOUT) scripts/sdc_readback.tcl

$(READBACK)/%.flow: $(HANDOFF)/$(TOP).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).spef) $(SDC) scripts/sdc_readback.tcl
	@mkdir -p $(@D)
	@$(call readback,$*,$(SET_SDC_$(word 1,$(subst ., ,$*))),$@,) > $(READBACK)/$*.flow.log 2>&1 \
	  || (tail -20 $(READBACK)/$*.flow.log; exit 1)

$(READBACK)/%.handoff: $(READBACK)/%.flow $(HANDOFF)/$(TOP).%.sdc scripts/sdc_readback.tcl
	@$(call readback,$*,$(HANDOFF)/$(TOP).$*.sdc,$@,$<) > $(READBACK)/$*.handoff.log 2>&1; status=$$?; \
	grep -h "^sdc_readback: FAIL\|against" $(READBACK)/$*.handoff.log || tail -20 $(READBACK)/$*.handoff.log; exit $$status

sdc-readback: $(READBACK_RESULTS)
	@mkdir -p $(REPORTS)
	@cat $(READBACK_RESULTS:.handoff=.handoff.log) | grep -h "against" > $(REPORTS)/sdc_readback.txt
	@echo "sdc_readback: $(words $(READBACK_RESULTS)) hand-off SDCs within 10 ps of the project's constraints"

# An SDC that still calls the helper, one whose port budgets lost
# their reference pins, and the standard grade's func SDC read back
# against the fast grade's constraints
SDC_FAULT := $(VIEWS)/readback-fault

sdc-readback-fault: $(READBACK)/func.ss_100C_1v60.flow $(READBACK)/func_fast.ss_100C_1v60.flow $(HANDOFF)/$(TOP).func.ss_100C_1v60.sdc
	@mkdir -p $(SDC_FAULT)
	python3 tests/sdc/unresolved_budgets.py --sdc $(HANDOFF)/$(TOP).func.ss_100C_1v60.sdc --output $(SDC_FAULT)
	$(call expect_failure,$(call readback,func.ss_100C_1v60,$(SDC_FAULT)/helper.sdc,$(SDC_FAULT)/helper.result,$<) > $(SDC_FAULT)/helper.log 2>&1,sdc-readback)
	@grep -h "^sdc_readback: FAIL" $(SDC_FAULT)/helper.log
	$(call expect_failure,$(call readback,func.ss_100C_1v60,$(SDC_FAULT)/unreferenced.sdc,$(SDC_FAULT)/unreferenced.result,$<) > $(SDC_FAULT)/unreferenced.log 2>&1,sdc-readback)
	@grep -h "^sdc_readback: FAIL\|against" $(SDC_FAULT)/unreferenced.log
	$(call expect_failure,$(call readback,func_fast.ss_100C_1v60,$(HANDOFF)/$(TOP).func.ss_100C_1v60.sdc,$(SDC_FAULT)/grade.result,$(READBACK)/func_fast.ss_100C_1v60.flow) > $(SDC_FAULT)/grade.log 2>&1,sdc-readback)
	@grep -h "^sdc_readback: FAIL\|against" $(SDC_FAULT)/grade.log

# ==================================================================
# integration tables
# ==================================================================

# The figures of the integration notes, regenerated from the hand-off
# of the run given as RUN (for example RUN="run 017 layout")
integration-tables: views sdc-readback $(REPORTS)/power.idle.txt
	$(if $(RUN),,$(error give the run that made the hand-off as RUN))
	python3 scripts/integration_tables.py --handoff $(HANDOFF) --run "$(RUN)" --output doc/generated
