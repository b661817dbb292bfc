# ------------------------------------------------------------------
# tools.mk  tool commands behind the make targets
# ------------------------------------------------------------------

# Threads are pinned so that runs repeat exactly.
FLOW_THREADS ?= 8

SYNTHESIZE = SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl
LAYOUT     = laypnr -exit -no_init
PICTURE    = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
CHECK_EARLY = signoff run signoff/fellhorn_mdm.toml --early

export FLOW_HOOKS := $(CURDIR)/tools/hooks.tcl

# ==================================================================
# equivalence of the synthesized netlist with the RTL
# ==================================================================

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder on files one level down.
EQUIV_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(BUILD)/equiv/synth.yaml: $(BUILD)/synth/$(TOP).v $(SRAM_LIBS)
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	   echo "  - ['synth/$(TOP).v', 'synth/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: ['$(EQUIV_CELLS)'$(foreach sram,$(SRAMS),, 'lib/$(sram).lib')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_fe', 'clk_host']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['synth/stages']"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: 900"; } > $@

.PHONY: equiv
equiv: $(BUILD)/equiv/synth.yaml
	cd $(realpath $(BUILD)) && eqcheck --config equiv/synth.yaml > equiv/synth.log 2>&1; status=$$?; tail -1 equiv/synth.log; exit $$status
