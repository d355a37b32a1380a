BUILD_DIR ?= build
OPENROAD ?= openroad
PHYSICAL_NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD_DIR)/synth/dockage_wto.v)
PHYSICAL_SDC ?= $(or $(SDC),constraints/dockage_wto.sdc)
PHYSICAL_SDC_FILES ?= $(or $(SDC_FILES),$(PHYSICAL_SDC) constraints/common.sdc)

.PHONY: floorplan scan pdn place cts route eco final layout place-image route-image \
        check-floorplan physical-force

floorplan: $(BUILD_DIR)/floorplan/dockage_wto.odb
scan: $(BUILD_DIR)/scan/dockage_wto.odb
pdn: $(BUILD_DIR)/pdn/dockage_wto.odb
place: $(BUILD_DIR)/place/dockage_wto.odb
cts: $(BUILD_DIR)/cts/dockage_wto.odb
route: $(BUILD_DIR)/route/dockage_wto.odb
eco: $(BUILD_DIR)/eco/dockage_wto.odb
final: $(BUILD_DIR)/final/dockage_wto.gds
layout: final

# the ECO stage sits between routing and the final views; ECO = 0 leaves it out
ECO ?= 1
FINAL_SOURCE = $(if $(filter 1,$(ECO)),eco,route)

# a stage's inputs.hash holds a hash of its input files, the kit and the tool,
# and is rewritten only when that changes, so a stage reruns on new content
# and not on a newer date
physical_hash = mkdir -p $(dir $1) && \
  { echo $(PDK_ROOT) $(FLOW_HOME); $(OPENROAD) -version; sha256sum $2; } | sha256sum > $1.$$$$.new && \
  if cmp -s $1.$$$$.new $1; then rm $1.$$$$.new; else mv $1.$$$$.new $1; fi

openroad_stage = BUILD_DIR=$(BUILD_DIR) $(OPENROAD) -no_init -exit
stage_log = > $(@D)/$1.log 2>&1 || { tail -20 $(@D)/$1.log; exit 1; }

FLOORPLAN_INPUTS = $(PHYSICAL_NETLIST) flow/floorplan.tcl flow/kit.tcl
SCAN_INPUTS = $(BUILD_DIR)/floorplan/dockage_wto.odb flow/scan_replace.tcl flow/kit.tcl
PDN_INPUTS = $(BUILD_DIR)/scan/dockage_wto.odb flow/pdn.tcl flow/kit.tcl
PLACE_INPUTS = $(BUILD_DIR)/pdn/dockage_wto.odb $(PHYSICAL_SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/kit.tcl
CTS_INPUTS = $(BUILD_DIR)/place/dockage_wto.odb $(PHYSICAL_SDC_FILES) flow/cts.tcl flow/stage_report.tcl flow/layer_rc.tcl flow/kit.tcl
ROUTE_INPUTS = $(BUILD_DIR)/cts/dockage_wto.odb $(PHYSICAL_SDC_FILES) flow/route.tcl flow/route_trunks.tcl flow/trunk_antennas.tcl flow/trunk_notches.tcl flow/route_signals.tcl flow/clock_trunks.tcl flow/stage_report.tcl flow/layer_rc.tcl flow/kit.tcl
ECO_INPUTS = $(BUILD_DIR)/route/dockage_wto.odb $(PHYSICAL_SDC_FILES) flow/eco.tcl flow/clock_trunks.tcl flow/stage_report.tcl flow/layer_rc.tcl flow/kit.tcl
FINAL_INPUTS = $(BUILD_DIR)/$(FINAL_SOURCE)/dockage_wto.odb flow/final.tcl flow/kit.tcl

$(BUILD_DIR)/floorplan/inputs.hash: $(FLOORPLAN_INPUTS) physical-force
	@$(call physical_hash,$@,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/floorplan/dockage_wto.odb: $(BUILD_DIR)/floorplan/inputs.hash
	NETLIST=$(PHYSICAL_NETLIST) $(openroad_stage) flow/floorplan.tcl $(call stage_log,floorplan)

$(BUILD_DIR)/scan/inputs.hash: $(SCAN_INPUTS) physical-force
	@$(call physical_hash,$@,$(SCAN_INPUTS))

$(BUILD_DIR)/scan/dockage_wto.odb: $(BUILD_DIR)/scan/inputs.hash
	$(openroad_stage) flow/scan_replace.tcl $(call stage_log,scan_replace)

$(BUILD_DIR)/pdn/inputs.hash: $(PDN_INPUTS) physical-force
	@$(call physical_hash,$@,$(PDN_INPUTS))

$(BUILD_DIR)/pdn/dockage_wto.odb: $(BUILD_DIR)/pdn/inputs.hash
	$(openroad_stage) flow/pdn.tcl $(call stage_log,pdn)

$(BUILD_DIR)/place/inputs.hash: $(PLACE_INPUTS) physical-force
	@$(call physical_hash,$@,$(PLACE_INPUTS))

$(BUILD_DIR)/place/dockage_wto.odb: $(BUILD_DIR)/place/inputs.hash
	SDC=$(PHYSICAL_SDC) $(openroad_stage) flow/place.tcl $(call stage_log,place)

$(BUILD_DIR)/cts/inputs.hash: $(CTS_INPUTS) physical-force
	@$(call physical_hash,$@,$(CTS_INPUTS))

$(BUILD_DIR)/cts/dockage_wto.odb: $(BUILD_DIR)/cts/inputs.hash
	SDC=$(PHYSICAL_SDC) $(openroad_stage) flow/cts.tcl $(call stage_log,cts)

$(BUILD_DIR)/route/inputs.hash: $(ROUTE_INPUTS) physical-force
	@$(call physical_hash,$@,$(ROUTE_INPUTS))

$(BUILD_DIR)/route/dockage_wto.odb: $(BUILD_DIR)/route/inputs.hash
	SDC=$(PHYSICAL_SDC) $(openroad_stage) flow/route.tcl $(call stage_log,route)
	@for round in 1 2 3; do \
	  $(openroad_stage) flow/route_trunks.tcl > $(@D)/route_trunks_$$round.log 2>&1 || { tail -20 $(@D)/route_trunks_$$round.log; exit 1; }; \
	  $(openroad_stage) flow/trunk_antennas.tcl > $(@D)/trunk_antennas_$$round.log 2>&1; status=$$?; \
	  grep -E "^trunk antenna|Error" $(@D)/trunk_antennas_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 3 ]; then echo "trunk antennas: not closed, see $(@D)"; exit 1; fi; \
	done
	@for round in 1 2 3; do \
	  $(openroad_stage) flow/trunk_notches.tcl > $(@D)/trunk_notches_$$round.log 2>&1; status=$$?; \
	  grep -E "^trunk notches|Error" $(@D)/trunk_notches_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 3 ]; then echo "trunk notches: not closed, see $(@D)"; exit 1; fi; \
	done
	SDC=$(PHYSICAL_SDC) $(openroad_stage) flow/route_signals.tcl $(call stage_log,route_signals)

$(BUILD_DIR)/eco/inputs.hash: $(ECO_INPUTS) physical-force
	@$(call physical_hash,$@,$(ECO_INPUTS))

$(BUILD_DIR)/eco/dockage_wto.odb: $(BUILD_DIR)/eco/inputs.hash
	SDC=$(PHYSICAL_SDC) $(openroad_stage) flow/eco.tcl $(call stage_log,eco)

# the odb, DEF, netlist and GDS come from one run; the source checkpoint is
# among the stamp's inputs, so switching ECO on or off reruns it
$(BUILD_DIR)/final/inputs.hash: $(FINAL_INPUTS) physical-force
	@$(call physical_hash,$@,$(FINAL_INPUTS))

$(BUILD_DIR)/final/dockage_wto.gds: $(BUILD_DIR)/final/inputs.hash
	SOURCE_STAGE=$(FINAL_SOURCE) $(openroad_stage) flow/final.tcl $(call stage_log,final)

$(BUILD_DIR)/final/dockage_wto.odb $(BUILD_DIR)/final/dockage_wto.def $(BUILD_DIR)/final/dockage_wto.v: \
  $(BUILD_DIR)/final/dockage_wto.gds ;

# save_image needs the GUI, which runs here without a display
place-image: runs/place.png

runs/place.png: $(BUILD_DIR)/place/dockage_wto.odb flow/layout_image.tcl
	BUILD_DIR=$(BUILD_DIR) STAGE=place IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init flow/layout_image.tcl > $(BUILD_DIR)/place/image.log 2>&1
	test -s $@

route-image: runs/route.png

runs/route.png: $(BUILD_DIR)/route/dockage_wto.odb flow/layout_image.tcl
	BUILD_DIR=$(BUILD_DIR) STAGE=route IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init flow/layout_image.tcl > $(BUILD_DIR)/route/image.log 2>&1
	test -s $@

check-floorplan: $(BUILD_DIR)/place/dockage_wto.odb
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

physical-force:
