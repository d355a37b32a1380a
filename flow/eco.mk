ECO_BUILD = build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_CASES = $(ECO_BUILD)/cases
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_DIR = $(ECO_BUILD)/final
ECO_FINAL_ODB = $(ECO_DIR)/$(DESIGN).odb
ECO_FINAL_GDS = $(ECO_DIR)/$(DESIGN).gds
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-src eco-synth eco-unit eco-base-check eco-base-check-test eco-layout eco-checks base-digest \
        mask-report mask-report-test eco-views eco-check-views eco-integration-tables eco-spares eco-image

NUM_BUSES_OF = sed -n 's/^ *parameter NUM_BUSES = \([0-9]*\).*/\1/p'

# patched copy of the sources
# The patches go in this order with no fuzz, and a reject stops the copy.
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_COPIED := $(shell find design.json rtl tb model -type f -not -name '*.pyc' | sort)

$(ECO_BUILD)/src.hash: $(ECO_PATCHES) FORCE
	@$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py)

$(ECO_DESIGN): $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco-src: $$patch does not apply to release 1.1"; exit 1; }; \
	done
	@rm -rf $(ECO_CASES)
	@echo "eco-src: bench cases of the patched model"
	buses=$$($(NUM_BUSES_OF) $(ECO_SOURCE)/rtl/$(DESIGN).v); test -n "$$buses" && \
	  $(PYTHON) $(ECO_SOURCE)/model/make_cases.py --buses $$buses --output $(ECO_CASES)
	@for case in $(ECO_CASES)/*.hex; do \
	  cmp -s $$case tests/cases/$$(basename $$case) || echo "eco-src: $$case differs from release 1.1's"; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE) $@

eco-src: $(ECO_DESIGN)

# synthesis of the patched RTL
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_NUM_BUSES = $(shell $(NUM_BUSES_OF) $(ECO_SOURCE)/rtl/$(DESIGN).v)

$(ECO_SYNTH_DIR)/inputs.hash: $(ECO_DESIGN) FORCE
	@$(call stamp,$@,$(ECO_RTL_FILES) flow/synth.tcl flow/unbuffer.v,NUM_BUSES=$(ECO_NUM_BUSES) ABC_DELAY_PS=$(ABC_DELAY_PS) PDK_ROOT=$(PDK_ROOT) "$$(yosys -V)")

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.hash
	SYNTH_DIR=$(ECO_SYNTH_DIR) NUM_BUSES=$(ECO_NUM_BUSES) ABC_DELAY_PS=$(ABC_DELAY_PS) RTL_FILES="$(ECO_RTL_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(ECO_SYNTH_DIR)/yosys.log -c flow/synth.tcl

eco-synth: $(ECO_SYNTH_NETLIST)

# unit bench of wto_config
# Sign-off runs this bench only in coverage and mutants, where a failing run is
# an error and catches no fault, so the write-wins fault is planted against
# this target. The copy is made only when missing, so that a planted fault stays.
ECO_UNIT_FILES = $(addprefix $(ECO_SOURCE)/rtl/,wto_sync.v wto_icg.v wto_secded_encode.v wto_config.v) eco/unit/wto_config_tb.sv
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

eco-unit: | $(ECO_DESIGN)
	@mkdir -p $(ECO_BUILD)/unit
	@iverilog -g2012 -DFUNCTIONAL -o $(ECO_BUILD)/unit/sim.vvp -s wto_config_tb $(ECO_UNIT_FILES) \
	  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v > $(ECO_BUILD)/unit/compile.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/unit/compile.log; echo "eco-unit: FAIL compilation"; exit 1; }
	@vvp -n $(ECO_BUILD)/unit/sim.vvp > $(ECO_BUILD)/unit/sim.log 2>&1; status=$$?; \
	  grep -E "BENCH|checks" $(ECO_BUILD)/unit/sim.log; \
	  test $$status -eq 0 && ! grep -q "BENCH FAIL" $(ECO_BUILD)/unit/sim.log && grep -q "^BENCH PASS" $(ECO_BUILD)/unit/sim.log

# base layers of release 1.1
# The rebuilt base GDS must equal the committed digest of the release, or the
# change would go onto a base that no wafer carries.
BASE_DIGEST = signoff/base_1_1.digest
DIGEST_THREADS ?= 4

$(ECO_BUILD)/base.digest: $(FINAL_GDS) $(BASE_DIGEST) scripts/gds_digest.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_digest.py $(FINAL_GDS) --output $@.new --threads $(DIGEST_THREADS)
	$(PYTHON_EXE) scripts/gds_digest.py --compare $(BASE_DIGEST) $@.new --layers $(KIT_LAYERS)
	mv $@.new $@

eco-base-check: $(ECO_BUILD)/base.digest

# digest of the base as built here, for the release to commit
base-digest: $(FINAL_GDS) scripts/gds_digest.py
	@mkdir -p $(ECO_BUILD)
	$(PYTHON_EXE) scripts/gds_digest.py $(FINAL_GDS) --output $(ECO_BUILD)/base_built.digest --threads $(DIGEST_THREADS)

# The comparison must pass the base against its own digest and fail on a copy
# with one shape added on Metal2 and on one with a shape added on Activ.
ECO_TEST_DIR = $(ECO_BUILD)/tests
BASE_TEST_CASES = Metal2:10/0 Activ:1/0

eco-base-check-test: scripts/gds_digest.py scripts/gds_edit.py
	@test -f $(FINAL_GDS) || { echo "eco-base-check-test: FAIL no base $(FINAL_GDS)"; exit 1; }
	@mkdir -p $(ECO_TEST_DIR); failed=0; \
	$(PYTHON_EXE) scripts/gds_digest.py $(FINAL_GDS) --output $(ECO_TEST_DIR)/base.digest --threads $(DIGEST_THREADS) || exit 1; \
	if $(PYTHON_EXE) scripts/gds_digest.py --compare $(ECO_TEST_DIR)/base.digest $(ECO_TEST_DIR)/base.digest; then \
	  echo "eco-base-check-test: the base equals its own digest"; \
	else echo "eco-base-check-test: FAIL the base differs from its own digest"; failed=1; fi; \
	for case in $(BASE_TEST_CASES); do \
	  name=$${case%%:*}; layer=$${case#*:}; changed=$(ECO_TEST_DIR)/added_$$name.gds; \
	  $(PYTHON_EXE) scripts/gds_edit.py $(FINAL_GDS) $$changed --add-box $$layer || exit 1; \
	  $(PYTHON_EXE) scripts/gds_digest.py $$changed --output $$changed.digest --threads $(DIGEST_THREADS) || exit 1; \
	  output=$$($(PYTHON_EXE) scripts/gds_digest.py --compare $(ECO_TEST_DIR)/base.digest $$changed.digest --layers $(KIT_LAYERS)); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -eq 1 ] && echo "$$output" | grep -q "^gds_digest: layer $$name.* ($$layer) differs"; then \
	    echo "eco-base-check-test: a shape added on $$name was found"; \
	  else echo "eco-base-check-test: FAIL a shape added on $$name was not found"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "eco-base-check-test: PASS"

# the change on the release 1.1 database
# eco_change.tcl rewires the spare cells and routes the changed nets, and
# eco_layers.tcl routes again on upper layers what broke an antenna rule, then
# writes the database, DEF and netlist and streams the GDS.
ECO_CHANGE_INPUTS = $(FINAL_ODB) $(PHYSICAL_SDC_FILES) flow/eco_change.tcl flow/eco_edits.tcl flow/eco_procs.tcl \
                    flow/eco_layers.tcl flow/stage_report.tcl flow/clock_trunks.tcl flow/kit.tcl
eco_stage = BUILD_DIR=$(BUILD_DIR) ECO_DIR=$(ECO_DIR) THREADS=$(THREADS) $(OPENROAD) -no_init -threads $(THREADS) -exit

$(ECO_DIR)/inputs.hash: $(ECO_CHANGE_INPUTS) FORCE
	@$(call stamp,$@,$(ECO_CHANGE_INPUTS),THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) "$$($(OPENROAD) -version)" "$$(klayout -v)")

$(ECO_DIR)/routed.odb: $(ECO_DIR)/inputs.hash $(ECO_BUILD)/base.digest
	$(eco_stage) flow/eco_change.tcl $(call stage_log,eco_change)

$(ECO_FINAL_GDS): $(ECO_DIR)/routed.odb
	$(eco_stage) flow/eco_layers.tcl $(call stage_log,eco_layers)
	test -s $@

$(ECO_FINAL_ODB) $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).v: $(ECO_FINAL_GDS) ;

eco-layout: $(ECO_FINAL_GDS)

# masks that the change makes
# Every layer other than Metal1 to Metal5 and Via1 to Via4 must be unchanged.
MASK_REPORT = $(ECO_BUILD)/mask_report.txt

mask-report: $(FINAL_GDS) $(ECO_FINAL_GDS) scripts/mask_report.py scripts/gds_digest.py
	$(PYTHON_EXE) scripts/mask_report.py $(FINAL_GDS) $(ECO_FINAL_GDS) --layers $(KIT_LAYERS) \
	  --output $(MASK_REPORT) --threads $(DIGEST_THREADS)

# the report must pass two equal files and fail a copy with one standard cell moved
mask-report-test: scripts/mask_report.py scripts/gds_digest.py scripts/gds_edit.py
	@test -f $(FINAL_GDS) || { echo "mask-report-test: FAIL no base $(FINAL_GDS)"; exit 1; }
	@mkdir -p $(ECO_TEST_DIR); failed=0; \
	cp $(FINAL_GDS) $(ECO_TEST_DIR)/copy.gds; \
	if $(PYTHON_EXE) scripts/mask_report.py $(FINAL_GDS) $(ECO_TEST_DIR)/copy.gds --layers $(KIT_LAYERS) \
	     --output $(ECO_TEST_DIR)/mask_equal.txt --threads $(DIGEST_THREADS); then \
	  echo "mask-report-test: equal files pass"; \
	else echo "mask-report-test: FAIL equal files do not pass"; failed=1; fi; \
	$(PYTHON_EXE) scripts/gds_edit.py $(FINAL_GDS) $(ECO_TEST_DIR)/moved.gds --move-instance 'sg13g2_nand2_1' 5 0 || exit 1; \
	$(PYTHON_EXE) scripts/mask_report.py $(FINAL_GDS) $(ECO_TEST_DIR)/moved.gds --layers $(KIT_LAYERS) \
	  --output $(ECO_TEST_DIR)/mask_moved.txt --threads $(DIGEST_THREADS); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^Activ.drawing " $(ECO_TEST_DIR)/mask_moved.txt; then \
	  echo "mask-report-test: a moved cell fails the report"; \
	else echo "mask-report-test: FAIL a moved cell was not found (exit $$status)"; failed=1; fi; \
	test $$failed -eq 0 && echo "mask-report-test: PASS"

# The hand-off views, their read-back and the project's own checks of the
# change run the release's own rules on build/eco, whose final folder holds
# the change's layout; -o keeps make from building that folder as a stage.
ECO_VIEWS = $(ECO_BUILD)/views
eco_make = $(MAKE) BUILD_DIR=$(ECO_BUILD) $(foreach file,$(ECO_FINAL_GDS) $(ECO_FINAL_ODB) $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).v,-o $(file))

eco-views: $(ECO_FINAL_GDS)
	$(eco_make) views

eco-check-views: eco-views
	$(eco_make) check-views

eco-integration-tables: eco-views
	$(eco_make) integration-tables

# the own checks on the change's layout and the patched RTL
eco-checks: eco-views $(ECO_DESIGN)
	$(eco_make) -k checks RTL_FILES="$(ECO_RTL_FILES)" EXPECTED_ID=57544F02

# the spare cells that the change uses and the ones left, by group
eco-spares: $(ECO_FINAL_ODB) scripts/spare_use.tcl
	@set -o pipefail; ODB=$(ECO_FINAL_ODB) $(OPENROAD) -no_init -exit scripts/spare_use.tcl 2>&1 \
	  | grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO)' | tee $(ECO_BUILD)/spares.txt
	@tail -1 $(ECO_BUILD)/spares.txt | grep -q '^spare_use: [0-9]* cells used'

# the west of the layout with the change's nets and groups
eco-image: runs/eco.png

runs/eco.png: $(ECO_FINAL_ODB) flow/eco_image.tcl
	BUILD_DIR=$(BUILD_DIR) ECO_DIR=$(ECO_DIR) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init flow/eco_image.tcl > $(ECO_DIR)/image.log 2>&1
	test -s $@
