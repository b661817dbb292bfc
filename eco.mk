# ------------------------------------------------------------------
# eco.mk  release 2.1, metal-only ECO on release 2.0
# ------------------------------------------------------------------

# Release 2.0's sources, constraints and layout scripts stay as they
# are. The ECO's RTL, model, test and document changes are patches in
# eco/, which make applies to a copy of the sources. The copy is
# synthesized, and its new logic is made from release 2.0's spare
# cells in the metal masks below via3 alone.
ECO         := $(BUILD)/eco2
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) tb/$(TOP)_tb.sv tb/runs.txt model/gen_cases.py $(wildcard model/fellhorn/*.py) tests/cases/README.rst \
               $(wildcard doc/*.rst doc/spec/*.rst)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CASES   ?= config uplink_reject reset_host reset_fe

.PHONY: eco2 eco2-sources eco2-synth eco2-patch eco2-layout

eco2:         $(ECO)/final/$(TOP).gds $(ECO)/final/layers.txt
eco2-sources: $(ECO_SRC)/ready
eco2-synth:   $(ECO)/synth/$(TOP).v
eco2-patch:   $(ECO)/spare/edits.txt
eco2-layout:  $(ECO)/final/$(TOP).def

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
	cp -r rtl tb model doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/fellhorn/__pycache__
	for patch in $(ECO_PATCHES); do patch -s --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	$(if $(ECO_CASES),cd $(ECO_SRC) && python3 model/gen_cases.py $(ECO_CASES) > gen_cases.log)
	touch $@

# ==================================================================
# synthesis of the copy
# ==================================================================

# Only the copy's RTL, not its tests, starts a new synthesis
$(ECO)/synth/inputs.sha: $(ECO_SRC)/ready $(SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_RTL) $(SDC) tools/synth.tcl; do echo "$$file"; cat "$$file"; done | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth/$(TOP).v: $(ECO)/synth/inputs.sha | $(ECO_SRC)/ready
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

# Spare-cell patch: new logic on free spares of the routed database,
# as connect and disconnect edits
$(ECO)/spare/edits.txt $(ECO)/spare/report.txt &: $(ECO)/patch/routed.txt $(BUILD)/final/$(TOP).def $(ECO)/synth/$(TOP).v \
                                          flow/eco_spare.py flow/eco_patch.py $(SRAM_LEFS)
	@mkdir -p $(@D)
	python3 flow/eco_spare.py --routed $(ECO)/patch/routed.txt --def $(BUILD)/final/$(TOP).def --synthesized $(ECO)/synth/$(TOP).v \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lef $(SRAM_LEFS) \
	  --hold scan_en test_mode --ignore 'scan_out*' --edits $(ECO)/spare/edits.txt --report $(ECO)/spare/report.txt \
	  > $(@D)/spare.log 2>&1 || (tail -20 $(@D)/spare.log; rm -f $(ECO)/spare/edits.txt; exit 1)

# ==================================================================
# metal-only layout
# ==================================================================

# The changed nets are routed in a scratch copy of the routed DEF in
# which every other net is special wiring, and their wiring is spliced
# back into release 2.0's DEF. Nothing at via3 and above may change.
ECO_EDITS   := $(ECO)/spare/edits.txt
ECO_METAL   := $(ECO)/metal
ECO_LEFS    := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_VIEW) $(SRAM_LEFS)
ECO_THREADS ?= 4

.PHONY: eco2-metal
eco2-metal: $(ECO)/final/$(TOP).gds $(ECO)/final/layers.txt

$(ECO_METAL)/inputs.sha: $(BUILD)/final/$(TOP).def $(ECO_EDITS) flow/eco_splice.py flow/eco_metal.tcl $(LAYOUT_SCRIPTS) $(ECO_HOOKS) FORCE
	$(stamp)

$(ECO_METAL)/scratch.def $(ECO_METAL)/changed.txt &: $(ECO_METAL)/inputs.sha
	python3 flow/eco_splice.py prepare --def $(BUILD)/final/$(TOP).def --edits $(ECO_EDITS) --lef $(ECO_LEFS) \
	  --scratch $(ECO_METAL)/scratch.def --changed $(ECO_METAL)/changed.txt > $(ECO_METAL)/prepare.log 2>&1 \
	  || (tail -20 $(ECO_METAL)/prepare.log; exit 1)
	@cat $(ECO_METAL)/prepare.log

$(ECO_METAL)/routed.def: $(ECO_METAL)/scratch.def
	FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=$(ECO_HOOKS) ECO_SCRATCH=$< ECO_EDITS=$(ECO_EDITS) ECO_OUTPUT=$(ECO_METAL) $(LAYOUT) flow/eco_metal.tcl \
	  > $(ECO_METAL)/route.log 2>&1 || (tail -30 $(ECO_METAL)/route.log; exit 1)
	@grep -h "^eco:" $(ECO_METAL)/route.log || true

$(ECO_METAL)/patched.def: $(ECO_METAL)/routed.def $(ECO_METAL)/changed.txt
	python3 flow/eco_splice.py splice --def $(BUILD)/final/$(TOP).def --scratch $(ECO_METAL)/scratch.def --routed $< \
	  --changed $(ECO_METAL)/changed.txt --lef $(ECO_LEFS) --output $@ > $(ECO_METAL)/splice.log 2>&1 \
	  || (tail -20 $(ECO_METAL)/splice.log; exit 1)
	@cat $(ECO_METAL)/splice.log

$(ECO)/final/inputs.sha: $(ECO_METAL)/patched.def flow/eco_metal_final.tcl $(LAYOUT_SCRIPTS) $(ECO_HOOKS) FORCE
	$(stamp)

$(ECO)/final/$(TOP).odb $(ECO)/final/$(TOP).def $(ECO)/final/$(TOP).v $(ECO)/final/$(TOP).ss.spef $(ECO)/final/$(TOP).ff.spef &: $(ECO)/final/inputs.sha
	FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=$(ECO_HOOKS) ECO_PATCHED=$(ECO_METAL)/patched.def ECO_OUTPUT=$(ECO)/final $(LAYOUT) flow/eco_metal_final.tcl \
	  > $(ECO)/final/eco.log 2>&1 || (tail -30 $(ECO)/final/eco.log; exit 1)
	@grep -h "^eco\|^worst slack\|^tns\|^wiring faults\|^Design area" $(ECO)/final/eco.log || true

# via3, met4, via4 and met5 against release 2.0, and the nets whose
# wiring changed
$(ECO)/final/layers.txt: $(ECO)/final/$(TOP).def $(BUILD)/final/$(TOP).def flow/eco_layers.py flow/eco_splice.py
	python3 flow/eco_layers.py --before $(BUILD)/final/$(TOP).def --after $< --lef $(ECO_LEFS) --report $@

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).def flow/stream.py
	python3 flow/stream.py --def $< --map $(LAYER_MAP) --lef $(STREAM_LEF) --gds $(STREAM_GDS) --top $(TOP) --output $@ \
	  > $(ECO)/final/stream.log 2>&1 || (tail -20 $(ECO)/final/stream.log; exit 1)
	@grep -h "^stream:" $(ECO)/final/stream.log

# ==================================================================
# the project's own checks on the ECO
# ==================================================================

# The chains are release 2.0's, whose lengths its placement log gives
ECO_CHECKS := CHECKS=$(ECO)/checks \
	SCAN_NETLIST=$(ECO)/final/$(TOP).v SCAN_FLOW_LOG=$(BUILD)/place/place.log \
	XCHECK_NETLIST=$(ECO)/synth/$(TOP).v XCHECK_RTL=$(ECO_SRC)/rtl \
	START_RTL="$(ECO_RTL)" START_NETLIST=$(ECO)/final/$(TOP).v START_TB=$(ECO_SRC)/tb/$(TOP)_tb.sv \
	START_RUNS=$(ECO_SRC)/tb/runs.txt \
	CLOCK_DESIGN=$(ECO)/final/$(TOP).odb CLOCK_SPEF=$(ECO)/final/$(TOP).ss.spef \
	SRAM_SLEW_FINAL=$(ECO)/final/$(TOP) UTIL_LATER="$(ECO)/final/$(TOP).def" \
	IDLE_RTL="$(ECO_RTL)" IDLE_TB=$(ECO_SRC)/tb/$(TOP)_tb.sv \
	ROOM_RTL="$(ECO_RTL)" ROOM_NETLIST=$(ECO)/final/$(TOP).v ROOM_TB=$(ECO_SRC)/tb/$(TOP)_tb.sv

# Release 2.0's checks on the ECO's sources and layout. Its cases are
# held to release 2.0's by eco2-cases-check in place of cases-check.
ECO_RELEASE_CHECKS := scan-check x-check start-states clock-report util-check idle-clocks sram-slew room-start

.PHONY: eco2-checks
eco2-checks: $(ECO)/final/$(TOP).def $(ECO)/final/layers.txt $(ECO)/synth/$(TOP).v $(ECO_SRC)/ready
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_RELEASE_CHECKS) $(ECO_CHECKS) \
	  CLOCK_SINKS="$$(awk '$$1 == "connect" && $$2 ~ /^spare_.*dfrtp/ && $$3 == "CLK" { printf "%s ", $$2 }' $(ECO_EDITS))" || status=1; \
	$(MAKE) --no-print-directory -k eco2-case eco2-saturation eco2-cases-check || status=1; \
	exit $$status

.PHONY: eco2-checks-fault
eco2-checks-fault:
	$(MAKE) --no-print-directory -k eco2-saturation-fault eco2-cases-check-fault eco2-layers-fault

# ==================================================================
# picture of the changed area over the hub
# ==================================================================

$(ECO)/final/eco_area.png: $(ECO)/final/$(TOP).def $(ECO)/final/layers.txt $(ECO_EDITS) flow/eco_metal_picture.py
	python3 flow/eco_metal_picture.py --after $< --edits $(ECO_EDITS) --changed $(ECO)/final/layers.txt \
	  --lef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach sram,$(SRAMS),$(KIT_REF)/sky130_sram_macros/lef/$(sram).lef) \
	  --output $@

.PHONY: eco2-picture
eco2-picture: $(ECO)/final/eco_area.png

# ==================================================================
# the failing case of the ECO
# ==================================================================

# reset_host reads IRQ_STATUS bit 3 after a telegram dropped in a host
# reset and after an answer dropped for lack of room. The run must fail
# on release 2.0, on its RTL and on its final netlist, with bit 3
# missing from the first read, and pass on the ECO's RTL and final
# netlist. The testbench and the cases come from the copy. The
# simulator exits 0 after a failing bench, so each run is judged by its
# own lines.
ECO_CASE        := $(ECO)/case
ECO_CASE_RUN    := +test=reset_host
ECO_CASE_VIEWS  ?= release-2.0-rtl release-2.0-netlist eco2-rtl eco2-netlist
ECO_CASE_MISSED := register 05 expected 000008 got 05/000000

ECO_CASE_release-2.0-rtl     = $(BENCH_MODELS) $(RTL)
ECO_CASE_release-2.0-netlist = $(SIMULATE_CELLS) $(SRAM_MODELS) $(BUILD)/final/$(TOP).v
ECO_CASE_eco2-rtl            = $(BENCH_MODELS) $(ECO_RTL)
ECO_CASE_eco2-netlist        = $(SIMULATE_CELLS) $(SRAM_MODELS) $(ECO)/final/$(TOP).v

eco_case = $(SIMULATE) fellhorn_mdm_tb $(ECO_CASE_$(1)) $(ECO_SRC)/tb/fellhorn_mdm_tb.sv $(ECO_CASE_RUN) \
	  > $(ECO_CASE)/$(1).log 2>&1; \
	grep "^BENCH" $(ECO_CASE)/$(1).log | head -3 | sed 's/^/$(1): /'; \
	case $(1) in \
	  release-*) grep -q "^BENCH FAIL.*$(ECO_CASE_MISSED)" $(ECO_CASE)/$(1).log \
	               || { echo "eco2-case: $(1) does not miss bit 3"; status=1; } ;; \
	  *) grep -q "^BENCH PASS" $(ECO_CASE)/$(1).log && ! grep -q "^BENCH FAIL" $(ECO_CASE)/$(1).log \
	       || { echo "eco2-case: $(1) fails the run"; status=1; } ;; \
	esac;

.PHONY: eco2-case
eco2-case: $(ECO_SRC)/ready $(if $(filter release-2.0-netlist,$(ECO_CASE_VIEWS)),$(BUILD)/final/$(TOP).v) \
           $(if $(filter eco2-netlist,$(ECO_CASE_VIEWS)),$(ECO)/final/$(TOP).v)
	@mkdir -p $(ECO_CASE)
	@status=0; \
	$(foreach view,$(ECO_CASE_VIEWS),$(call eco_case,$(view))) \
	exit $$status

# ==================================================================
# IRQ_STATUS bit 3 at a saturated drop count
# ==================================================================

# No run reaches 65,535 drops, so a proof stands in. The builder and the
# control registers of the copy are proved from every start state, the
# count of 16'hFFFF among them, to set bit 3 in the cycle after each
# dropped pick or cut TELEGRAM. The clock gates keep their latches, so
# the proof runs on both edges of the clock. Only a pass of both tasks,
# the proof and its cover, counts.
ECO_SATURATION := $(ECO)/saturation

saturation_stage = rm -rf $(1) && mkdir -p $(1)/rtl \
	&& cp tests/eco2/drop_status.sby tests/eco2/drop_status_check.sv $(1)/ \
	&& cp $(addprefix $(ECO_SRC)/rtl/,clock_gate.sv packet_builder.sv control_registers.sv) \
	      $(ECO_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(1)/rtl/

saturation_proof = (cd $(1) && sby -f -j 2 drop_status.sby > sby.log 2>&1; status=$$?; \
	grep "summary: .*returned\|DONE" sby.log; \
	[ $$status -eq 0 ] && [ $$(grep -c "DONE (PASS, rc=0)" sby.log) -eq 2 ])

.PHONY: eco2-saturation eco2-saturation-fault
eco2-saturation: $(ECO_SRC)/ready tests/eco2/drop_status.sby tests/eco2/drop_status_check.sv
	@$(call saturation_stage,$(ECO_SATURATION)/proof)
	@$(call saturation_proof,$(ECO_SATURATION)/proof)

# A set term that holds the counter's saturation test must fail, with
# the count at 16'hFFFF in the counterexample
eco2-saturation-fault: $(ECO_SRC)/ready tests/eco2/drop_status.sby tests/eco2/drop_status_check.sv
	@$(call saturation_stage,$(ECO_SATURATION)/fault)
	sed -i "s/\(irq_set\[3\] *= *\)\(.*\);/\1(\2) \&\& dropped != 16'hFFFF;/" $(ECO_SATURATION)/fault/rtl/packet_builder.sv
	grep -q "irq_set\[3\] *= .*dropped != 16'hFFFF;" $(ECO_SATURATION)/fault/rtl/packet_builder.sv
	$(call expect_failure,$(call saturation_proof,$(ECO_SATURATION)/fault),eco2-saturation)
	@trace=$(ECO_SATURATION)/fault/drop_status_prove/engine_0/trace.vcd; \
	id=$$(awk '$$1 == "$$var" && $$5 == "dropped" { print $$4; exit }' $$trace); \
	[ -n "$$id" ] && grep -q "^b1111111111111111 $$id$$" $$trace \
	  && echo "eco2-saturation: the counterexample drops at a count of 65,535" \
	  || { echo "eco2-saturation: no counterexample at a count of 65,535"; exit 1; }

# ==================================================================
# cases against release 2.0
# ==================================================================

# Every run is written again by release 2.0's sources and by the copy's
# model. The copy must hold what its model writes, and a run may differ
# from release 2.0 only where the list names it with its reason. The
# check needs the repository's history.
ECO_CASES_RELEASE := 1ef8794
ECO_CASES_CHECK   := $(ECO)/cases
ECO_CASES_LIST    := eco/changed_runs.txt

$(ECO_CASES_CHECK)/release/written:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(ECO_CASES_RELEASE) model rtl tb tests/cases/README.rst | tar -x -C $(@D)
	cd $(@D) && python3 model/gen_cases.py > gen_cases.log
	touch $@

$(ECO_CASES_CHECK)/patched/written: $(ECO_SRC)/ready
	rm -rf $(@D)
	mkdir -p $(@D)/tests/cases
	cp -r $(ECO_SRC)/model $(@D)/
	rm -rf $(@D)/model/fellhorn/__pycache__
	cd $(@D) && python3 model/gen_cases.py > gen_cases.log
	touch $@

eco_cases = python3 tests/eco2/changed_runs.py $(ECO_SRC)/tests/cases --release $(ECO_CASES_CHECK)/release/tests/cases \
	--patched $(ECO_CASES_CHECK)/patched/tests/cases --list $(1)

.PHONY: eco2-cases-check eco2-cases-check-fault
eco2-cases-check: $(ECO_CASES_CHECK)/release/written $(ECO_CASES_CHECK)/patched/written $(ECO_CASES_LIST)
	@$(call eco_cases,$(ECO_CASES_LIST))

# A list that leaves out reset_host, whose cases changed, must fail
eco2-cases-check-fault: $(ECO_CASES_CHECK)/release/written $(ECO_CASES_CHECK)/patched/written $(ECO_CASES_LIST)
	grep -v "^reset_host " $(ECO_CASES_LIST) > $(ECO_CASES_CHECK)/unlisted.txt
	! cmp -s $(ECO_CASES_LIST) $(ECO_CASES_CHECK)/unlisted.txt
	$(call expect_failure,$(call eco_cases,$(ECO_CASES_CHECK)/unlisted.txt),eco2-cases-check)

# ==================================================================
# upper layers against release 2.0
# ==================================================================

# One signal wire on met4, moved in a copy of the ECO's DEF, must fail
# the layer comparison
.PHONY: eco2-layers-fault
eco2-layers-fault: $(ECO)/final/$(TOP).def
	@mkdir -p $(ECO)/checks/layers-fault
	python3 tests/eco2/moved_met4.py --design $< --output $(ECO)/checks/layers-fault/$(TOP).def
	$(call expect_failure,python3 flow/eco_layers.py --before $(BUILD)/final/$(TOP).def --after $(ECO)/checks/layers-fault/$(TOP).def \
	  --lef $(ECO_LEFS) --report $(ECO)/checks/layers-fault/layers.txt,eco2-layers)

# ==================================================================
# hand-off views and sign-off of release 2.1
# ==================================================================

ECO_CONFIG      := signoff/$(TOP)_eco2.toml
ECO_IDLE_CONFIG := signoff/$(TOP)_eco2_idle.toml
ECO_VIEWS       := FINAL=$(ECO)/final/$(TOP) HANDOFF=$(ECO)/handoff VIEWS=$(ECO)/views \
	POWER_TB=$(ECO_SRC)/tb/$(TOP)_tb.sv POWER_CASES=$(ECO_SRC)/tests/cases

.PHONY: eco2-views signoff-eco2
eco2-views: $(ECO)/final/$(TOP).odb $(ECO)/final/$(TOP).gds $(ECO_SRC)/ready
	$(MAKE) --no-print-directory views views-check $(ECO_VIEWS)

# The sign-off of release 2.1 follows release 2.0's in make signoff,
# on the database that it judged. The idle configuration inherits the
# ECO's goals on cells and nets, whose figures come from frozen.
signoff-eco2: eco2 $(ECO_SRC)/ready
	@status=0; \
	$(MAKE) --no-print-directory eco2-views > $(ECO)/views.log 2>&1 & views=$$!; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) $(ECO_CONFIG) || status=1; \
	signoff run -j $(SIGNOFF_THREADS) $(ECO_IDLE_CONFIG) --only bench,placement,power,frozen,goals --out $(BUILD)/signoff/$(TOP)-eco2-idle \
	  || status=1; \
	wait $$views || { tail -20 $(ECO)/views.log; status=1; }; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-picture || status=1; \
	exit $$status
