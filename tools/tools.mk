# Tools of the flow and the synthesis rule. Threads are pinned at 8 a run; an
# eqcheck job file gives its own count (threads: 8), since --config takes none.

SYNTH_CMD := gatesyn
PNR_CMD := laypnr -no_init -no_splash -threads 8 -exit
PNR_PROCS := tools/pnr_procs.tcl
export PNR_PROCS
SIM_CMD := poppy sim --threads 8 --build-threads 8
EQUIV_CMD := eqcheck

SYNTH_THREADS := 8
SYNTH_INPUTS = tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(RTL_FILES) $(GRADE_DIR)/inputs.sha256

$(SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/clock_layers.tcl FORCE
	$(call write_stamp,sha256sum $(SYNTH_INPUTS); echo DOMAINS=$(DOMAINS); $(SYNTH_CMD) --version)

# Netlist, cell counts (mha.cells.txt), results, estimate and the stages for eqcheck
$(SYNTH_DIR)/mha.v $(SYNTH_DIR)/mha.cells.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/mha.v $(SYNTH_DIR)/mha.cells.txt $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) GRADE_DIR=$(GRADE_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	  DOMAINS=$(DOMAINS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_CMD) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log
	tail -n 7 $(SYNTH_DIR)/mha.cells.txt
