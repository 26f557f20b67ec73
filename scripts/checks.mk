# Checks of the project's own: scan shift through every chain and the SLVT share

PNR_DIR ?= build/pnr
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: scan-shift scan-shift-selftest slvt-share slvt-share-selftest

# Scan shift
# The cell models come from the kit's typical Liberty, one file a group and
# flavour. The simulator command SCAN_SHIFT_SIM is set in tools/checks.mk.
SCAN_SHIFT_DIR ?= build/scan-shift
SCAN_SHIFT_NETLIST ?= $(PNR_DIR)/cts_repair.v
SCAN_SHIFT_CHAINS ?= $(PNR_DIR)/scan_chains.rpt
SCAN_SHIFT_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT,\
  $(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))))
SCAN_SHIFT_MODELS = $(sort $(wildcard models/*.sv))
scan_shift = tclsh scripts/scan_shift.tcl -liberty "$(SCAN_SHIFT_LIBERTY)" -models "$(SCAN_SHIFT_MODELS)" \
  -simulate "$(SCAN_SHIFT_SIM)"

scan-shift: $(PNR_DIR)/cts_repair.odb
	@started=$$SECONDS; status=0; \
	$(scan_shift) -netlist $(SCAN_SHIFT_NETLIST) -chains $(SCAN_SHIFT_CHAINS) -work $(SCAN_SHIFT_DIR) \
	  || status=$$?; \
	echo "scan-shift: status $$status in $$((SECONDS - started)) s"; exit $$status

# Three bad inputs, each of which must end in a failed chain (status 1): a
# chain list with one flop moved to another chain, one with a chain claimed
# for the wrong clock, and a netlist with one chain cut. A run that cannot
# decide (status 2) fails the self-test.
SCAN_SHIFT_SELFTEST_DIR := $(SCAN_SHIFT_DIR)/selftest

define scan_shift_expect_failure
status=0; $(1) > $(2).log 2>&1 || status=$$?; \
if [ $$status -eq 1 ] && grep -q '^chain .* FAIL' $(2).log; then \
  echo "scan-shift-selftest: $(3): fails as it must"; grep '^chain .* FAIL' $(2).log | head -n 3; \
else \
  echo "scan-shift-selftest: $(3): expected a failed chain, got status $$status"; tail -n 5 $(2).log; exit 1; \
fi
endef

scan-shift-selftest: $(PNR_DIR)/cts_repair.odb
	@mkdir -p $(SCAN_SHIFT_SELFTEST_DIR)
	@awk -f tests/cases/scan_chains_moved_flop.awk $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_CHAINS) \
	  > $(SCAN_SHIFT_SELFTEST_DIR)/moved_flop.rpt
	@$(call scan_shift_expect_failure,$(scan_shift) -netlist $(SCAN_SHIFT_NETLIST) \
	  -chains $(SCAN_SHIFT_SELFTEST_DIR)/moved_flop.rpt \
	  -work $(SCAN_SHIFT_SELFTEST_DIR)/moved_flop,$(SCAN_SHIFT_SELFTEST_DIR)/moved_flop,one flop moved to another chain)
	@awk -f tests/cases/scan_chains_wrong_clock.awk $(SCAN_SHIFT_CHAINS) > $(SCAN_SHIFT_SELFTEST_DIR)/wrong_clock.rpt
	@$(call scan_shift_expect_failure,$(scan_shift) -netlist $(SCAN_SHIFT_NETLIST) \
	  -chains $(SCAN_SHIFT_SELFTEST_DIR)/wrong_clock.rpt \
	  -work $(SCAN_SHIFT_SELFTEST_DIR)/wrong_clock,$(SCAN_SHIFT_SELFTEST_DIR)/wrong_clock,a chain claimed for the wrong clock)
	@tclsh tests/cases/scan_netlist_broken_chain.tcl $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_NETLIST) \
	  $(SCAN_SHIFT_SELFTEST_DIR)/broken_chain.v
	@$(call scan_shift_expect_failure,$(scan_shift) -netlist $(SCAN_SHIFT_SELFTEST_DIR)/broken_chain.v \
	  -chains $(SCAN_SHIFT_CHAINS) -work $(SCAN_SHIFT_SELFTEST_DIR)/broken_chain,$(SCAN_SHIFT_SELFTEST_DIR)/broken_chain,one chain cut in the netlist)

# SLVT share
SLVT_SHARE_INPUT ?= $(PNR_DIR)/scan_stitch.def

slvt-share: $(PNR_DIR)/scan_stitch.odb
	tclsh scripts/slvt_share.tcl $(SLVT_SHARE_INPUT)

slvt-share-selftest:
	@status=0; tclsh scripts/slvt_share.tcl tests/cases/slvt_share_over_limit.def || status=$$?; \
	if [ $$status -eq 1 ]; then echo "slvt-share-selftest: the share over the limit fails, as it must"; \
	else echo "slvt-share-selftest: expected status 1, got $$status"; exit 1; fi

# Clock tree figures of the routed layout: insertion delay, port register
# skew, levels and wire by layer, both modes at SS_aged and FF on the
# extracted parasitics. Filling adds no clock cell or wire, so the routed
# database serves. The self-test's case hangs every clock pin straight on
# its port, so only status 1 with the levels and trunk sections refused
# passes it; a run that cannot load (2) does not.
CLOCK_TREE_RPT := $(PNR_DIR)/reports/clock_tree.rpt
CLOCK_TREE_CASE := tests/cases/clock_tree_absent
CLOCK_TREE_SELFTEST_RPT := $(PNR_DIR)/reports/clock_tree_selftest.rpt
clock_tree_report = CLOCK_TREE_LAYOUT=$(1) CLOCK_TREE_SPEF=$(2) CLOCK_TREE_CLOCKS="$(CLOCK_PORTS)" \
  CLOCK_TREE_REPORT=$(3) $(PNR_CMD) scripts/clock_tree_report.tcl
.PHONY: clock-tree-report clock-tree-report-selftest

clock-tree-report: $(PNR_DIR)/route_eco.odb | $(GRADE_TARGET)
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@rm -f $(CLOCK_TREE_RPT)
	@$(call clock_tree_report,$(PNR_DIR)/route_eco.odb,$(PNR_DIR)/route_eco.spef,$(CLOCK_TREE_RPT)) \
	  > $(PNR_DIR)/logs/clock_tree.log 2>&1 || { cat $(CLOCK_TREE_RPT) 2>/dev/null || \
	  tail -n 20 $(PNR_DIR)/logs/clock_tree.log; exit 1; }
	@cat $(CLOCK_TREE_RPT)

clock-tree-report-selftest: | $(GRADE_TARGET)
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@rm -f $(CLOCK_TREE_SELFTEST_RPT)
	@status=0; $(call clock_tree_report,$(CLOCK_TREE_CASE).def,$(CLOCK_TREE_CASE).spef,$(CLOCK_TREE_SELFTEST_RPT)) \
	  > $(PNR_DIR)/logs/clock_tree_selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^cannot compute levels for clk' $(CLOCK_TREE_SELFTEST_RPT) \
	  && grep -q '^cannot compute trunk for clk' $(CLOCK_TREE_SELFTEST_RPT); then \
	  echo "clock-tree-report-selftest: the layout without a tree fails, as it must"; \
	  grep '^cannot compute' $(CLOCK_TREE_SELFTEST_RPT); \
	else echo "clock-tree-report-selftest: expected status 1 with levels and trunk refused, got $$status"; \
	  tail -n 20 $(PNR_DIR)/logs/clock_tree_selftest.log; exit 1; fi

# Cell growth from synthesis to the routed layout, by cause. The stage DEFs
# date each added cell, and the optional power table (instance and total_w
# columns) must list exactly the instances of fill.def. CELL_GROWTH_STAGES
# narrows the stage list for a copied layout that lacks some stage DEFs. The
# report fails when the layout holds more hold buffers on scan hops than
# release 2.0's target.
SCAN_HOP_HOLD_MAX ?= 1000
CELL_GROWTH_POWER ?=
CELL_GROWTH_STAGES ?=
CELL_GROWTH_OUT := $(PNR_DIR)/reports/cell_growth
.PHONY: cell-growth cell-growth-selftest

cell-growth: $(PNR_DIR)/fill.odb $(SYNTH_DIR)/mha.v
	@mkdir -p $(PNR_DIR)/reports
	@rm -f $(CELL_GROWTH_OUT).txt $(CELL_GROWTH_OUT).json
	$(PYTHON) scripts/cell_growth.py --layout $(PNR_DIR) --netlist $(SYNTH_DIR)/mha.v \
	  $(if $(CELL_GROWTH_POWER),--power $(CELL_GROWTH_POWER)) $(if $(CELL_GROWTH_STAGES),--stages $(CELL_GROWTH_STAGES)) \
	  --output $(CELL_GROWTH_OUT) --scan-hop-hold-max $(SCAN_HOP_HOLD_MAX)

# A layout folder without its stage DEFs must end in status 2.
CELL_GROWTH_SELFTEST_DIR := $(PNR_DIR)/cell_growth_selftest

cell-growth-selftest:
	@rm -rf $(CELL_GROWTH_SELFTEST_DIR) && mkdir -p $(CELL_GROWTH_SELFTEST_DIR)
	@status=0; $(PYTHON) scripts/cell_growth.py --layout $(CELL_GROWTH_SELFTEST_DIR) \
	  --netlist $(SYNTH_DIR)/mha.v --output $(CELL_GROWTH_SELFTEST_DIR)/cell_growth \
	  > $(CELL_GROWTH_SELFTEST_DIR)/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'no DEF for stage' $(CELL_GROWTH_SELFTEST_DIR)/run.log; then \
	  echo "cell-growth-selftest: the layout without DEFs fails, as it must"; cat $(CELL_GROWTH_SELFTEST_DIR)/run.log; \
	else echo "cell-growth-selftest: expected status 2 with the DEFs missing, got $$status"; \
	  cat $(CELL_GROWTH_SELFTEST_DIR)/run.log; exit 1; fi
