# Poppy runs of the four-state reset check and the scan shift

XCHECK_DIR ?= build/xcheck
XCHECK_SIM := poppy sim --threads 4 --build-threads 4 -nospecify
XCHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SOURCES = $(RTL_FILES) $(sort $(wildcard models/*.sv))
.PHONY: xcheck xcheck-selftest

# The clock gate runs on the kit's own model, so its latch is simulated in
# four states. Poppy exits 1 on a failed check and on any error alike, so the
# verdict line tells a failure from a run that could not finish.
# Arguments: log, extra sources and defines.
define xcheck_run
mkdir -p $(XCHECK_DIR); \
status=0; \
$(XCHECK_SIM) -G DOMAINS=$(DOMAINS) -v $(XCHECK_CELL_MODELS) $(XCHECK_SOURCES) $(2) scripts/xcheck_tb.sv \
  --top xcheck_tb > $(1) 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1); then verdict=pass; \
elif grep -q '^XCHECK FAIL' $(1); then verdict=fail; \
else verdict=error; fi
endef

xcheck:
	@started=$$SECONDS; \
	$(call xcheck_run,$(XCHECK_DIR)/xcheck.log,); \
	{ grep -E ' is [xz]$$|unknown in|^XCHECK|ERROR|FATAL' $(XCHECK_DIR)/xcheck.log || true; } | head -n 30; \
	echo "xcheck: $$verdict in $$((SECONDS - started)) s"; \
	[ $$verdict = pass ]

# The bad case wraps mha with link_tx_valid undriven. The self-test passes
# only if the check fails on that output.
xcheck-selftest:
	@$(call xcheck_run,$(XCHECK_DIR)/selftest.log,tests/cases/xcheck_undriven_output.sv +define+XCHECK_DUT=mha_undriven_output); \
	if [ $$verdict = fail ] && grep -q '^link_tx_valid unknown' $(XCHECK_DIR)/selftest.log; then \
	  echo "xcheck-selftest: the undriven link_tx_valid fails, as it must"; \
	else echo "xcheck-selftest: expected link_tx_valid unknown, got $$verdict"; tail -n 10 $(XCHECK_DIR)/selftest.log; exit 1; fi

# Scan shift
# The cell models written from the Liberty carry no time unit, so one is
# given. scripts/scan_shift.tcl adds the file list behind -f, then the plusargs.
SCAN_SHIFT_SIM := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top scan_shift_tb -f


# Register-port reset that meets a write's answer
REG_PORT_CASE_DIR ?= build/reg_port_case
REG_PORT_CASE_SIM := poppy sim --threads 4 --build-threads 4 --top reg_port_reset_late_answer_tb
REG_PORT_CASE_PATCH := tests/cases/reg_port_ack_without_request.patch
.PHONY: reg-port-case reg-port-case-selftest

# Runs tests/cases/reg_port_reset_late_answer.sv on a copy of the port's RTL,
# patched by the self-test. Arguments: folder, patch or nothing.
define reg_port_case_run
rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/mha_reg_port.sv rtl/mha_sync.sv rtl/mha_reset_sync.sv $(1)/rtl/; \
status=0; \
$(if $(2),patch -p1 -s --forward --batch -d $(1) < $(2) > $(1)/sim.log 2>&1 || status=patch;) \
if [ $$status = 0 ]; then \
  $(REG_PORT_CASE_SIM) tests/cases/reg_port_reset_late_answer.sv $(1)/rtl/*.sv >> $(1)/sim.log 2>&1 || status=$$?; \
fi; \
if [ $$status = 0 ] && grep -q '^reg_port_reset_late_answer: PASS' $(1)/sim.log; then verdict=pass; \
elif [ $$status != patch ] && grep -q 'reg_port_reset_late_answer: FAIL' $(1)/sim.log; then verdict=fail; \
else verdict=error; fi
endef

reg-port-case:
	@$(call reg_port_case_run,$(REG_PORT_CASE_DIR)/case,); \
	grep -h '^reg_port_reset_late_answer:' $(REG_PORT_CASE_DIR)/case/sim.log | head -n 1; \
	echo "reg-port-case: $$verdict"; \
	[ $$verdict = pass ]

# Without the reg_req term in the rise of reg_ack the case must fail
reg-port-case-selftest:
	@$(call reg_port_case_run,$(REG_PORT_CASE_DIR)/selftest,$(REG_PORT_CASE_PATCH)); \
	if [ $$verdict = fail ] && grep -q 'edges with reg_ack high from the third reset edge' $(REG_PORT_CASE_DIR)/selftest/sim.log \
	   && ! grep -q ' 0 edges with reg_ack high' $(REG_PORT_CASE_DIR)/selftest/sim.log; then \
	  echo "reg-port-case-selftest: reg_ack without reg_req fails, as it must"; \
	else echo "reg-port-case-selftest: expected a failure, got $$verdict"; tail -n 10 $(REG_PORT_CASE_DIR)/selftest/sim.log; exit 1; fi
