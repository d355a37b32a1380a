# Metal-only changes on a released database: the ECO stage's procedures, the
# routing limited to the changed nets and layers, the GDS digest of the base
# and the mask report, each with a test that is seen to fail. A change gives
# its edits as a Tcl file (ECO_EDITS), which is not part of the head between
# changes, so eco-layout stops when it is missing. The base is release 2.0,
# whose committed digest is signoff/base_2_0.digest. The change's layout goes
# to build/metal, apart from the physical flow's own ECO stage in build/eco.
ECO_BUILD = build/metal
ECO_DIR = $(ECO_BUILD)/final
ECO_FINAL_ODB = $(ECO_DIR)/$(DESIGN).odb
ECO_FINAL_GDS = $(ECO_DIR)/$(DESIGN).gds
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_EDITS ?=
BASE_DIGEST ?= signoff/base_2_0.digest

.PHONY: eco-base-check eco-base-check-test eco-layout eco-checks base-digest \
        mask-report mask-report-test eco-views eco-check-views eco-integration-tables eco-spares

# base layers of the released design
# The rebuilt base GDS must equal the committed digest of the release, or the
# change would go onto a base that no wafer carries.
DIGEST_THREADS ?= 4

$(ECO_BUILD)/base.digest: $(FINAL_GDS) $(BASE_DIGEST) scripts/gds_digest.py
	@test -n "$(BASE_DIGEST)" && test -f "$(BASE_DIGEST)" || { echo "eco-base-check: FAIL no committed base digest (BASE_DIGEST)"; exit 1; }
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

# the change on the released database
# eco_change.tcl sources the change's edits (ECO_EDITS), which rewire spare
# cells, and routes the changed nets, and
# eco_layers.tcl routes again on upper layers what broke an antenna rule, then
# writes the database, DEF and netlist and streams the GDS.
ECO_CHANGE_INPUTS = $(FINAL_ODB) $(PHYSICAL_SDC_FILES) flow/eco_change.tcl $(ECO_EDITS) flow/eco_procs.tcl \
                    flow/eco_layers.tcl flow/stage_report.tcl flow/clock_trunks.tcl flow/kit.tcl
eco_stage = BUILD_DIR=$(BUILD_DIR) ECO_DIR=$(ECO_DIR) ECO_EDITS=$(ECO_EDITS) THREADS=$(THREADS) $(OPENROAD) -no_init -threads $(THREADS) -exit

# the rules of the change's layout stand only in the top make, since the
# views of the change are made by a make whose build folder is build/metal
ifneq ($(BUILD_DIR),$(ECO_BUILD))
$(ECO_DIR)/inputs.hash: $(ECO_CHANGE_INPUTS) FORCE
	@test -n "$(ECO_EDITS)" && test -f "$(ECO_EDITS)" || { echo "eco-layout: FAIL no edits of a change (ECO_EDITS)"; exit 1; }
	@$(call stamp,$@,$(ECO_CHANGE_INPUTS),THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) "$$($(OPENROAD) -version)" "$$(klayout -v)")

$(ECO_DIR)/routed.odb: $(ECO_DIR)/inputs.hash $(ECO_BUILD)/base.digest
	$(eco_stage) flow/eco_change.tcl $(call stage_log,eco_change)

$(ECO_FINAL_GDS): $(ECO_DIR)/routed.odb
	$(eco_stage) flow/eco_layers.tcl $(call stage_log,eco_layers)
	test -s $@

$(ECO_FINAL_ODB) $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).v: $(ECO_FINAL_GDS) ;

endif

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
# (a change of the RTL names its patched files in RTL_FILES and its ID in EXPECTED_ID)
eco-checks: eco-views
	$(eco_make) -k checks

# the spare cells that the change uses and the ones left, by group
eco-spares: $(ECO_FINAL_ODB) scripts/spare_use.tcl
	@set -o pipefail; ODB=$(ECO_FINAL_ODB) $(OPENROAD) -no_init -exit scripts/spare_use.tcl 2>&1 \
	  | grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO)' | tee $(ECO_BUILD)/spares.txt
	@tail -1 $(ECO_BUILD)/spares.txt | grep -q '^spare_use: [0-9]* cells used'
