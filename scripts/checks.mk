# Checks of the project's own: scan shift through every chain and the SLVT share

PNR_DIR ?= build/pnr
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: scan-shift scan-shift-selftest slvt-share slvt-share-selftest

# Scan shift
# The cell models come from the kit's typical Liberty, one file a group and
# flavour. The simulator command SCAN_SHIFT_SIM is set in tools/checks.mk.
SCAN_SHIFT_DIR ?= build/scan-shift
SCAN_SHIFT_NETLIST ?= $(PNR_DIR)/scan_stitch.v
SCAN_SHIFT_CHAINS ?= $(PNR_DIR)/scan_chains.rpt
SCAN_SHIFT_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT,\
  $(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))))
SCAN_SHIFT_MODELS = $(sort $(wildcard models/*.sv))
scan_shift = tclsh scripts/scan_shift.tcl -liberty "$(SCAN_SHIFT_LIBERTY)" -models "$(SCAN_SHIFT_MODELS)" \
  -simulate "$(SCAN_SHIFT_SIM)"

scan-shift: $(PNR_DIR)/scan_stitch.odb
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

scan-shift-selftest: $(PNR_DIR)/scan_stitch.odb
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
