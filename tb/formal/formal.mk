# Formal check of the write-buffer claim

FORMAL_DIR := build/formal
FORMAL_SBY := tb/formal/mha_claim.sby
FORMAL_CASE := tests/cases/claim_ignores_held_beat.patch

.PHONY: formal formal-selftest

# Each run works on its own copy of the RTL.
define formal_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/*.sv $(1)/rtl/
endef

# Proof by induction and the covers, both of which must pass
formal:
	@$(call formal_copy,$(FORMAL_DIR)/claim)
	@log=$(FORMAL_DIR)/claim/sby.log; \
	MHA_FORMAL_RTL=$(abspath $(FORMAL_DIR)/claim/rtl) sby -j 2 -f --prefix $(FORMAL_DIR)/claim/run $(FORMAL_SBY) prove cover > $$log 2>&1 || true; \
	prove=$$(cut -d' ' -f1 $(FORMAL_DIR)/claim/run_prove/status 2>/dev/null || true); \
	cover=$$(cut -d' ' -f1 $(FORMAL_DIR)/claim/run_cover/status 2>/dev/null || true); \
	if [ "$$prove" = PASS ] && [ "$$cover" = PASS ] && grep -q 'successful proof by k-induction' $$log; then \
	  echo "formal: PASS (proof $$prove, covers $$cover)"; \
	else \
	  echo "formal: FAIL (proof $${prove:-none}, covers $${cover:-none}, see $$log)"; exit 1; \
	fi

# The held-beat yield is dropped from the packer, and the proof must then fail
# from reset with a counterexample to second_beat_held_at_most_once.
formal-selftest:
	@$(call formal_copy,$(FORMAL_DIR)/selftest)
	@log=$(FORMAL_DIR)/selftest/sby.log; \
	patch -p1 -s --forward --batch -d $(FORMAL_DIR)/selftest < $(FORMAL_CASE) > $$log 2>&1 || { echo "formal-selftest: FAIL ($(FORMAL_CASE) does not apply)"; exit 1; }; \
	MHA_FORMAL_RTL=$(abspath $(FORMAL_DIR)/selftest/rtl) sby -f -d $(FORMAL_DIR)/selftest/run $(FORMAL_SBY) prove >> $$log 2>&1 || true; \
	prove=$$(cut -d' ' -f1 $(FORMAL_DIR)/selftest/run/status 2>/dev/null || true); \
	failed=$$(grep -o 'failed assertion [^ ]*second_beat_held_at_most_once .* step [0-9]*' $$log | sed 's/.* step /step /' | head -1 || true); \
	if [ "$$prove" = FAIL ] && [ -n "$$failed" ] && grep -q 'counterexample trace \[basecase\]' $$log; then \
	  echo "formal-selftest: PASS (proof FAIL, second_beat_held_at_most_once fails at $$failed)"; \
	else \
	  echo "formal-selftest: FAIL (proof $${prove:-none}, no counterexample to second_beat_held_at_most_once, see $$log)"; exit 1; \
	fi
