# Formal check of reg_ack around a register-port reset

REG_PORT_FORMAL_DIR := build/formal/reg_port
REG_PORT_FORMAL_SBY := tests/cases/reg_port_reset.sby
REG_PORT_FORMAL_CASE := tests/cases/reg_port_ack_without_request.patch
.PHONY: reg-port-formal reg-port-formal-selftest

# Proof by PDR and the covers of a normal access and of an answer that meets
# a lowered reg_req, both of which must pass
reg-port-formal:
	@rm -rf $(REG_PORT_FORMAL_DIR)/check && mkdir -p $(REG_PORT_FORMAL_DIR)/check/rtl && cp rtl/*.sv $(REG_PORT_FORMAL_DIR)/check/rtl/
	@log=$(REG_PORT_FORMAL_DIR)/check/sby.log; \
	MHA_FORMAL_RTL=$(abspath $(REG_PORT_FORMAL_DIR)/check/rtl) sby -j 2 -f --prefix $(REG_PORT_FORMAL_DIR)/check/run $(REG_PORT_FORMAL_SBY) prove cover > $$log 2>&1 || true; \
	prove=$$(cut -d' ' -f1 $(REG_PORT_FORMAL_DIR)/check/run_prove/status 2>/dev/null || true); \
	cover=$$(cut -d' ' -f1 $(REG_PORT_FORMAL_DIR)/check/run_cover/status 2>/dev/null || true); \
	if [ "$$prove" = PASS ] && [ "$$cover" = PASS ] && grep -q 'abc pdr) returned PASS' $$log; then \
	  echo "reg-port-formal: PASS (proof $$prove, covers $$cover)"; \
	else \
	  echo "reg-port-formal: FAIL (proof $${prove:-none}, covers $${cover:-none}, see $$log)"; exit 1; \
	fi

# With reg_ack rising without reg_req the proof must fail, on no_late_ack or
# no_unasked_ack, whichever the engine meets first
reg-port-formal-selftest:
	@rm -rf $(REG_PORT_FORMAL_DIR)/selftest && mkdir -p $(REG_PORT_FORMAL_DIR)/selftest/rtl && cp rtl/*.sv $(REG_PORT_FORMAL_DIR)/selftest/rtl/
	@log=$(REG_PORT_FORMAL_DIR)/selftest/sby.log; \
	patch -p1 -s --forward --batch -d $(REG_PORT_FORMAL_DIR)/selftest < $(REG_PORT_FORMAL_CASE) > $$log 2>&1 || { echo "reg-port-formal-selftest: FAIL ($(REG_PORT_FORMAL_CASE) does not apply)"; exit 1; }; \
	MHA_FORMAL_RTL=$(abspath $(REG_PORT_FORMAL_DIR)/selftest/rtl) sby -f -d $(REG_PORT_FORMAL_DIR)/selftest/run $(REG_PORT_FORMAL_SBY) prove >> $$log 2>&1 || true; \
	prove=$$(cut -d' ' -f1 $(REG_PORT_FORMAL_DIR)/selftest/run/status 2>/dev/null || true); \
	failed=$$(grep -oE 'failed assertion [^ ]*(no_late_ack|no_unasked_ack) .* step [0-9]*' $$log | sed -E 's/failed assertion [^ ]*\.([a-z_]+) .* step ([0-9]+)/\1 fails at step \2/' | head -1 || true); \
	if [ "$$prove" = FAIL ] && [ -n "$$failed" ]; then \
	  echo "reg-port-formal-selftest: PASS (proof FAIL, $$failed)"; \
	else \
	  echo "reg-port-formal-selftest: FAIL (proof $${prove:-none}, no counterexample to no_late_ack or no_unasked_ack, see $$log)"; exit 1; \
	fi
