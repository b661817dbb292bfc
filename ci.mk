# ------------------------------------------------------------------
# ci.mk  checks run on every landing
# ------------------------------------------------------------------

SIGNOFF_CONFIG      := signoff/$(TOP).toml
SIGNOFF_CONFIG_FAST := signoff/$(TOP)_fast.toml
SIGNOFF_CORES       ?=
SIGNOFF             := signoff run $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
CI_LOG              := $(BUILD)/ci

CI_STEPS := ci-signoff ci-signoff-fast ci-flow ci-placed ci-equiv ci-early ci-floorplan ci-floorplan-fault ci-pin-order ci-spares-fault ci-hub-fault \
            ci-start-states ci-start-states-fault ci-saturation ci-cases ci-bench ci-units ci-mutants

.PHONY: ci $(CI_STEPS)

# ==================================================================
# all steps
# ==================================================================

# Every step runs even after one has failed, so that a landing shows
# all of its faults at once. The summary gives each step's time.
ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/steps.txt
	@begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=FAIL; fi; \
	  printf "%-20s %-4s %6d s\n" $$step $$verdict $$(( $$(date +%s) - start )) >> $(CI_LOG)/steps.txt; \
	done; \
	printf "%-20s %-4s %6d s\n" total "" $$(( $$(date +%s) - begin )) >> $(CI_LOG)/steps.txt; \
	echo "==== summary"; \
	cat $(CI_LOG)/steps.txt; \
	! grep -q FAIL $(CI_LOG)/steps.txt

# ==================================================================
# function
# ==================================================================

# Each grade's lock, design and bench, the standard grade's with its
# coverage and mutants. Both write to folders of their own, so that a
# landing never empties the folder of a whole sign-off run.
ci-signoff:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_LOG)/signoff/$(TOP)

ci-signoff-fast:
	$(SIGNOFF) $(SIGNOFF_CONFIG_FAST) --only lock,design,bench --out $(CI_LOG)/signoff/$(TOP)_fast

# ==================================================================
# flow through placement from a clean build
# ==================================================================

ci-flow:
	rm -rf $(BUILD)/synth $(BUILD)/lib $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equiv
	$(MAKE) --no-print-directory place

# Constraints of both grades and of shift, and the macros and supplies
# of the placed DEF, which are checked with the flow's constraints
ci-placed:
	@mkdir -p $(CI_LOG)
	@status=0; \
	for sdc in $(GRADE_SDC_standard) $(GRADE_SDC_fast) constraints/shift.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  layout=$$([ $$sdc = $(FLOW_SDC) ] && echo 1 || echo 0); \
	  echo "openroad -exit -no_init scripts/check_placed.tcl ($$mode)"; \
	  CHECK_DEF=$(BUILD)/place/$(TOP).def CHECK_SDC=$$sdc CHECK_LAYOUT=$$layout CHECK_LIB_DIR=$(BUILD)/lib \
	    openroad -exit -no_init scripts/check_placed.tcl > $(CI_LOG)/placed_$$mode.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^note\|^check_placed\|^Error" $(CI_LOG)/placed_$$mode.log || status=1; \
	done; \
	exit $$status

ci-equiv:
	$(MAKE) --no-print-directory equiv-place

# Sign-off reads the SRAM abstracts from the copies with gate area
ci-early: $(SRAM_LEFS)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def

# ==================================================================
# floorplan and scan targets
# ==================================================================

# The outline's figures are those of the utilization check
FLOORPLAN_FIGURES = --die $(OUTLINE_DIE) --utilization $(OUTLINE_UTILIZATION) --hub-groups $(OUTLINE_HUB_GROUPS) \
                    --hub-cells $(OUTLINE_HUB_CELLS)
FLOORPLAN_DEFS    = --placed $(BUILD)/place/$(TOP).def --floorplan $(BUILD)/floorplan/$(TOP).def

ci-floorplan:
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEFS) $(FLOORPLAN_FIGURES)

# The check must fail on a placement with a turned macro and a moved pin.
ci-pin-order:
	$(MAKE) --no-print-directory pin-order pin-order-fault

ci-floorplan-fault:
	python3 tests/floorplan/misplaced.py $(FLOORPLAN_DEFS) --output $(CI_LOG)/misplaced.def $(FLOORPLAN_FIGURES)

# The check must fail on a placement that lacks the hub's spare cluster
# and the western spare groups, with a spare flop on a chain.
ci-spares-fault:
	python3 tests/floorplan/missing_spares.py $(FLOORPLAN_DEFS) --output $(CI_LOG)/missing_spares.def $(FLOORPLAN_FIGURES)

# The check must fail on a hub cluster of release 2.0's eight groups
ci-hub-fault:
	python3 tests/floorplan/small_hub.py $(FLOORPLAN_DEFS) --output $(CI_LOG)/small_hub.def $(FLOORPLAN_FIGURES)

# ==================================================================
# register start states of the RTL
# ==================================================================

ci-start-states:
	$(MAKE) --no-print-directory start-states-rtl

ci-start-states-fault:
	$(MAKE) --no-print-directory start-states-fault

# ==================================================================
# IRQ_STATUS bit 3 proof
# ==================================================================

ci-saturation:
	$(MAKE) --no-print-directory saturation saturation-fault

# ==================================================================
# cases and unit benches
# ==================================================================

ci-cases:
	$(MAKE) --no-print-directory cases-check cases-check-fault cases-cut cases-cut-fault \
	  cases-fast-check cases-fast-check-fault cases-fast-cut cases-fast-cut-fault

# Every run of tb/runs.txt in both grades, the four that sign-off's
# bench has no room for included
ci-bench:
	$(MAKE) --no-print-directory cases-bench cases-bench-fault cases-fast-bench cases-fast-bench-fault

ci-units:
	$(MAKE) --no-print-directory units units-fault

# Runs that must fail on two one-line faults of the RTL
ci-mutants:
	$(MAKE) --no-print-directory mutants-killed mutants-killed-fault
