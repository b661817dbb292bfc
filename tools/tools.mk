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
# equivalence with the RTL
# ==================================================================

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder on files one level down.
# The placed netlist is proved with scan_en held low and without the
# scan outputs, which the RTL ties low.
EQUIV_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_LIBS  := ['$(EQUIV_CELLS)'$(foreach sram,$(SRAMS),, 'lib/$(sram).lib')]

define equiv_job
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['$(1)', '$(1).boxes']"; \
	   echo "  - ['$(2)', '$(1).boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: $(EQUIV_LIBS)"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_fe', 'clk_host']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['synth/stages']"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   $(3) } > $@
endef

$(BUILD)/equiv/synth.yaml: $(BUILD)/synth/$(TOP).v $(SRAM_LIBS)
	$(call equiv_job,synth/reference.v,synth/$(TOP).v,)

$(BUILD)/equiv/place/reference.v: $(BUILD)/synth/inputs.sha $(SRAM_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) --lib $(EQUIV_CELLS) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out -o $@ $(RTL) > $(@D)/reference.log 2>&1

$(BUILD)/equiv/place/$(TOP).v: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(@D)
	sed -e '/^    scan_in,$$/{N;s/scan_in,\n    scan_out);/scan_in);/}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(BUILD)/place/$(TOP).v > $@

$(BUILD)/equiv/place.yaml: $(BUILD)/equiv/place/reference.v $(BUILD)/equiv/place/$(TOP).v
	$(call equiv_job,equiv/place/reference.v,equiv/place/$(TOP).v,echo "constants: {scan_en: 0}";)

.PHONY: equiv equiv-synth equiv-place
equiv: equiv-synth equiv-place

equiv-synth equiv-place: equiv-%: $(BUILD)/equiv/%.yaml
	cd $(realpath $(BUILD)) && eqcheck --config equiv/$*.yaml > equiv/$*.log 2>&1; status=$$?; tail -1 equiv/$*.log | cut -c1-160; exit $$status
