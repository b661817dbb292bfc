# ------------------------------------------------------------------
# tools.mk  tool commands behind the make targets
# ------------------------------------------------------------------

# Threads are pinned so that runs repeat exactly.
FLOW_THREADS ?= 8

SYNTHESIZE = SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl
LAYOUT     = laypnr -exit -no_init
PICTURE    = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
ANTENNA_CHECK = openroad -no_init -exit -threads $(FLOW_THREADS)
CHECK_EARLY = signoff run signoff/fellhorn_mdm.toml --early

export FLOW_HOOKS := $(CURDIR)/tools/hooks.tcl

include tools/equiv.mk

# Commands that no package gives, for the CI script's check
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tool-commands
tool-commands:
	@echo $(TOOL_COMMANDS)
