# ------------------------------------------------------------------
# eco.mk  ECO 1 on the routed release 1.0 database
# ------------------------------------------------------------------

# Release 1.0's sources, constraints and layout scripts stay as they
# are. The ECO applies its patches to a copy of the sources, synthesizes
# the copy, and patches the routed 1.0 database with the new logic.
ECO         := $(BUILD)/eco1
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) tb/$(TOP)_tb.sv tb/runs.txt model/gen_cases.py $(wildcard model/fellhorn/*.py) tests/cases/README.rst
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CASES   := telegram_room

.PHONY: eco1 eco1-sources eco1-synth eco1-patch eco1-layout

eco1:         $(ECO)/final/$(TOP).gds
eco1-sources: $(ECO_SRC)/ready
eco1-synth:   $(ECO)/synth/$(TOP).v
eco1-patch:   $(ECO)/patch/patch.tcl
eco1-layout:  $(ECO)/final/$(TOP).def

# ==================================================================
# patched copy of the sources
# ==================================================================

$(ECO)/src.sha: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(stamp)

# The copy holds every case, so that the patched testbench reads the
# release 1.0 runs and the new ones from one folder.
$(ECO_SRC)/ready: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/fellhorn/__pycache__
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py $(ECO_CASES) > gen_cases.log
	touch $@

# ==================================================================
# synthesis of the copy
# ==================================================================

$(ECO)/synth/inputs.sha: $(ECO)/src.sha $(SDC) tools/synth.tcl FORCE
	$(stamp)

$(ECO)/synth/$(TOP).v: $(ECO)/synth/inputs.sha $(ECO_SRC)/ready
	@rm -rf $(ECO)/synth/stages
	$(SYNTHESIZE) $(TOP) $(ECO)/synth constraints/func.sdc $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 \
	  || (tail -30 $(ECO)/synth/synth.log; exit 1)

# ==================================================================
# patch of the routed database
# ==================================================================

# Connectivity of the routed 1.0 database in its own names
$(ECO)/patch/routed.txt: $(BUILD)/final/$(TOP).def flow/eco_netlist.tcl
	@mkdir -p $(@D)
	ECO_START=$(BUILD)/final/$(TOP).odb ECO_CONNECTIVITY=$@ $(LAYOUT) flow/eco_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)

# Scan outputs are driven by the chains in the routed netlist alone,
# and scan_en and test_mode are low in functional mode.
$(ECO)/patch/patch.tcl: $(ECO)/patch/routed.txt $(ECO)/synth/$(TOP).v flow/eco_patch.py $(SRAM_LEFS)
	python3 flow/eco_patch.py --routed $(ECO)/patch/routed.txt --synthesized $(ECO)/synth/$(TOP).v \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lef $(SRAM_LEFS) \
	  --hold scan_en test_mode --ignore 'scan_out*' --prefix eco1 --tcl $@ --report $(@D)/patch.txt \
	  > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; rm -f $@; exit 1)
	@grep -v "^eco_patch:" $(@D)/patch.log

# ==================================================================
# layout
# ==================================================================

$(ECO)/final/inputs.sha: $(ECO)/patch/patch.tcl $(BUILD)/final/$(TOP).def flow/eco_functional.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(ECO)/final/$(TOP).odb $(ECO)/final/$(TOP).def $(ECO)/final/$(TOP).v &: $(ECO)/final/inputs.sha
	ECO_START=$(BUILD)/final/$(TOP).odb ECO_PATCH=$(ECO)/patch/patch.tcl ECO_OUTPUT=$(ECO)/final \
	  $(LAYOUT) flow/eco_functional.tcl > $(ECO)/final/eco.log 2>&1 || (tail -30 $(ECO)/final/eco.log; exit 1)
	@grep -h "^eco\|^worst slack\|^tns\|DRT-0199\|^Design area" $(ECO)/final/eco.log || true

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).def flow/stream.py
	python3 flow/stream.py --def $< --map $(LAYER_MAP) --lef $(STREAM_LEF) --gds $(STREAM_GDS) --top $(TOP) --output $@ \
	  > $(ECO)/final/stream.log 2>&1 || (tail -20 $(ECO)/final/stream.log; exit 1)
	@grep -h "^stream:" $(ECO)/final/stream.log

# ==================================================================
# the failing case of the ECO
# ==================================================================

# The run that the ECO adds must fail on release 1.0, on its RTL and on
# its final netlist, with the telegram dropped, and pass on the ECO's
# RTL and final netlist. The simulator exits 0 after a failing bench,
# so each run is judged by its own lines.
ECO_CASE := $(ECO)/case
ECO_CASE_RUN := +test=telegram_room

eco_case = $(SIMULATE) fellhorn_mdm_tb $(1) $(ECO_SRC)/tb/fellhorn_mdm_tb.sv $(ECO_CASE_RUN) > $(ECO_CASE)/$(2).log 2>&1; \
	grep "^BENCH" $(ECO_CASE)/$(2).log | sed 's/^/$(2): /'

.PHONY: eco1-case
eco1-case: $(ECO_SRC)/ready $(BUILD)/final/$(TOP).v $(ECO)/final/$(TOP).v
	@mkdir -p $(ECO_CASE)
	@status=0; \
	$(call eco_case,$(BENCH_MODELS) $(RTL),release-1.0-rtl); \
	$(call eco_case,$(SIMULATE_CELLS) $(SRAM_MODELS) $(BUILD)/final/$(TOP).v,release-1.0-netlist); \
	$(call eco_case,$(BENCH_MODELS) $(ECO_RTL),eco1-rtl); \
	$(call eco_case,$(SIMULATE_CELLS) $(SRAM_MODELS) $(ECO)/final/$(TOP).v,eco1-netlist); \
	for view in release-1.0-rtl release-1.0-netlist; do \
	  grep -q "^BENCH FAIL.*(TELEGRAM) was dropped although the room rule protects it" $(ECO_CASE)/$$view.log \
	    || { echo "eco1-case: $$view does not drop the telegram"; status=1; }; \
	done; \
	for view in eco1-rtl eco1-netlist; do \
	  grep -q "^BENCH PASS" $(ECO_CASE)/$$view.log && ! grep -q "^BENCH FAIL" $(ECO_CASE)/$$view.log \
	    || { echo "eco1-case: $$view fails the run"; status=1; }; \
	done; \
	exit $$status

# ==================================================================
# the project's own checks on the ECO
# ==================================================================

ECO_CHECKS := CHECKS=$(ECO)/checks \
	SCAN_NETLIST=$(ECO)/final/$(TOP).v SCAN_FLOW_LOG=$(ECO)/final/eco.log \
	XCHECK_NETLIST=$(ECO)/synth/$(TOP).v XCHECK_RTL=$(ECO_SRC)/rtl \
	START_RTL="$(ECO_RTL)" START_NETLIST=$(ECO)/final/$(TOP).v START_TB=$(ECO_SRC)/tb/$(TOP)_tb.sv \
	START_RUNS=$(ECO_SRC)/tb/runs.txt \
	CLOCK_DESIGN=$(ECO)/final/$(TOP).odb CLOCK_SPEF=$(ECO)/final/$(TOP).ss.spef \
	SRAM_SLEW_FINAL=$(ECO)/final/$(TOP) UTIL_LATER="$(ECO)/final/$(TOP).def" IDLE_RTL="$(ECO_RTL)"

.PHONY: eco1-checks
eco1-checks: $(ECO)/final/$(TOP).def $(ECO)/synth/$(TOP).v $(ECO_SRC)/ready
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

# ==================================================================
# picture of the changed area
# ==================================================================

$(ECO)/final/eco_area.png: $(ECO)/final/$(TOP).def $(BUILD)/final/$(TOP).def flow/eco_picture.py
	python3 flow/eco_picture.py --before $(BUILD)/final/$(TOP).def --after $< \
	  --lef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach sram,$(SRAMS),$(KIT_REF)/sky130_sram_macros/lef/$(sram).lef) \
	  --output $@

.PHONY: eco1-picture
eco1-picture: $(ECO)/final/eco_area.png
