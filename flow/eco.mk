# Functional ECO on the routed and filled database of the layout of record.
# An ECO puts its RTL patch in eco/rtl.patch (a bench patch, if any, in
# eco/bench.patch) and the registers whose next state it changes in
# eco/registers.txt; release 1.1 was made this way on release 1.0.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_COPIED := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv))

.PHONY: eco-src

# The sources of record are copied and patched; the copy is rebuilt when a
# source or a patch changes in content.
eco-src: $(ECO_SRC)/patched.sha256

ifeq ($(wildcard eco/rtl.patch),)
$(ECO_SRC)/inputs.sha256: FORCE
	@echo "eco: no ECO is pending (eco/rtl.patch and eco/registers.txt are absent)"; exit 1
else

$(ECO_SRC)/inputs.sha256: FORCE
	$(call write_stamp,sha256sum $(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sha256
endif

# Synthesis of the patched copy, with the flow's own script and settings
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-synth
eco-synth: eco-src $(GRADE_DIR)/clock_layers.tcl
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" $(ECO_DIR)/synth/mha.v

# Cones of the changed registers, from the patched copy's netlist
ECO_CONE := $(ECO_DIR)/cone.tcl

$(ECO_CONE): eco-synth eco/registers.txt scripts/eco_cone.py
	$(PYTHON) scripts/eco_cone.py --netlist $(ECO_DIR)/synth/mha.v \
	  --liberty $(sort $(wildcard $(GRADE_DIR)/*$(SLOW_CORNER)*.lib)) --registers eco/registers.txt --output $@

# ECO stage on the routed database of record, rerun when the content of an
# input changes
ECO_INPUTS = flow/eco.tcl $(PNR_SHARED) $(GRADE_DIR)/clock_layers.tcl $(SHIFT_SDC) $(ECO_CONE) $(PNR_DIR)/fill.odb

.PHONY: eco eco-gds
eco: $(ECO_DIR)/fill.odb

$(ECO_DIR)/eco.sig: $(ECO_INPUTS) pnr-force
	@mkdir -p $(ECO_DIR)/logs
	@sha256sum $(ECO_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_DIR)/fill.odb: $(ECO_DIR)/eco.sig
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@echo "layout stage eco"
	@ECO_DIR=$(ECO_DIR) ECO_CONE=$(ECO_CONE) $(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 || \
	  { tail -n 30 $(ECO_DIR)/logs/eco.log; echo "stage eco failed, log in $(ECO_DIR)/logs/eco.log"; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/logs/eco.log
	@touch $@

eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/fill.odb flow/gds.py
	@echo "layout stage eco gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/fill.def -rd out_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd lefs="$(PNR_LEFS)" -rd empty="$(GDS_EMPTY_CELLS)" \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/gds.log

# The project's own checks on the ECO layout: clock trunk layers, scan shift
# through every chain of the ECO netlist (the ECO stage writes the chains with
# its new register), the four-state run of the patched RTL, the floorplan
# check on the routed cells before fill, the SLVT share and the clock tree
# report
.PHONY: eco-checks
eco-checks: $(ECO_DIR)/fill.odb | $(GRADE_TARGET)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@$(call clock_check,$(ECO_DIR)/fill.def,$(CLOCK_PORTS),$(ECO_DIR)/reports/clock_trunk_layers.rpt) \
	  > $(ECO_DIR)/logs/clock_trunk_layers.log 2>&1 || { cat $(ECO_DIR)/reports/clock_trunk_layers.rpt 2>/dev/null || \
	  tail -n 20 $(ECO_DIR)/logs/clock_trunk_layers.log; exit 1; }
	@cat $(ECO_DIR)/reports/clock_trunk_layers.rpt
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(ECO_DIR)/route.v \
	  SCAN_SHIFT_CHAINS=$(ECO_DIR)/scan_chains.rpt SCAN_SHIFT_DIR=$(ECO_DIR)/scan-shift
	@$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_DIR)/xcheck
	$(PYTHON) scripts/check_floorplan.py $(ECO_DIR)/route.def --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef
	tclsh scripts/slvt_share.tcl $(ECO_DIR)/fill.def
	@$(call clock_tree_report,$(ECO_DIR)/fill.odb,$(ECO_DIR)/detail_route.spef,$(ECO_DIR)/reports/clock_tree.rpt) \
	  > $(ECO_DIR)/logs/clock_tree.log 2>&1 || { cat $(ECO_DIR)/reports/clock_tree.rpt 2>/dev/null || \
	  tail -n 20 $(ECO_DIR)/logs/clock_tree.log; exit 1; }
	@cat $(ECO_DIR)/reports/clock_tree.rpt

# Signal wire that the ECO moved, by layer, against the layout of record
.PHONY: eco-wire
eco-wire: $(ECO_DIR)/fill.odb
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON) scripts/eco_wire_moved.py $(PNR_DIR)/fill.def $(ECO_DIR)/fill.def \
	  --layers M2 M3 M4 M5 M6 M7 M8 M9 | tee $(ECO_DIR)/reports/eco_wire.rpt

# Routed picture of the ECO layout with the added cells marked
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.gds scripts/routed_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/routed_picture.py -rd gds=$(ECO_DIR)/final.gds \
	  -rd cells=$(ECO_DIR)/reports/eco_cells.txt -rd png=$(ECO_DIR)/layout.png -rd width=600
