# Equivalence of the stitched global placement's netlist with the RTL, by
# eqcheck against a reference from gatesyn ref. Only exit status 0 passes.

PNR_DIR ?= build/pnr
PYTHON ?= python3
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(PNR_DIR)/scan_stitch.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_CLOCKS ?= clk reg_clk
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 8
EQUIV_REF_THREADS ?= 4
EQUIV_LIBERTY = $(sort $(wildcard $(GRADE_DIR)/asap7sc7p5t_*_SS_aged_nldm_*.lib)) \
  $(MACROS:%=$(GRADE_DIR)/%_SS_aged.lib)
.PHONY: equiv equiv-selftest

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the resolved folder with its inputs in
# in/. Scan is compared in functional mode: scan_en is held at 0 and the scan
# outputs leave both designs. With two clocks the pulse rule is off, so
# glitches and crossings are not judged here.
# The reference is read from the RTL as it is now, so the synthesis stamp is
# computed again, as tools.mk writes it, to be sure that the netlist was made
# from that RTL.
# Arguments: netlist, folder. Sets status to eqcheck's exit status.
define equiv_prove
work=$$(mkdir -p $(2) && realpath $(2)); \
rm -rf $$work/in $$work/job.yaml $$work/report.json $$work/eqcheck.log; \
mkdir -p $$work/in; \
libs=""; for lib in $(EQUIV_LIBERTY); do libs="$$libs --lib $$(realpath $$lib)"; done; \
$(SYNTH_CMD) ref --top mha -G DOMAINS=$(DOMAINS) $$libs $(EQUIV_REMOVED_PORTS:%=--remove-port %) \
  --threads $(EQUIV_REF_THREADS) -o $$work/in/ref.v --findings $$work/in/ref.findings \
  $(RTL_FILES) > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; echo "equiv: no reference"; exit 1; }; \
if grep -q '^stop' $$work/in/ref.findings; then grep '^stop' $$work/in/ref.findings; exit 1; fi; \
{ sha256sum $(SYNTH_INPUTS); echo DOMAINS=$(DOMAINS); $(SYNTH_CMD) --version; } | sha256sum \
  | cmp -s - $(SYNTH_DIR)/inputs.sha256 || { echo "equiv: the synthesis inputs changed after the netlist was made"; exit 1; }; \
tclsh scripts/remove_ports.tcl $(1) $$work/in/net.v mha $(EQUIV_REMOVED_PORTS); \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'mha'"; \
  echo "verilog_design2_top: 'mha'"; \
  echo "liberty_files: [$$(for lib in $(EQUIV_LIBERTY); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['$$(realpath $(EQUIV_STAGES))']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
started=$$SECONDS; status=0; \
( cd $$work && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1 ) || status=$$?; \
seconds=$$((SECONDS - started)); \
verdict=$$(grep -h 'Verdict:' $$work/eqcheck.out | tail -n 1 | sed 's/.*Verdict: //' || true); \
{ echo "netlist $(1)"; echo "status $$status"; echo "seconds $$seconds"; echo "verdict $$verdict"; } \
  > $$work/equiv.rpt; \
echo "equiv: eqcheck exit $$status after $$seconds s: $$verdict" | cut -c 1-400
endef

# A pass must not rest on dropped logic: the only instances that eqcheck may
# drop are those without connections (taps).
define equiv_dropped_check
work=$$(realpath $(1)); \
unconnected=$$(grep -cE '^\s*\S+\s+\S+\s*\(\s*\);' $$work/in/net.v || true); \
dropped=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["counted"]["instances_dropped"][1])' \
  $$work/report.json) || { echo "equiv: report.json has no count of dropped instances"; exit 1; }; \
if [ "$$dropped" != "$$unconnected" ]; then \
  echo "equiv: $$dropped instances dropped, but only $$unconnected have no connection"; exit 1; fi; \
echo "equiv: $$dropped instances without connections dropped (taps)"
endef

equiv: $(PNR_DIR)/scan_stitch.odb $(SYNTH_DIR)/mha.v
	@$(call equiv_prove,$(EQUIV_NETLIST),$(EQUIV_DIR)); \
	if [ $$status -ne 0 ]; then \
	  case $$status in \
	    1) echo "equiv: FAIL, not equivalent" ;; \
	    2) echo "equiv: FAIL, no answer within the budget" ;; \
	    *) echo "equiv: FAIL, eqcheck could not run or refused an input" ;; \
	  esac; exit 1; fi; \
	$(call equiv_dropped_check,$(EQUIV_DIR)); \
	echo "equiv: PASS"

# The bad case swaps two output bits of the netlist, which eqcheck must find
# (status 1). No answer (2) or a refusal fails the self-test.
equiv-selftest: $(PNR_DIR)/scan_stitch.odb $(SYNTH_DIR)/mha.v
	@mkdir -p $(EQUIV_DIR)/selftest
	@sed -f tests/cases/equiv_swapped_output_bits.sed $(EQUIV_NETLIST) > $(EQUIV_DIR)/selftest/swapped.v
	@if cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/selftest/swapped.v; then \
	  echo "equiv-selftest: the edit changed nothing"; exit 1; fi
	@$(call equiv_prove,$(EQUIV_DIR)/selftest/swapped.v,$(EQUIV_DIR)/selftest/run); \
	if [ $$status -eq 1 ]; then echo "equiv-selftest: the swapped outputs fail, as they must"; \
	else echo "equiv-selftest: expected status 1, got $$status"; exit 1; fi

# An ECO's routed netlist against the patched copy of the RTL,
# with the patched copy's synthesis stages as hints
.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/fill.odb
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" \
	  EQUIV_NETLIST=$(ECO_DIR)/route.v EQUIV_DIR=$(ECO_DIR)/equiv
