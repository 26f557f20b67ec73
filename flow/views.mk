# Hand-off views of the filled block, included by the top Makefile

# VIEWS_LAYOUT is the folder of the released layout (see the Makefile).
VIEWS_LAYOUT ?= $(PNR_DIR)
VIEWS_DIR ?= $(PNR_DIR)/../views
VIEW_CORNERS := SS_aged TT FF
VIEWS_SHARED := mha.lef mha.v mha.spef mha.sdc mha.gds grade_setup.tcl
VIEWS_INPUTS := $(VIEWS_LAYOUT)/fill.odb $(VIEWS_LAYOUT)/final.gds \
  flow/views.tcl flow/load.tcl flow/settings.tcl $(PNR_PROCS) flow/grade_setup.tcl $(FUNC_SDC)

.PHONY: views views-check views-check-selftest
views: $(VIEW_CORNERS:%=$(VIEWS_DIR)/mha_%.lib) $(VIEWS_SHARED:%=$(VIEWS_DIR)/%)
	@$(views_check)

# One session a corner. The slow corner's session also writes the views that
# every corner shares.
$(VIEWS_DIR)/mha_%.lib: $(VIEWS_INPUTS) | $(GRADE_TARGET)
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views at $*"
	@PNR_DIR=$(VIEWS_LAYOUT) VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) flow/views.tcl > $(VIEWS_DIR)/logs/views_$*.log 2>&1 || \
	  { tail -n 30 $(VIEWS_DIR)/logs/views_$*.log; echo "views at $* failed, log in $(VIEWS_DIR)/logs/views_$*.log"; exit 1; }

$(VIEWS_SHARED:%=$(VIEWS_DIR)/%) &: $(VIEWS_DIR)/mha_$(SLOW_CORNER).lib
	@ls $(VIEWS_SHARED:%=$(VIEWS_DIR)/%) > /dev/null

# Views check
# The timer links the netlist to the slow corner's cell libraries, because the
# SDC names its library cells by those libraries.
VIEWS_CHECK_LIBERTY = $(wildcard $(GRADE_DIR)/*$(SLOW_CORNER)*.lib)
views_check = $(PYTHON) scripts/check_views.py $(VIEWS_DIR) --corners $(VIEW_CORNERS) \
  --cell-liberty $(VIEWS_CHECK_LIBERTY)

views-check:
	@$(views_check)

# Each bad input must end in status 1 with its own failure line, and a missing
# view in status 2. Arguments: case, options, status, expected line.
VIEWS_SELFTEST_DIR ?= $(BUILD)/views-selftest

define views_check_expect
status=0; $(views_check) $(2) > $(VIEWS_SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq $(3) ] && grep -q -E '$(4)' $(VIEWS_SELFTEST_DIR)/$(1).log; then \
  echo "views-check-selftest: $(1): status $$status as it must"; grep -m 2 -E '$(4)' $(VIEWS_SELFTEST_DIR)/$(1).log; \
else \
  echo "views-check-selftest: $(1): expected status $(3) and '$(4)', got $$status"; \
  tail -n 5 $(VIEWS_SELFTEST_DIR)/$(1).log; exit 1; \
fi
endef

views-check-selftest:
	@mkdir -p $(VIEWS_SELFTEST_DIR)
	@awk -f tests/cases/views_lef_pin_removed.awk $(VIEWS_DIR)/mha.lef > $(VIEWS_SELFTEST_DIR)/pin_removed.lef
	@$(call views_check_expect,lef_pin_removed,--lef $(VIEWS_SELFTEST_DIR)/pin_removed.lef,1,port reg_ack has no LEF pin)
	@awk -f tests/cases/views_lef_pin_moved.awk $(VIEWS_DIR)/mha.lef > $(VIEWS_SELFTEST_DIR)/pin_moved.lef
	@$(call views_check_expect,lef_pin_moved,--lef $(VIEWS_SELFTEST_DIR)/pin_moved.lef,1,M5 pin shape .* is in no LEF pin)
	@awk -f tests/cases/views_liberty_missing_arc.awk $(VIEWS_DIR)/mha_TT.lib > $(VIEWS_SELFTEST_DIR)/missing_arc.lib
	@$(call views_check_expect,liberty_missing_arc,--liberty TT=$(VIEWS_SELFTEST_DIR)/missing_arc.lib,1,\(TT\): input mesh_req_valid has no setup arc to clk)
	@sed -f tests/cases/views_liberty_bus_range.sed $(VIEWS_DIR)/mha_FF.lib > $(VIEWS_SELFTEST_DIR)/bus_range.lib
	@$(call views_check_expect,liberty_bus_range,--liberty FF=$(VIEWS_SELFTEST_DIR)/bus_range.lib,1,bus reg_addr type is \[10:0\] width 11)
	@sed -f tests/cases/views_liberty_cell_area.sed $(VIEWS_DIR)/mha_SS_aged.lib > $(VIEWS_SELFTEST_DIR)/cell_area.lib
	@$(call views_check_expect,liberty_cell_area,--liberty SS_aged=$(VIEWS_SELFTEST_DIR)/cell_area.lib,1,area 30983.651 is not the LEF outline)
	@cat $(VIEWS_DIR)/mha.sdc tests/cases/views_sdc_unknown_port.sdc > $(VIEWS_SELFTEST_DIR)/unknown_port.sdc
	@$(call views_check_expect,sdc_unknown_port,--sdc $(VIEWS_SELFTEST_DIR)/unknown_port.sdc,1,read_sdc: Warning .*port .mesh_req_spare. not found)
	@$(call views_check_expect,gds_missing,--gds $(VIEWS_SELFTEST_DIR)/missing.gds,2,UNDECIDED .*missing.gds: no such file)
