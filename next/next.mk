# Planned change for a new layout (not a release): the RTL of record with the
# write buffer's one-beat holding register in place of the packer's claim rule
# (next/rtl.patch), and the bench with the bound of three cycles
# (next/bench.patch). The sources of record stay untouched; make patches a
# copy.

NEXT_DIR ?= build/next
NEXT_SRC := $(NEXT_DIR)/src
NEXT_RTL_PATCHES := next/rtl.patch
NEXT_BENCH_PATCHES := next/bench.patch
NEXT_COPIED := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/README.rst)

.PHONY: next-src next-synth next-size next-bench next-formal next-formal-selftest

next-src: $(NEXT_SRC)/patched.sha256

$(NEXT_SRC)/inputs.sha256: FORCE
	$(call write_stamp,sha256sum $(NEXT_COPIED) $(NEXT_RTL_PATCHES) $(NEXT_BENCH_PATCHES))

$(NEXT_SRC)/patched.sha256: $(NEXT_SRC)/inputs.sha256
	rm -rf $(NEXT_SRC)/rtl $(NEXT_SRC)/tb
	mkdir -p $(NEXT_SRC)
	cp -r rtl tb $(NEXT_SRC)/
	for patch in $(NEXT_RTL_PATCHES) $(NEXT_BENCH_PATCHES); do patch -p1 -s -d $(NEXT_SRC) < $$patch; done
	cd $(NEXT_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sha256

# Synthesis of the patched copy with the release's own script and settings,
# and its size against the netlist of record
NEXT_RTL_FILES = $(sort $(wildcard $(NEXT_SRC)/rtl/*.sv))

next-synth: next-src $(GRADE_DIR)/clock_layers.tcl
	$(MAKE) --no-print-directory SYNTH_DIR=$(NEXT_DIR)/synth RTL_FILES="$(NEXT_RTL_FILES)" $(NEXT_DIR)/synth/mha.v

next-size: next-synth synth
	@$(PYTHON) scripts/netlist_size.py --before $(SYNTH_DIR)/mha.cells.txt --after $(NEXT_DIR)/synth/mha.cells.txt \
	  | tee $(NEXT_DIR)/size.rpt

# Bench of the patched copy: the function groups of sign-off on it
next-bench: next-src
	signoff run signoff/mha_next.toml --only lock,design,bench --out $(NEXT_DIR)/signoff-bench

# Formal check of the holding register and the packer's claim
NEXT_FORMAL_DIR := $(NEXT_DIR)/formal
NEXT_FORMAL_SBY := tb/formal/mha_hold.sby
NEXT_FORMAL_CASE := tests/cases/packer_claims_held_pair.patch

define next_formal_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(NEXT_SRC)/rtl/*.sv $(1)/rtl/
endef

# Proof by induction and the covers, both of which must pass
next-formal: next-src
	@$(call next_formal_copy,$(NEXT_FORMAL_DIR)/hold)
	@log=$(NEXT_FORMAL_DIR)/hold/sby.log; \
	MHA_FORMAL_RTL=$(abspath $(NEXT_FORMAL_DIR)/hold/rtl) sby -j 2 -f --prefix $(NEXT_FORMAL_DIR)/hold/run $(NEXT_FORMAL_SBY) prove cover > $$log 2>&1 || true; \
	prove=$$(cut -d' ' -f1 $(NEXT_FORMAL_DIR)/hold/run_prove/status 2>/dev/null || true); \
	cover=$$(cut -d' ' -f1 $(NEXT_FORMAL_DIR)/hold/run_cover/status 2>/dev/null || true); \
	if [ "$$prove" = PASS ] && [ "$$cover" = PASS ] && grep -q 'successful proof by k-induction' $$log; then \
	  echo "next-formal: PASS (proof $$prove, covers $$cover)"; \
	else \
	  echo "next-formal: FAIL (proof $${prove:-none}, covers $${cover:-none}, see $$log)"; exit 1; \
	fi

# The packer's claim ignores the holding register, and the proof must then
# fail from reset with a counterexample to held_beat_written_next_cycle.
next-formal-selftest: next-src
	@$(call next_formal_copy,$(NEXT_FORMAL_DIR)/selftest)
	@log=$(NEXT_FORMAL_DIR)/selftest/sby.log; \
	patch -p1 -s --forward --batch -d $(NEXT_FORMAL_DIR)/selftest < $(NEXT_FORMAL_CASE) > $$log 2>&1 || { echo "next-formal-selftest: FAIL ($(NEXT_FORMAL_CASE) does not apply)"; exit 1; }; \
	MHA_FORMAL_RTL=$(abspath $(NEXT_FORMAL_DIR)/selftest/rtl) sby -f -d $(NEXT_FORMAL_DIR)/selftest/run $(NEXT_FORMAL_SBY) prove >> $$log 2>&1 || true; \
	prove=$$(cut -d' ' -f1 $(NEXT_FORMAL_DIR)/selftest/run/status 2>/dev/null || true); \
	failed=$$(grep -o 'failed assertion [^ ]*held_beat_written_next_cycle .* step [0-9]*' $$log | sed 's/.* step /step /' | head -1 || true); \
	if [ "$$prove" = FAIL ] && [ -n "$$failed" ] && grep -q 'counterexample trace \[basecase\]' $$log; then \
	  echo "next-formal-selftest: PASS (proof FAIL, held_beat_written_next_cycle fails at $$failed)"; \
	else \
	  echo "next-formal-selftest: FAIL (proof $${prove:-none}, no counterexample to held_beat_written_next_cycle, see $$log)"; exit 1; \
	fi

# The size report must refuse a cell table whose rows do not add up.
.PHONY: next-size-selftest
next-size-selftest: synth
	@mkdir -p $(NEXT_DIR)
	@sed -f tests/cases/netlist_size_row_removed.sed $(SYNTH_DIR)/mha.cells.txt > $(NEXT_DIR)/row_removed.cells.txt
	@status=0; $(PYTHON) scripts/netlist_size.py --before $(SYNTH_DIR)/mha.cells.txt \
	  --after $(NEXT_DIR)/row_removed.cells.txt > $(NEXT_DIR)/size-selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'rows add up to' $(NEXT_DIR)/size-selftest.log; then \
	  echo "next-size-selftest: PASS ($$(cat $(NEXT_DIR)/size-selftest.log))"; \
	else \
	  echo "next-size-selftest: FAIL (status $$status)"; cat $(NEXT_DIR)/size-selftest.log; exit 1; \
	fi

# The bound must fail on a copy whose acknowledge is a cycle late
# (tests/cases/eack_one_cycle_late.patch on the patched copy). The copy takes
# the place of the patched sources for the run, which are then made again.
NEXT_LATE_CASE := tests/cases/eack_one_cycle_late.patch
.PHONY: next-bench-late
next-bench-late: next-src
	@patch -p1 -s --forward --batch -d $(NEXT_SRC) < $(NEXT_LATE_CASE) || { echo "next-bench-late: FAIL ($(NEXT_LATE_CASE) does not apply)"; rm -f $(NEXT_SRC)/patched.sha256; exit 1; }
	@rm -f $(NEXT_SRC)/patched.sha256
	@status=0; signoff run signoff/mha_next.toml --only bench --out $(NEXT_DIR)/signoff-late > $(NEXT_DIR)/late.log 2>&1 || status=$$?; \
	$(MAKE) --no-print-directory next-src > /dev/null; \
	runs=$$(grep -c 'fail run/.*outside contention, more than 3' $(NEXT_DIR)/late.log || true); \
	if [ $$status -ne 0 ] && [ "$$runs" -gt 0 ] && grep -q '^SIGNOFF FAIL' $(NEXT_DIR)/late.log; then \
	  echo "next-bench-late: PASS (bench fails on the late copy in $$runs runs with the bound's message)"; \
	else \
	  echo "next-bench-late: FAIL (status $$status, $$runs runs with the bound's message, see $(NEXT_DIR)/late.log)"; exit 1; \
	fi
