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
# release 2.0 against release 1.1
# ==================================================================

# Release 1.1's function: the folded sources before the local clock
# gates were added
RELEASE_BASE ?= 6199f8d

RELEASE_EQUIV := $(BUILD)/equiv/release
RELEASE_FAULT := $(BUILD)/equiv/release-fault
RELEASE_PATCH := tests/equiv/dropped_load.patch

# The final netlist is proved against the current sources (the job
# final above), and every source file that differs from release 1.1
# is proved against its release 1.1 text, one unit for each module
# that it declares. A unit is read with all sources of its own
# release, so that its submodules come along, and with the clock
# gates read as the enables of their flops. --modules-apart refuses
# any path between modules other than their ports, so that the units
# add up to the design.
RELEASE_CHANGED := $(sort $(shell git diff --name-only $(RELEASE_BASE) -- rtl/ 2> /dev/null) \
                          $(shell git ls-files --others --exclude-standard -- rtl/ 2> /dev/null))

release_modules = $(if $(wildcard $(1)),$(shell sed -n 's/^module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $(1)))

RELEASE_UNITS  := $(sort $(foreach file,$(RELEASE_CHANGED),$(call release_modules,$(file))))
RELEASE_COVERS := $(foreach file,$(RELEASE_CHANGED),$(addprefix $(file):,$(call release_modules,$(file))))

# The longest unit proof (host_bridge) takes about 25 s on four threads.
RELEASE_UNIT_BUDGET ?= 120

RELEASE_READ := --lib $(EQUIV_CELLS) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --modules-apart
RELEASE_LEF  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Clocks by unit, clk where none is listed
RELEASE_CLOCKS_fellhorn_mdm := clk_core clk_fe clk_host
RELEASE_CLOCKS_frontend     := clk_fe
RELEASE_CLOCKS_host_bridge  := clk_host clk_core gclk_decoder
RELEASE_CLOCKS_async_fifo   := write_clk storage_clk read_clk
RELEASE_CLOCKS_capture      := clk free_clock
RELEASE_CLOCKS_decoder      := clk free_clock
RELEASE_CLOCKS_detector     := clk free_clock

# Ports that only release 2.0 has are tied in the candidate copy: the
# scan enable of the local gates low, and the capture buffers' macro
# clock to the clock that release 1.1 gives the macro.
RELEASE_TIES              := scan_enable=0
RELEASE_TIES_sram_32x512  := macro_clock=clk

# The top is proved with its units as boxes, which their own proofs
# cover. The new scan pins of the boxes are dropped from the copy,
# because they are wired to scan_en, which the job holds low as the
# unit proofs hold scan_enable.
RELEASE_BOXES_fellhorn_mdm     := frontend capture correlator_bank detector decoder transmit control host_bridge
RELEASE_CONSTANTS_fellhorn_mdm := scan_en: 0

# The capture buffers' macros are compared at their pins, and a clock
# gate in front of a macro's clock pin cannot be read as an enable, so
# these gates are held open in the copy and stay unproved. The bench
# runs below read the capture buffers, and every one of them loses
# words if a gate misses a write or a read.
RELEASE_OPEN_capture := gate_capture_buffer0 gate_capture_buffer1
RELEASE_OPEN_RUNS    := workload same_word missing_jammed overrun

# Capture differs from release 1.1 in some power-up states that no
# reset reaches, so its proof starts from a reset with one round of
# every clock.
RELEASE_RESET_capture := rst_n

# Gate whose enable the fault's patch cuts, and its unit
RELEASE_FAULT_UNIT := control_registers
RELEASE_FAULT_GATE := gate_config
RELEASE_FAULT_UNITS := $(sort $(RELEASE_FAULT_UNIT) \
                        $(foreach file,$(shell sed -n 's,^+++ b/\([^[:space:]]*\).*,\1,p' $(RELEASE_PATCH)),$(call release_modules,$(file))))

# Sources of release 1.1
$(RELEASE_EQUIV)/base.sha: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify $(RELEASE_BASE)^{commit} > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_EQUIV)/base/ready: $(RELEASE_EQUIV)/base.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_BASE) rtl | tar -x -C $(@D)
	touch $@

# Sources with the fault
$(RELEASE_FAULT)/rtl/ready: $(RTL) $(RELEASE_PATCH)
	rm -rf $(@D)
	mkdir -p $(RELEASE_FAULT)
	cp -r rtl $(RELEASE_FAULT)/
	patch -s -d $(RELEASE_FAULT) -p1 < $(RELEASE_PATCH)
	touch $@

# References, netlists and candidate copies
release_boxes = $(if $(RELEASE_BOXES_$(1)),--boxes-by-parameters $(addprefix --blackbox ,$(RELEASE_BOXES_$(1))))

$(RELEASE_EQUIV)/units/%/reference.v: $(RELEASE_EQUIV)/base/ready $(SRAM_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top $* $(RELEASE_READ) $(call release_boxes,$*) -o $@ $(RELEASE_EQUIV)/base/rtl/*.sv \
	  > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)

release_synth = gatesyn --top $(1) $(RELEASE_READ) $(call release_boxes,$(1)) --lef $(RELEASE_LEF) --threads $(FLOW_THREADS) \
	--same-polarity -o $@ $(2) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(RELEASE_EQUIV)/units/%/netlist.v: $(RTL) $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call release_synth,$*,$(RTL))

$(RELEASE_FAULT)/units/%/netlist.v: $(RELEASE_FAULT)/rtl/ready $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call release_synth,$*,$(RELEASE_FAULT)/rtl/*.sv)

# A tie applies where the copy has the port, and a gate that is not
# found stops the copy.
release_copy = TIES="$(RELEASE_TIES) $(RELEASE_TIES_$(1))" OPEN="$(RELEASE_OPEN_$(1))" BOXES="$(RELEASE_BOXES_$(1))" perl -0pe ' \
	for my $$tie (split " ", $$ENV{TIES}) { \
	  my ($$port, $$value) = split /=/, $$tie; \
	  $$value = "1\x27b$$value" if $$value =~ /^[01]$$/; \
	  next unless s/^(module\s+\w+\s*\([^;]*?)\b\Q$$port\E\s*,\s*/$$1/m \
	           or s/^(module\s+\w+\s*\([^;]*?)\s*,\s*\b\Q$$port\E\b(?=\s*\))/$$1/m; \
	  s/^(\s*)input\s+\Q$$port\E;/$$1wire $$port;\n$$1assign $$port = $$value;/m or die "no input $$port\n"; \
	} \
	for my $$gate (split " ", $$ENV{OPEN}) { \
	  s/(\\\Q$$gate\E\.u_cell\s*\([^;]*?\.GATE\()[^)]*\)/$${1}1\x27b1)/ or die "no clock gate $$gate\n"; \
	} \
	if ($$ENV{BOXES} =~ /\S/) { \
	  s/\.scan_enable\(scan_en\),\s*//g; \
	  s/,\s*\.scan_enable\(scan_en\)(?=\s*\))//g; \
	}' $(2) > $(3)

$(RELEASE_EQUIV)/units/%/candidate.v: $(RELEASE_EQUIV)/units/%/netlist.v
	$(call release_copy,$*,$<,$@)

$(RELEASE_FAULT)/units/%/candidate.v: $(RELEASE_FAULT)/units/%/netlist.v
	$(call release_copy,$*,$<,$@)

# Jobs
release_keys = \
	echo "clock_gates: as_enables"; \
	$(if $(RELEASE_CONSTANTS_$(1)),echo "constants: {$(RELEASE_CONSTANTS_$(1))}";) \
	$(if $(RELEASE_RESET_$(1)),echo "reset: {$(RELEASE_RESET_$(1)): 0}"; echo "reset_cycles: 2"; echo "settle_on: each_clock";)

$(RELEASE_EQUIV)/units/%.yaml $(RELEASE_FAULT)/units/%.yaml: EQUIV_HINTS :=
$(RELEASE_EQUIV)/units/%.yaml $(RELEASE_FAULT)/units/%.yaml: EQUIV_BUDGET = $(RELEASE_UNIT_BUDGET)
$(RELEASE_EQUIV)/units/%.yaml $(RELEASE_FAULT)/units/%.yaml: EQUIV_TOP = $*
$(RELEASE_EQUIV)/units/%.yaml $(RELEASE_FAULT)/units/%.yaml: EQUIV_CLOCKS = $(or $(RELEASE_CLOCKS_$*),clk)

$(RELEASE_EQUIV)/units/%.yaml: $(RELEASE_EQUIV)/units/%/reference.v $(RELEASE_EQUIV)/units/%/candidate.v
	$(call equiv_job,equiv/release/units/$*/reference.v,equiv/release/units/$*/candidate.v,$(call release_keys,$*))

$(RELEASE_FAULT)/units/%.yaml: $(RELEASE_EQUIV)/units/%/reference.v $(RELEASE_FAULT)/units/%/candidate.v
	$(call equiv_job,equiv/release/units/$*/reference.v,equiv/release-fault/units/$*/candidate.v,$(call release_keys,$*))

# The jobs' inputs are named, so that make keeps them and builds any
# that is missing.
RELEASE_INPUTS       := $(foreach unit,$(RELEASE_UNITS),$(addprefix $(RELEASE_EQUIV)/units/$(unit),.yaml /reference.v /netlist.v /candidate.v))
RELEASE_FAULT_INPUTS := $(foreach unit,$(RELEASE_FAULT_UNITS),$(RELEASE_FAULT)/units/$(unit).yaml $(RELEASE_EQUIV)/units/$(unit)/reference.v \
                          $(addprefix $(RELEASE_FAULT)/units/$(unit)/,netlist.v candidate.v))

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
.PHONY: equiv equiv-synth equiv-place equiv-final equiv-release equiv-release-fault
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

# One line for each proof, with its verdict, exit code and time. The
# first argument is the job's path without .yaml.
release_prove = prove() { \
	  start=$$(date +%s); \
	  eqcheck --config $$1.yaml > $$1.log 2>&1; status=$$?; \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $$1.log | tail -1); \
	  printf "%s: %-36s %-16s exit %s after %3d s\n" "$$2" "$$3" "$${verdict:-no verdict}" $$status $$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ]; then grep -h "diagnosis: suspect" $$1.log | head -3 | cut -c1-200; fi; \
	  return $$status; \
	}

# Every changed file must be covered by a unit, and every proof must
# end in exit 0.
equiv-release: $(BUILD)/equiv/final.yaml $(RELEASE_INPUTS)
	@changed=$$(git diff --name-only $(RELEASE_BASE) -- rtl/ && git ls-files --others --exclude-standard -- rtl/) \
	  || { echo "equiv-release: no list of the files changed since $(RELEASE_BASE)"; exit 1; }; \
	failed=0; \
	[ -n "$$changed" ] || { echo "equiv-release: no file changed since $(RELEASE_BASE)"; failed=1; }; \
	for file in $$changed; do \
	  case " $(RELEASE_COVERS) " in \
	    *" $$file:"*) ;; \
	    *) echo "equiv-release: $$file is covered by no unit proof"; failed=$$((failed + 1));; \
	  esac; \
	done; \
	cd $(realpath $(BUILD)) && $(release_prove); \
	prove equiv/final equiv-release "final netlist against rtl/" || failed=$$((failed + 1)); \
	for unit in $(RELEASE_UNITS); do \
	  prove equiv/release/units/$$unit equiv-release "$$unit against $(RELEASE_BASE)" || failed=$$((failed + 1)); \
	done; \
	echo "equiv-release: held open, not proved: $(addprefix u_capture.,$(RELEASE_OPEN_capture)) (bench runs $(RELEASE_OPEN_RUNS))"; \
	echo "equiv-release: $$(echo $$changed | wc -w) changed files, $(words $(RELEASE_UNITS)) unit proofs and the final netlist, $$failed failed"; \
	[ $$failed -eq 0 ]

# The patched unit must end not equivalent, with the patched gate
# among the suspects, because a difference elsewhere would say nothing
# about the fault.
equiv-release-fault: $(RELEASE_FAULT_INPUTS)
	@cd $(realpath $(BUILD)) && $(release_prove); \
	result=1; \
	for unit in $(RELEASE_FAULT_UNITS); do \
	  prove equiv/release-fault/units/$$unit equiv-release-fault "$$unit with the fault"; status=$$?; \
	  if [ $$unit = $(RELEASE_FAULT_UNIT) ]; then result=$$status; fi; \
	done; \
	log=equiv/release-fault/units/$(RELEASE_FAULT_UNIT).log; \
	if [ $$result -eq 0 ]; then \
	  echo "equiv-release: passed a bad input"; exit 1; \
	elif [ $$result -eq 1 ] && grep -q "diagnosis: suspect: $(RELEASE_FAULT_GATE)\.u_cell " $$log; then \
	  echo "equiv-release: failed on the bad input, as it must"; \
	else \
	  echo "equiv-release: no verdict that names $(RELEASE_FAULT_GATE)"; exit 1; \
	fi
