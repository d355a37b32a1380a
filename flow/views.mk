VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_ODB ?= $(BUILD_DIR)/final/dockage_wto.odb
VIEW_CORNERS = slow fast
VIEW_TIMEOUT ?= 3600

.PHONY: views

views: $(VIEWS_DIR)/dockage_wto.lef $(VIEWS_DIR)/dockage_wto.v \
       $(VIEWS_DIR)/dockage_wto.sdc $(VIEWS_DIR)/dockage_wto_shift.sdc \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dockage_wto_$(corner).spef $(VIEWS_DIR)/dockage_wto_$(corner).lib) \
       $(VIEWS_DIR)/clock_trunks.rpt $(BUILD_DIR)/final/dockage_wto.gds

view_stage = BUILD_DIR=$(BUILD_DIR) ODB=$(VIEWS_ODB) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit flow/views.tcl

# abstract and netlist
$(VIEWS_DIR)/dockage_wto.lef $(VIEWS_DIR)/dockage_wto.v &: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(view_stage) > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# parasitics, one extraction a corner
$(VIEWS_DIR)/dockage_wto_%.spef: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=spef CORNER=$* $(view_stage) > $(VIEWS_DIR)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/spef_$*.log; exit 1; }

# each mode's constraints as the timer read them, with the derate and with
# the port budgets against this layout's clock arrival
$(VIEWS_DIR)/dockage_wto.sdc: $(VIEWS_DIR)/dockage_wto_slow.spef constraints/func.sdc constraints/common.sdc flow/views.tcl
	VIEW=sdc MODE=func $(view_stage) > $(VIEWS_DIR)/sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc.log; exit 1; }
	grep -q '^set_timing_derate -cell_delay -late' $@
	grep -q '^set_case_analysis 0 \[get_ports {scan_en}\]' $@

$(VIEWS_DIR)/dockage_wto_shift.sdc: $(VIEWS_DIR)/dockage_wto_slow.spef constraints/shift.sdc constraints/common.sdc flow/views.tcl
	VIEW=sdc MODE=shift $(view_stage) > $(VIEWS_DIR)/sdc_shift.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_shift.log; exit 1; }
	grep -q '^set_timing_derate -cell_delay -late' $@
	grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]' $@

# the timing models take the same constraints without port drivers, since
# write_timing_model counts a driving cell into every arc
$(VIEWS_DIR)/dockage_wto_model.sdc: $(VIEWS_DIR)/dockage_wto.sdc
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/dockage_wto_%.lib: $(VIEWS_DIR)/dockage_wto_%.spef $(VIEWS_DIR)/dockage_wto_model.sdc flow/views.tcl
	VIEW=liberty CORNER=$* $(view_stage) > $(VIEWS_DIR)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1; }
	test -s $@

# the clock-trunk report as a view; it is kept when it lists failures, since
# the verdict is check-clock-layers', but a run without its trunk count and
# summary line is a crash
$(VIEWS_DIR)/clock_trunks.rpt: $(VIEWS_ODB) scripts/clock_layers.tcl
	mkdir -p $(VIEWS_DIR)
	BUILD_DIR=$(BUILD_DIR) ODB=$(VIEWS_ODB) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit scripts/clock_layers.tcl > $@.new 2>&1; \
	  status=$$?; summary=$$(tail -1 $@.new); \
	  case "$$status $$summary" in \
	    "0 clock_layers: PASS"*|"1 clock_layers: FAIL ("*) ;; \
	    *) tail -20 $@.new; echo "clock trunk report: exit $$status without a summary line, see $@.new"; exit 1 ;; \
	  esac; \
	  grep -q -E '^[0-9]+ trunk nets, [0-9]+ leaf nets' $@.new || { echo "clock trunk report: no trunk count, see $@.new"; exit 1; }; \
	  echo "clock trunk report: $$summary"
	mv $@.new $@
