# ------------------------------------------------------------------
# leaf.mk  clock leaf slew at tt, and its fault
# ------------------------------------------------------------------

# The layout tool's own extraction reads the leaf nets about 8% lighter
# than OpenROAD's with the same rules, and about 10 ps low on release
# 3.0's worst leaf, so the leaves are measured in OpenROAD on the
# routed DEF.
LEAF_CHECK ?= openroad -no_init -exit -threads $(FLOW_THREADS)

LEAF_LIST := $(BUILD)/eco/leaves.txt

.PHONY: leaf-slew leaf-slew-fault

# ==================================================================
# leaves over the limit on the routed wires
# ==================================================================

leaf-slew: $(LEAF_LIST)

$(LEAF_LIST): $(BUILD)/route/$(TOP).def flow/leaf_slew.tcl $(SDC) $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_VIEW)
	@mkdir -p $(@D)
	LEAF_DEF=$< LEAF_LIST=$@ $(LEAF_CHECK) flow/leaf_slew.tcl > $(@D)/leaf_slew.log 2>&1 \
	  || (tail -20 $(@D)/leaf_slew.log; rm -f $@; exit 1)
	@grep -h "^leaf_slew:" $(@D)/leaf_slew.log

# ==================================================================
# fault
# ==================================================================

# One leaf of 16 sinks is pulled 600 um from its sinks toward its
# driver and routed again, and the same measurement must list it. At
# 600 um it reads well over 150 ps, at 400 um only just over the limit.
LEAF_FAULT_DIR   := $(BUILD)/leaf_fault
LEAF_FAULT_SHIFT := 600

leaf-slew-fault: $(BUILD)/route/$(TOP).def $(LEAF_LIST) flow/leaf_slew.tcl $(SDC) $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_VIEW)
	@mkdir -p $(LEAF_FAULT_DIR)
	LEAF_DEF=$< LEAF_FAULT=$(LEAF_FAULT_SHIFT) LEAF_FAULT_DEF=$(LEAF_FAULT_DIR)/$(TOP).def \
	  $(LAYOUT) flow/leaf_slew.tcl > $(LEAF_FAULT_DIR)/move.log 2>&1 || (tail -20 $(LEAF_FAULT_DIR)/move.log; exit 1)
	LEAF_DEF=$(LEAF_FAULT_DIR)/$(TOP).def LEAF_LIST=$(LEAF_FAULT_DIR)/leaves.txt \
	  $(LEAF_CHECK) flow/leaf_slew.tcl > $(LEAF_FAULT_DIR)/leaf_slew.log 2>&1 || (tail -20 $(LEAF_FAULT_DIR)/leaf_slew.log; exit 1)
	@grep -h "^leaf_slew:" $(LEAF_FAULT_DIR)/move.log $(LEAF_FAULT_DIR)/leaf_slew.log
	@leaf=$$(sed -n 's/^leaf_slew: fault moved \([^ ]*\) .*/\1/p' $(LEAF_FAULT_DIR)/move.log); \
	if [ -z "$$leaf" ]; then echo "leaf-slew: no leaf was moved"; exit 1; fi; \
	if grep -q "^$$leaf " $(LEAF_LIST); then echo "leaf-slew: $$leaf is listed without the fault"; exit 1; fi; \
	if ! grep -q "^$$leaf " $(LEAF_FAULT_DIR)/leaves.txt; then echo "leaf-slew: passed a bad input ($$leaf)"; exit 1; fi; \
	echo "leaf-slew: failed on the bad input ($$leaf listed), as it must"
