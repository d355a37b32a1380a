VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_ODB ?= $(BUILD_DIR)/final/dockage_wto.odb
VIEW_CORNERS = slow fast

.PHONY: views

views: $(VIEWS_DIR)/dockage_wto.lef $(VIEWS_DIR)/dockage_wto.v $(VIEWS_DIR)/dockage_wto.sdc \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dockage_wto_$(corner).spef $(VIEWS_DIR)/dockage_wto_$(corner).lib) \
       $(BUILD_DIR)/final/dockage_wto.gds

view_stage = BUILD_DIR=$(BUILD_DIR) ODB=$(VIEWS_ODB) $(OPENROAD) -no_init -exit flow/views.tcl

# abstract and netlist
$(VIEWS_DIR)/dockage_wto.lef $(VIEWS_DIR)/dockage_wto.v &: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(view_stage) > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# parasitics, one extraction a corner
$(VIEWS_DIR)/dockage_wto_%.spef: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=spef CORNER=$* $(view_stage) > $(VIEWS_DIR)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/spef_$*.log; exit 1; }

# the functional constraints as the timer read them, with the derate and
# with the port budgets against this layout's clock arrival
$(VIEWS_DIR)/dockage_wto.sdc: $(VIEWS_DIR)/dockage_wto_slow.spef constraints/func.sdc constraints/common.sdc flow/views.tcl
	VIEW=sdc $(view_stage) > $(VIEWS_DIR)/sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc.log; exit 1; }
	grep -q '^set_timing_derate -cell_delay -late' $@

# the timing models take the same constraints without port drivers, since
# write_timing_model counts a driving cell into every arc
$(VIEWS_DIR)/dockage_wto_model.sdc: $(VIEWS_DIR)/dockage_wto.sdc
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/dockage_wto_%.lib: $(VIEWS_DIR)/dockage_wto_%.spef $(VIEWS_DIR)/dockage_wto_model.sdc flow/views.tcl
	VIEW=liberty CORNER=$* $(view_stage) > $(VIEWS_DIR)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1; }
	test -s $@
