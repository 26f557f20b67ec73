# Hand-off views of the filled block, included by the top Makefile

VIEWS_DIR ?= $(PNR_DIR)/../views
VIEW_CORNERS := SS_aged TT FF
VIEWS_SHARED := mha.lef mha.v mha.spef mha.sdc mha.gds grade_setup.tcl
VIEWS_INPUTS := $(PNR_DIR)/fill.odb $(PNR_DIR)/final.gds \
  flow/views.tcl flow/load.tcl flow/settings.tcl flow/grade_setup.tcl $(FUNC_SDC)

.PHONY: views
views: $(VIEW_CORNERS:%=$(VIEWS_DIR)/mha_%.lib) $(VIEWS_SHARED:%=$(VIEWS_DIR)/%)

# One session a corner. The slow corner's session also writes the views that
# every corner shares.
$(VIEWS_DIR)/mha_%.lib: $(VIEWS_INPUTS) | $(GRADE_TARGET)
	$(if $(PNR_CMD),,$(error PNR_CMD is not set, tools/tools.mk defines it))
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views at $*"
	@VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) flow/views.tcl > $(VIEWS_DIR)/logs/views_$*.log 2>&1 || \
	  { tail -n 30 $(VIEWS_DIR)/logs/views_$*.log; echo "views at $* failed, log in $(VIEWS_DIR)/logs/views_$*.log"; exit 1; }

$(VIEWS_SHARED:%=$(VIEWS_DIR)/%) &: $(VIEWS_DIR)/mha_$(SLOW_CORNER).lib
	@ls $(VIEWS_SHARED:%=$(VIEWS_DIR)/%) > /dev/null
