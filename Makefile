# ------------------------------------------------------------------
# Makefile  synthesis and layout of fellhorn_mdm
# ------------------------------------------------------------------

TOP   := fellhorn_mdm
BUILD := build

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/standard.sdc constraints/fast.sdc constraints/func.sdc constraints/shift.sdc constraints/fellhorn_mdm.sdc

# One layout serves both grades. Synthesis maps at the standard
# grade's period, because at the fast one it added 2,399 cells and
# broke the 48,000-cell ceiling. The layout is timed and repaired at
# the fast grade's period, the shorter of the two.
FLOW_SDC  := constraints/fast.sdc
PIN_TABLE := tests/pins/release_3.0.txt
SYNTH_SDC := constraints/standard.sdc

# Units kept apart in synthesis, so that cells can be counted by unit
SYNTH_KEEP := frontend capture correlator_bank detector decoder transmit control host_bridge
export SYNTH_KEEP

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram).lef)
CELL_VIEW := $(BUILD)/lib/sky130_fd_sc_hd.lef

include tools/tools.mk

export BUILD_DIR := $(BUILD)
export SDC_FUNC  := $(FLOW_SDC)
export FLOW_THREADS

.PHONY: synth floorplan place trial cts route eco final gds views pictures FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place:     $(BUILD)/place/$(TOP).odb
trial:     $(BUILD)/trial/hottest.txt
cts:       $(BUILD)/cts/$(TOP).odb
route:     $(BUILD)/route/$(TOP).odb
eco:       $(BUILD)/eco/$(TOP).odb
final:     $(BUILD)/final/$(TOP).odb
gds:       $(BUILD)/final/$(TOP).gds $(SRAM_LEFS)

# ==================================================================
# content hashes
# ==================================================================

# A stage reruns when the content of its inputs changes, not their
# dates. Each stamp holds one hash over the names and contents of the
# stage's inputs, and is rewritten only when that hash changes. The
# hash goes to a file of the shell's own, because make signoff runs
# several makes side by side, and they share the stamps.
define stamp
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ $(if $(STAMP_EXTRA),echo "$(STAMP_EXTRA)";) for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# The synthesis stamp also holds the name of the grade's constraints
$(BUILD)/synth/inputs.sha: STAMP_EXTRA = $(SYNTH_SDC)
$(BUILD)/synth/inputs.sha: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(stamp)

LAYOUT_SCRIPTS := flow/setup.tcl tools/hooks.tcl $(SDC) $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_VIEW)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/pin_order.tcl $(PIN_TABLE) flow/pdn.tcl flow/scan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(TOP).def flow/place.tcl flow/spares.tcl flow/scan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).def flow/cts.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/trial/inputs.sha: $(BUILD)/place/$(TOP).def flow/trial.tcl scripts/trial_map.py scripts/path_classes.py $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).def flow/route.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).def $(BUILD)/eco/antenna.rpt $(BUILD)/eco/leaves.txt flow/eco.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(TOP).def flow/finish.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

# ==================================================================
# SRAM timing views
# ==================================================================

# Run-time copies in which the address and mask pins take the 0.5 ns
# slew limit of the macros' other inputs in place of 0.04 ns, which no
# cell meets and which would stop repair.
$(BUILD)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@

# Run-time copies that give every SRAM input the gate area of a small
# cell's input, so that the antenna checks see the wires into them.
$(BUILD)/lib/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef Makefile
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Run-time copy of the cell views in which the antenna diode has no
# gate area. The router's checks would count it as gate beside its
# diffusion and pass a net that sign-off, counting the diffusion alone,
# fails.
$(CELL_VIEW): $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef Makefile
	@mkdir -p $(@D)
	sed '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@

# ==================================================================
# stages
# ==================================================================

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(TOP) $(BUILD)/synth $(SYNTH_SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log || true
	@awk '/^  sky130_/ { name = $$2; sub(/^\\/, "", name); split(name, part, "."); unit = (name ~ /^_/) ? "top" : part[1]; count[unit]++; total++ } \
	  END { for (unit in count) printf "%-28s %7d\n", unit, count[unit]; printf "%-28s %7d\n", "total", total }' $@ | sort -k2 -rn > $(BUILD)/synth/cells_by_unit.txt

$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).def &: $(BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan/floorplan.log; exit 1)
	@grep -h "^floorplan:\|utilization" $(BUILD)/floorplan/floorplan.log || true

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def &: $(BUILD)/place/inputs.sha
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -30 $(BUILD)/place/place.log; exit 1)
	@grep -h "^scan:\|^worst slack\|^tns" $(BUILD)/place/place.log || true

$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def &: $(BUILD)/cts/inputs.sha
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -30 $(BUILD)/cts/cts.log; exit 1)
	@grep -h "CTS-0901\|^worst slack\|^tns" $(BUILD)/cts/cts.log || true
	@CLOCK_DESIGN=$(BUILD)/cts/$(TOP).odb CLOCK_LIB_DIR=$(BUILD)/lib CLOCK_SDC=$(FLOW_SDC) \
	  $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/cts/clock_report.txt 2>&1 || true
	@grep -h "^Arrival at gate_decoder\|^Earliest gate\|^Latest gate, far\|^Insertion" $(BUILD)/cts/clock_report.txt

$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def $(BUILD)/route/$(TOP).v &: $(BUILD)/route/inputs.sha
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -30 $(BUILD)/route/route.log; exit 1)
	@grep -h "^global route:\|^detailed route:\|^worst slack\|^tns\|GRT-0096\|DRT-0199" $(BUILD)/route/route.log || true

# Global route of the placement alone, with the loads of each half
# and each unit's hottest area on a congestion map
$(BUILD)/trial/hottest.txt $(BUILD)/trial/congestion.png $(BUILD)/trial/paths.txt &: $(BUILD)/trial/inputs.sha
	TRIAL_DB=$(BUILD)/place/$(TOP).odb TRIAL_OUTPUT=$(BUILD)/trial $(LAYOUT) flow/trial.tcl > $(BUILD)/trial/trial.log 2>&1 \
	  || (tail -30 $(BUILD)/trial/trial.log; exit 1)
	python3 scripts/trial_map.py --loads $(BUILD)/trial/loads.txt --cells $(BUILD)/trial/cells.txt \
	  --picture $(BUILD)/trial/congestion.png --report $(BUILD)/trial/hottest.txt > /dev/null
	python3 scripts/path_classes.py $(BUILD)/trial/paths.tsv --margin 1500 --title "worst paths of the trial at $(FLOW_SDC)" \
	  > $(BUILD)/trial/paths.txt
	@grep -h "^trial:\|GRT-9010\|GRT-9011" $(BUILD)/trial/trial.log
	@cat $(BUILD)/trial/hottest.txt

# Antenna check of the routed layout, whose misses the ECO mends
$(BUILD)/eco/antenna.rpt: $(BUILD)/route/$(TOP).def flow/antenna.tcl $(SRAM_LEFS) $(CELL_VIEW)
	@mkdir -p $(@D)
	ANTENNA_DEF=$< ANTENNA_REPORT=$@ ANTENNA_CELL_LEF=$(CELL_VIEW) ANTENNA_MACRO_LEFS="$(SRAM_LEFS)" $(ANTENNA_CHECK) flow/antenna.tcl > $(@D)/antenna.log 2>&1 \
	  || (tail -20 $(@D)/antenna.log; rm -f $@; exit 1)
	@grep -h "^antenna:" $(@D)/antenna.log

$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def &: $(BUILD)/eco/inputs.sha
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	@grep -h "^eco\|^worst slack\|^tns\|DRT-0199" $(BUILD)/eco/eco.log || true

$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v &: $(BUILD)/final/inputs.sha
	$(LAYOUT) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || (tail -30 $(BUILD)/final/finish.log; exit 1)
	@grep -h "^final:\|^worst slack\|^tns\|^wiring faults\|^Design area" $(BUILD)/final/finish.log || true

# ==================================================================
# GDS
# ==================================================================

KIT_REF    := $(PDK_ROOT)/sky130A/libs.ref
LAYER_MAP  := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
STREAM_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
              $(foreach sram,$(SRAMS),$(KIT_REF)/sky130_sram_macros/lef/$(sram).lef)
STREAM_GDS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT_REF)/sky130_sram_macros/gds/$(sram).gds)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/stream.py
	python3 flow/stream.py --def $< --map $(LAYER_MAP) --lef $(STREAM_LEF) --gds $(STREAM_GDS) --top $(TOP) --output $@ \
	  > $(BUILD)/final/stream.log 2>&1 || (tail -20 $(BUILD)/final/stream.log; exit 1)
	@grep -h "^stream:" $(BUILD)/final/stream.log

include views.mk
include leaf.mk

# ==================================================================
# abstract against release 3.0
# ==================================================================

# The outline and every pin shape of the abstract equal release 3.0's,
# whose table was written from its hand-off abstract and places the pins
# in the floorplan

.PHONY: pins-check pins-check-fault

pins-check: $(HANDOFF)/$(TOP).lef
	python3 scripts/pin_table.py --lef $< --against $(PIN_TABLE)

pins-check-fault: $(HANDOFF)/$(TOP).lef
	@mkdir -p $(BUILD)/checks/pins
	sed '/PIN clk_core/,/END clk_core/s/RECT  79.28 0 79.42/RECT  79.74 0 79.88/' $< > $(BUILD)/checks/pins/moved_clk_core.lef
	! cmp -s $< $(BUILD)/checks/pins/moved_clk_core.lef
	@if python3 scripts/pin_table.py --lef $(BUILD)/checks/pins/moved_clk_core.lef --against $(PIN_TABLE); then \
	  echo "pins-check: passed a bad input"; exit 1; else echo "pins-check: failed on the bad input, as it must"; fi

# ==================================================================
# sign-off
# ==================================================================

SIGNOFF_THREADS := 8
SIGNOFF_FLAGS   :=

.PHONY: signoff test d10

# The whole sign-off run of both grades on the one layout, with the
# hand-off views and the clock stage's power budget built beside it, and
# the outline trial, then each grade's idle power goal and the project's
# own checks. Sign-off reads none of the views. Every step runs even
# after one has failed, so that a run shows all its misses.
# An idle configuration is judged on its power goal, with the bench and
# placement figures that its inherited goals read.
GRADES := $(TOP) $(TOP)_fast

signoff: gds
	@status=0; \
	mkdir -p $(BUILD)/handoff; \
	$(MAKE) --no-print-directory views > $(BUILD)/handoff/views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory power-budget > $(BUILD)/cts/power_budget.log 2>&1 & budget=$$!; \
	$(MAKE) --no-print-directory trial > $(BUILD)/trial.log 2>&1 || { tail -20 $(BUILD)/trial.log; status=1; }; \
	for grade in $(GRADES); do \
	  signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$$grade.toml || status=1; \
	  signoff run -j $(SIGNOFF_THREADS) signoff/$${grade}_idle.toml --only bench,placement,power,goals \
	    --out $(BUILD)/signoff/$$grade-idle || status=1; \
	done; \
	wait $$views || { tail -20 $(BUILD)/handoff/views.log; status=1; }; \
	wait $$budget || status=1; cat $(BUILD)/cts/power_budget.log; \
	$(MAKE) --no-print-directory -k checks views-check pins-check || status=1; \
	$(MAKE) --no-print-directory d10 d10-fast || status=1; \
	exit $$status

test:
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --only lock,design,bench --out $(BUILD)/signoff/$$grade-test || exit 1; \
	done

# ==================================================================
# long run at the service decimation
# ==================================================================

D10 := $(BUILD)/d10
BENCH_MODELS := $(foreach sram,$(SRAMS),tb/models/$(sram).v) tb/models/sky130_fd_sc_hd__sdlclkp_4.v

# The testbench reads its cases from this folder, as design.json's bench
# defines it
BENCH_DEFINE := -DCASES_FOLDER='"tests/cases"'

D10_RTL ?= $(RTL)

$(D10)/bench: $(D10_RTL) tb/fellhorn_mdm_tb.sv $(BENCH_MODELS)
	@mkdir -p $(D10)
	verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal \
	  $(BENCH_DEFINE) -Mdir $(D10)/obj -o ../bench tb/fellhorn_mdm_tb.sv $(D10_RTL) $(BENCH_MODELS) > $(D10)/build.log 2>&1 \
	  || (tail -20 $(D10)/build.log; exit 1)

# The simulator exits 0 after a failing testbench too, so the run
# passes only on the bench's own pass line.
d10: $(D10)/bench
	$(D10)/bench +test=service > $(D10)/service.log 2>&1; \
	grep "^FIGURE\|^BENCH" $(D10)/service.log; \
	grep -q "^BENCH PASS" $(D10)/service.log

# ==================================================================
# pictures and early checks
# ==================================================================

$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1
	convert $@ -resize 900x -colors 32 $@

pictures: $(BUILD)/floorplan/$(TOP).png $(BUILD)/place/$(TOP).png $(BUILD)/cts/$(TOP).png $(BUILD)/route/$(TOP).png

# Spare groups over the final layout, one marker a group
$(BUILD)/final/spares.png: $(BUILD)/final/$(TOP).def flow/spare_picture.py
	python3 flow/spare_picture.py --def $< --lef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(foreach sram,$(SRAMS),$(KIT_REF)/sky130_sram_macros/lef/$(sram).lef) --output $@
	convert $@ -resize 900x -colors 32 $@

.PHONY: spare-picture
spare-picture: $(BUILD)/final/spares.png

.PHONY: early
early: $(BUILD)/place/$(TOP).def $(SRAM_LEFS)
	$(CHECK_EARLY) $<
include ci.mk
include checks.mk
