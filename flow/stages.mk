# Layout stages through detailed placement, included by the top Makefile

PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/mha.v
FUNC_SDC ?= constraints/func.sdc
GRADE_DIR ?= build/grade
SLOW_CORNER ?= SS_aged
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
PICTURE_CMD ?= openroad -no_init -exit
export PNR_DIR SYNTH_NETLIST FUNC_SDC GRADE_DIR PLATFORM_DIR

# The grade set-up's target runs ahead of setup.
GRADE_TARGET ?= grade

PNR_SHARED := flow/load.tcl flow/settings.tcl $(FUNC_SDC)
PNR_STAGES := setup floorplan scan_swap taps power_grid global_place scan_stitch place_repair detail_place

pnr_previous_floorplan := setup
pnr_previous_scan_swap := floorplan
pnr_previous_taps := scan_swap
pnr_previous_power_grid := taps
pnr_previous_global_place := power_grid
pnr_previous_scan_stitch := global_place
pnr_previous_place_repair := scan_stitch
pnr_previous_detail_place := place_repair
pnr_previous_placed_timing := detail_place

pnr_inputs = flow/$(1).tcl $(PNR_SHARED) \
  $(if $(pnr_previous_$(1)),$(PNR_DIR)/$(pnr_previous_$(1)).odb,$(SYNTH_NETLIST))

# A stage runs again only when the content of one of its inputs changes. Its
# signature lists the sums of its script, the shared scripts, the constraints,
# the slow-corner views and the previous stage's database, and is rewritten
# only when one of them differs.
define pnr_stage
$(PNR_DIR)/$(1).sig: $(call pnr_inputs,$(1)) pnr-force | $(GRADE_TARGET)
	@mkdir -p $(PNR_DIR)/logs
	@sha256sum $(call pnr_inputs,$(1)) $(GRADE_DIR)/*$(SLOW_CORNER)*.lib* > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(PNR_DIR)/$(1).$(2): $(PNR_DIR)/$(1).sig
	$$(if $$(PNR_CMD),,$$(error PNR_CMD is not set, tools/tools.mk defines it))
	@echo "layout stage $(1)"
	@$$(PNR_CMD) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/$(1).log; echo "stage $(1) failed, log in $(PNR_DIR)/logs/$(1).log"; exit 1; }
	@touch $$@
endef

$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage),odb)))
$(eval $(call pnr_stage,placed_timing,done))

.PHONY: floorplan place ci-place check-floorplan check-floorplan-selftest layout-picture pnr-force
pnr-force:

floorplan: $(PNR_DIR)/power_grid.odb

place: $(PNR_DIR)/placed_timing.done

# CI: synthesis through the stitched global placement, then the gates
ci-place: $(PNR_DIR)/scan_stitch.odb
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@$(PNR_CMD) flow/ci_checks.tcl > $(PNR_DIR)/logs/ci_checks.log 2>&1 || \
	  { grep -v '^read ' $(PNR_DIR)/logs/ci_checks.log | tail -n 30; exit 1; }
	@cat $(PNR_DIR)/reports/ci_checks.rpt
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/scan_stitch.def \
	  --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

check-floorplan: $(PNR_DIR)/detail_place.odb
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/detail_place.def \
	  --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The bad case moves the link transmit pins to the west edge in the settings.
# Only a verdict of failure (status 1) passes; a check that cannot run (2) does not.
check-floorplan-selftest: $(PNR_DIR)/scan_stitch.odb
	@status=0; $(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/scan_stitch.def \
	  --settings tests/cases/floorplan_settings_wrong_pin_side.tcl --lef-dir $(PLATFORM_DIR)/lef || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-selftest: the check fails on the bad settings, as it must"; \
	else echo "check-floorplan-selftest: expected status 1, got $$status"; exit 1; fi

layout-picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/detail_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/detail_place.def PICTURE_PNG=$@ \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(PNR_DIR)/logs/layout_picture.log 2>&1
