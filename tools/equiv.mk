# ------------------------------------------------------------------
# equiv.mk  equivalence of the netlists with the RTL
# ------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder on files one level down.
# The placed and final netlists are proved with scan_en held low and
# without the scan outputs, which the RTL ties low.
EQUIV_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_LIBS  := ['$(EQUIV_CELLS)'$(foreach sram,$(SRAMS),, 'lib/$(sram).lib')]

# Each proof takes under a minute. The budget stops a job that finds
# no answer well inside the time of a CI run.
EQUIV_BUDGET ?= 300
EQUIV_HINTS  := synth/stages
EQUIV_TOP     = $(TOP)
EQUIV_CLOCKS  = clk_core clk_fe clk_host

comma := ,

# ==================================================================
# jobs
# ==================================================================

define equiv_job
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['$(1)', '$(1).boxes']"; \
	   echo "  - ['$(2)', '$(1).boxes']"; \
	   echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	   echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	   echo "liberty_files: $(EQUIV_LIBS)"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_CLOCKS)))]"; \
	   echo "control_rule: off"; \
	   $(if $(EQUIV_HINTS),echo "hints: ['$(EQUIV_HINTS)']";) \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	   $(3) } > $@
endef

scan_outputs_removed = sed -e '/^    scan_in,$$/{N;s/scan_in,\n    scan_out);/scan_in);/}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(1) > $(2)

$(BUILD)/equiv/synth.yaml: $(BUILD)/synth/$(TOP).v $(SRAM_LIBS)
	$(call equiv_job,synth/reference.v,synth/$(TOP).v,)

$(BUILD)/equiv/place/reference.v: $(BUILD)/synth/inputs.sha $(SRAM_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) --lib $(EQUIV_CELLS) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out -o $@ $(RTL) > $(@D)/reference.log 2>&1

$(BUILD)/equiv/place/$(TOP).v: $(BUILD)/place/$(TOP).odb
	@mkdir -p $(@D)
	$(call scan_outputs_removed,$(BUILD)/place/$(TOP).v,$@)

$(BUILD)/equiv/place.yaml: $(BUILD)/equiv/place/reference.v $(BUILD)/equiv/place/$(TOP).v
	$(call equiv_job,equiv/place/reference.v,equiv/place/$(TOP).v,echo "constants: {scan_en: 0}";)

# The final netlist, against the reference of the placed one
$(BUILD)/equiv/final/$(TOP).v: $(BUILD)/final/$(TOP).v
	@mkdir -p $(@D)
	$(call scan_outputs_removed,$<,$@)

$(BUILD)/equiv/final.yaml: $(BUILD)/equiv/place/reference.v $(BUILD)/equiv/final/$(TOP).v
	$(call equiv_job,equiv/place/reference.v,equiv/final/$(TOP).v,echo "constants: {scan_en: 0}";)

# ==================================================================
# proofs
# ==================================================================

# Logs of the reference writers, relative to the build folder
EQUIV_REFERENCE_LOG_synth := synth/synth.log
EQUIV_REFERENCE_LOG_place := equiv/place/reference.log
EQUIV_REFERENCE_LOG_final := equiv/place/reference.log

# A read past the end of an array (SV-276) is x in the reference, and
# a netlist that powers up where the read is taken cannot match every
# value of it. Such warnings are shown beside a failed verdict.
.PHONY: equiv equiv-synth equiv-place equiv-final
equiv: equiv-synth equiv-place

equiv-synth equiv-place equiv-final: equiv-%: $(BUILD)/equiv/%.yaml
	@cd $(realpath $(BUILD)) && start=$$(date +%s); \
	eqcheck --config equiv/$*.yaml > equiv/$*.log 2>&1; status=$$?; \
	echo "equiv-$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	tail -1 equiv/$*.log | cut -c1-160; \
	if [ $$status -ne 0 ]; then \
	  grep -h "diagnosis: suspect" equiv/$*.log | head -5; \
	  grep -h "SV-276\|SV-277" $(EQUIV_REFERENCE_LOG_$*) | sort -u; \
	fi; \
	exit $$status
