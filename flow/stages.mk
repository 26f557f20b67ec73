# Layout stages, included by the top Makefile

PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/mha.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
GRADE_DIR ?= build/grade
SLOW_CORNER ?= SS_aged
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
PICTURE_CMD ?= openroad -no_init -exit
export PNR_DIR SYNTH_NETLIST FUNC_SDC SHIFT_SDC GRADE_DIR PLATFORM_DIR

# The grade set-up's target runs ahead of setup.
GRADE_TARGET ?= grade

PNR_SHARED := flow/load.tcl flow/settings.tcl $(PNR_PROCS) $(FUNC_SDC)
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

pnr_previous_cts := detail_place
pnr_previous_scan_order := cts
pnr_previous_cts_repair := scan_order
pnr_previous_global_route := cts_repair
pnr_previous_detail_route := global_route
pnr_previous_route_eco := detail_route
pnr_previous_fill := route_eco

# The clock tree stage reads the grade set-up's clock layer rules, and the
# stages from the repair behind the tree on read them and the shift
# constraints. The scan stitch and the scan reorder share their procedures.
ROUTE_STAGES := cts scan_order cts_repair global_route detail_route route_eco fill
SHIFT_STAGES := cts_repair global_route detail_route route_eco fill
pnr_extra_cts := $(GRADE_DIR)/clock_layers.tcl
$(foreach stage,$(SHIFT_STAGES),$(eval pnr_extra_$(stage) := $(GRADE_DIR)/clock_layers.tcl $(SHIFT_SDC)))
pnr_extra_scan_stitch := flow/scan_procs.tcl
pnr_extra_scan_order := flow/scan_procs.tcl

pnr_inputs = flow/$(1).tcl $(PNR_SHARED) $(pnr_extra_$(1)) \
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

$(foreach stage,$(PNR_STAGES) $(ROUTE_STAGES),$(eval $(call pnr_stage,$(stage),odb)))
$(eval $(call pnr_stage,placed_timing,done))

.PHONY: floorplan place cts route gds ci-place check-floorplan check-floorplan-selftest layout-picture pnr-force
pnr-force:

floorplan: $(PNR_DIR)/power_grid.odb

place: $(PNR_DIR)/placed_timing.done

cts: $(PNR_DIR)/cts_repair.odb

route: $(PNR_DIR)/fill.odb

# CI: synthesis through the stitched global placement, then the gates
ci-place: $(PNR_DIR)/scan_stitch.odb
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@$(PNR_CMD) flow/ci_checks.tcl > $(PNR_DIR)/logs/ci_checks.log 2>&1 || \
	  { grep -v '^read ' $(PNR_DIR)/logs/ci_checks.log | tail -n 30; exit 1; }
	@cat $(PNR_DIR)/reports/ci_checks.rpt
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/scan_stitch.def \
	  --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# The chains take their final order after the clock tree, so the check reads
# the layout behind the repair that follows it.
check-floorplan: $(PNR_DIR)/cts_repair.odb
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/cts_repair.def \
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

# GDS: the filled layout streamed by KLayout with the kit's cell layouts. The
# platform has no layout of the fakeram macros, which stay empty cells.
KLAYOUT ?= klayout
GDS_EMPTY_CELLS ?= fakeram.*
PNR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/fill.odb flow/gds.py
	@echo "layout stage gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/fill.def -rd out_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd lefs="$(PNR_LEFS)" -rd empty="$(GDS_EMPTY_CELLS)" \
	  > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_DIR)/logs/gds.log

# Clock trunk wire by layer in the filled layout. The self-test's case routes
# a trunk on M4 from one pin to another, so only a verdict of failure
# (status 1) passes it; a check that cannot run (2) does not.
CLOCK_CHECK_CMD ?= openroad -no_init -threads 1 -exit
CLOCK_PORTS := clk reg_clk
clock_check = CLOCK_LAYERS_DEF=$(1) CLOCK_LAYERS_LEFS="$(PNR_LEFS)" \
  CLOCK_LAYERS_LIBS="$(wildcard $(GRADE_DIR)/*$(SLOW_CORNER)*.lib)" CLOCK_LAYERS_PORTS="$(2)" \
  CLOCK_LAYERS_REPORT=$(3) $(CLOCK_CHECK_CMD) scripts/clock_trunk_layers.tcl

.PHONY: check-clock-layers check-clock-layers-selftest
check-clock-layers: $(PNR_DIR)/fill.odb | $(GRADE_TARGET)
	@$(call clock_check,$(PNR_DIR)/fill.def,$(CLOCK_PORTS),$(PNR_DIR)/reports/clock_trunk_layers.rpt) \
	  > $(PNR_DIR)/logs/clock_trunk_layers.log 2>&1 || { cat $(PNR_DIR)/reports/clock_trunk_layers.rpt 2>/dev/null || \
	  tail -n 20 $(PNR_DIR)/logs/clock_trunk_layers.log; exit 1; }
	@cat $(PNR_DIR)/reports/clock_trunk_layers.rpt

check-clock-layers-selftest: | $(GRADE_TARGET)
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@status=0; $(call clock_check,tests/cases/clock_trunk_on_m4.def,clk,$(PNR_DIR)/reports/clock_trunk_selftest.rpt) \
	  > $(PNR_DIR)/logs/clock_trunk_selftest.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-clock-layers-selftest: the check fails on the trunk routed on M4, as it must"; \
	else echo "check-clock-layers-selftest: expected status 1, got $$status"; tail -n 20 $(PNR_DIR)/logs/clock_trunk_selftest.log; exit 1; fi

# Routed picture of the layout from its GDS, with the clock gates marked
.PHONY: routed-picture
routed-picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: $(PNR_DIR)/final.gds scripts/routed_picture.py scripts/clock_gate_cells.py
	$(PYTHON) scripts/clock_gate_cells.py $(PNR_DIR)/fill.def --lefs $(PNR_LEFS) > $(PNR_DIR)/reports/clock_gate_cells.txt
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/routed_picture.py -rd gds=$(PNR_DIR)/final.gds \
	  -rd cells=$(PNR_DIR)/reports/clock_gate_cells.txt -rd png=$@ -rd width=600
