# ------------------------------------------------------------------
# eco.mk  functional ECO on the routed database
# ------------------------------------------------------------------

# The released sources, constraints and layout scripts stay as they
# are. An ECO's RTL and test changes are patches in eco/, which make
# applies to a copy of the sources; the copy is synthesized, and the
# routed database is patched with the new logic. With no patch in eco/
# the targets below have nothing to apply.
ECO         := $(BUILD)/functional_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) tb/$(TOP)_tb.sv tb/runs.txt model/gen_cases.py $(wildcard model/fellhorn/*.py) tests/cases/README.rst
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CASES   ?=
ECO_PREFIX  ?= eco

.PHONY: functional-eco functional-eco-sources functional-eco-synth functional-eco-patch functional-eco-layout

functional-eco:         $(ECO)/final/$(TOP).gds
functional-eco-sources: $(ECO_SRC)/ready
functional-eco-synth:   $(ECO)/synth/$(TOP).v
functional-eco-patch:   $(ECO)/patch/patch.tcl
functional-eco-layout:  $(ECO)/final/$(TOP).def

# ==================================================================
# patched copy of the sources
# ==================================================================

$(ECO)/src.sha: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(stamp)

# The copy holds every case, so that a patched testbench reads the
# released runs and the new ones from one folder.
$(ECO_SRC)/ready: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/fellhorn/__pycache__
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	$(if $(ECO_CASES),cd $(ECO_SRC) && python3 model/gen_cases.py $(ECO_CASES) > gen_cases.log)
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

# Connectivity of the routed database in its own names
$(ECO)/patch/routed.txt: $(BUILD)/final/$(TOP).def flow/eco_netlist.tcl
	@mkdir -p $(@D)
	ECO_START=$(BUILD)/final/$(TOP).odb ECO_CONNECTIVITY=$@ $(LAYOUT) flow/eco_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)

# Scan outputs are driven by the chains in the routed netlist alone,
# and scan_en and test_mode are low in functional mode.
$(ECO)/patch/patch.tcl: $(ECO)/patch/routed.txt $(ECO)/synth/$(TOP).v flow/eco_patch.py $(SRAM_LEFS)
	python3 flow/eco_patch.py --routed $(ECO)/patch/routed.txt --synthesized $(ECO)/synth/$(TOP).v \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lef $(SRAM_LEFS) \
	  --hold scan_en test_mode --ignore 'scan_out*' --prefix $(ECO_PREFIX) --tcl $@ --report $(@D)/patch.txt \
	  > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; rm -f $@; exit 1)
	@grep -v "^eco_patch:" $(@D)/patch.log

# ==================================================================
# layout
# ==================================================================

$(ECO)/final/inputs.sha: $(ECO)/patch/patch.tcl $(BUILD)/final/$(TOP).def flow/eco_functional.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(ECO)/final/$(TOP).odb $(ECO)/final/$(TOP).def $(ECO)/final/$(TOP).v &: $(ECO)/final/inputs.sha
	ECO_START=$(BUILD)/final/$(TOP).odb ECO_PREFIX=$(ECO_PREFIX) ECO_PATCH=$(ECO)/patch/patch.tcl ECO_OUTPUT=$(ECO)/final \
	  $(LAYOUT) flow/eco_functional.tcl > $(ECO)/final/eco.log 2>&1 || (tail -30 $(ECO)/final/eco.log; exit 1)
	@grep -h "^eco\|^worst slack\|^tns\|DRT-0199\|^Design area" $(ECO)/final/eco.log || true

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).def flow/stream.py
	python3 flow/stream.py --def $< --map $(LAYER_MAP) --lef $(STREAM_LEF) --gds $(STREAM_GDS) --top $(TOP) --output $@ \
	  > $(ECO)/final/stream.log 2>&1 || (tail -20 $(ECO)/final/stream.log; exit 1)
	@grep -h "^stream:" $(ECO)/final/stream.log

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

.PHONY: functional-eco-checks
functional-eco-checks: $(ECO)/final/$(TOP).def $(ECO)/synth/$(TOP).v $(ECO_SRC)/ready
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

# ==================================================================
# picture of the changed area
# ==================================================================

$(ECO)/final/eco_area.png: $(ECO)/final/$(TOP).def $(BUILD)/final/$(TOP).def flow/eco_picture.py
	python3 flow/eco_picture.py --before $(BUILD)/final/$(TOP).def --after $< \
	  --lef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach sram,$(SRAMS),$(KIT_REF)/sky130_sram_macros/lef/$(sram).lef) \
	  --output $@

.PHONY: functional-eco-picture
functional-eco-picture: $(ECO)/final/eco_area.png
