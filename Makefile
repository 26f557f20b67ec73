# Build of the block mha. The tools and their own options are named in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.PHONY: grade synth FORCE

DOMAINS ?= 16
BUILD := build
GRADE_DIR := $(BUILD)/grade
SYNTH_DIR ?= $(BUILD)/synth
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only
# when that hash changes. A stage that depends on its stamp then reruns when the
# content of its inputs changes, and not when only their dates do.
# The new hash goes to a file of its own (the shell's number in its name), so
# that two makes that test one stamp at once cannot meet.
define write_stamp
@mkdir -p $(@D); new=$@.$$$$.new; { $(1); } | sha256sum > $$new; \
if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# Grade set-up: SS_aged Liberty and clock layer rules, made from the kit
grade: $(GRADE_DIR)/clock_layers.tcl

GRADE_INPUTS = flow/grade_setup.tcl $(MACROS:%=$(KIT_LIB_DIR)/%.lib) \
  $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*)))

$(GRADE_DIR)/inputs.sha256: FORCE
	$(call write_stamp,sha256sum $(GRADE_INPUTS))

$(GRADE_DIR)/clock_layers.tcl: $(GRADE_DIR)/inputs.sha256
	tclsh flow/grade_setup.tcl $(GRADE_DIR)

FORCE:

# Synthesis
synth: $(SYNTH_DIR)/mha.v


include tools/tools.mk
-include flow/stages.mk
-include model/model.mk
-include flow/views.mk
-include flow/eco.mk
-include tb/formal/formal.mk
-include next/next.mk
include tools/equiv.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/reg_port_formal.mk

# Continuous integration: the function groups of sign-off, the flow through
# global placement, equivalence, the early sign-off checks and the floorplan
# check. scripts/ci.sh runs every step and prints one summary line.
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole sign-off of the layout, then the project's own checks on it: clock
# trunk layers, scan shift through every chain, the four-state run, the
# floorplan check, the SLVT share of the routed cells and the clock tree
# report. The hand-off views and their check come last. SIGNOFF_FLAGS adds
# options to the sign-off run, such as --release. The checks run one at a
# time under a lock, since they test the same stage signatures. Every check
# runs even when one before it fails; each failure is named, and the target
# then fails.
SIGNOFF_FLAGS ?=
.PHONY: signoff
SIGNOFF_LOCK = flock $(BUILD)/.checks.lock
OWN_CHECKS := check-clock-layers scan-shift xcheck check-floorplan \
  slvt-share@SLVT_SHARE_INPUT=$(PNR_DIR)/fill.def clock-tree-report cell-growth views
signoff: gds
	signoff run signoff/mha.toml -j 4 $(SIGNOFF_FLAGS)
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(SIGNOFF_LOCK) $(MAKE) --no-print-directory -j1 $${check/@/ } || failed="$$failed $${check%%@*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(foreach check,$(OWN_CHECKS),$(firstword $(subst @, ,$(check))))"
