# Hand-off views of claytonia_ddc

VIEWS_ODB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEWS_OPENROAD := VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl
VIEWS_INPUTS := $(VIEWS_ODB) flow/views.tcl $(COMMON)

# One OpenROAD session a step
# $(1) step, $(2) further inputs, $(3) result in the views folder
views_step = $(call stage,views_$(1),$(VIEWS_INPUTS) $(2),VIEWS_STEP=$(1) $(VIEWS_OPENROAD),$(VIEWS_DIR)/$(3))

.PHONY: views

# Build the flow's own database first, or take VIEWS_ODB as it is
views: private SETTINGS = threads=$(THREADS) odb=$(VIEWS_ODB) views=$(VIEWS_DIR)
views: $(if $(filter $(BUILD)/final.odb,$(VIEWS_ODB)),gds)
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	$(call views_step,layout,,claytonia_ddc.lef)
	$(call views_step,SS,$(SDC_FILES),claytonia_ddc_SS.lib)
	$(call views_step,TT,$(SDC_FILES),claytonia_ddc_TT.lib)
	$(call views_step,FF,$(SDC_FILES),claytonia_ddc_FF.lib)
	$(call views_step,func,$(SDC_FILES) $(VIEWS_DIR)/claytonia_ddc_SS.spef,claytonia_ddc_func.sdc)
	$(call views_step,scan_shift,constraints/scan_shift.sdc constraints/common.sdc $(VIEWS_DIR)/claytonia_ddc_SS.spef,claytonia_ddc_scan_shift.sdc)
	$(call stage,views_gds,$(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/claytonia_ddc.gds,$(VIEWS_DIR)/claytonia_ddc.gds)
	python3 scripts/check_views.py $(VIEWS_DIR)
