include flow/config.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:
.PHONY: all cases synth signoff ci clean check-place unit unit-faults FORCE

all: cases synth layout views

# a stage's stamp holds a hash of its input files and settings and is rewritten
# only when that hash changes, so that a stage reruns on a change of content and
# not on a newer date: $(call stamp,STAMP,FILES,SETTINGS)
# (the temporary file carries the shell's process number, so that two makes
# that weigh one stamp at once do not remove each other's)
stamp = mkdir -p $(dir $1) && { printf '%s\n' $3; sha256sum $2; } | sha256sum > $1.$$$$.new && \
        if cmp -s $1.$$$$.new $1; then rm $1.$$$$.new; else mv $1.$$$$.new $1; fi

# testbench cases from the reference model
CASE_INPUTS = $(wildcard model/*.py model/*.json)

build/cases/inputs.hash: FORCE
	@$(call stamp,$@,$(CASE_INPUTS),NUM_BUSES=$(NUM_BUSES))

build/cases/made: build/cases/inputs.hash
	$(PYTHON) model/make_cases.py --buses $(NUM_BUSES) --output tests/cases
	touch $@

cases: build/cases/made

# synthesis
SYNTH_INPUTS = design.json $(RTL_FILES) flow/synth.tcl flow/unbuffer.v

$(SYNTH_DIR)/inputs.hash: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),NUM_BUSES=$(NUM_BUSES) ABC_DELAY_PS=$(ABC_DELAY_PS) PDK_ROOT=$(PDK_ROOT) "$$(yosys -V)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	SYNTH_DIR=$(SYNTH_DIR) NUM_BUSES=$(NUM_BUSES) ABC_DELAY_PS=$(ABC_DELAY_PS) RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

synth: $(SYNTH_NETLIST)

# placement, clock tree, routing and hand-off views
-include flow/physical.mk
-include flow/checks.mk
-include flow/views.mk
include flow/power.mk
include flow/budget.mk

# metal-only changes on a released database
include flow/eco.mk

# unit bench of wto_config
# The order of a CTRL write or a DED_COUNT clear and a double error counted in
# the same core cycle cannot be set from the ports, since the write crosses the
# configuration FIFO's synchronizer; this bench drives the unit's own ports.
# Sign-off also runs it in coverage and mutants, where a failing run is an
# error and catches no fault, so the planted faults are judged by this target.
UNIT_DIR = $(BUILD_DIR)/unit
UNIT_FILES = $(addprefix rtl/,wto_sync.v wto_icg.v wto_secded_encode.v wto_config.v) tb/unit/wto_config_tb.sv

unit:
	@PDK_ROOT=$(PDK_ROOT) scripts/unit_bench.sh . $(UNIT_DIR)

# each planted fault of the unit bench, in a scratch copy of the sources, must
# fail the bench; the sign-off command's faults check does the same in its own copy
UNIT_FAULTS = $(sort $(wildcard tests/cases/faults/*.patch))

unit-faults:
	@test -n "$(UNIT_FAULTS)" || { echo "unit-faults: FAIL no faults"; exit 1; }
	@failed=0; for fault in $(UNIT_FAULTS); do \
	  copy=$(UNIT_DIR)/fault/$$(basename $$fault .patch); rm -rf $$copy; mkdir -p $$copy; \
	  cp --parents $(UNIT_FILES) $$copy; \
	  patch -d $$copy -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$fault > $$copy/patch.log 2>&1 \
	    || { echo "unit-faults: FAIL $$fault does not apply"; failed=1; continue; }; \
	  if PDK_ROOT=$(PDK_ROOT) scripts/unit_bench.sh $$copy $$copy/out > $$copy/unit.log 2>&1; then \
	    echo "unit-faults: FAIL $$fault passes the unit bench"; failed=1; \
	  elif grep -q "BENCH FAIL" $$copy/out/sim.log; then \
	    echo "unit-faults: $$fault fails the unit bench: $$(grep -m1 'FAIL' $$copy/out/sim.log)"; \
	  else echo "unit-faults: FAIL $$fault stops the unit bench without a failed check"; failed=1; fi; \
	done; test $$failed -eq 0 && echo "unit-faults: PASS"

# the placed design: constraints that match nothing, unconstrained endpoints,
# illegal macros and loose supply pins fail
check-place: $(PLACE_ODB)
	@BUILD_DIR=$(BUILD_DIR) openroad -no_init -exit flow/place_checks.tcl > $(BUILD_DIR)/place/checks.log 2>&1; \
	  status=$$?; grep -E "FAIL|PASS" $(BUILD_DIR)/place/checks.log; \
	  grep -q "place checks: PASS" $(BUILD_DIR)/place/checks.log && test $$status -eq 0

# the whole sign-off: everything is built first, then the sign-off command
# runs, and then the project's own checks, the read-back of the views, the
# tables of the integration notes, the unit bench with its faults and the
# SRAM access power beside the sign-off figure. Every failure is reported and the target fails
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv).
SIGNOFF_FLAGS ?=

signoff: all
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) --no-print-directory -k checks check-views integration-tables unit unit-faults sram-power || status=1; \
	exit $$status

# the test command: the model's self-test, the bench, coverage and mutants,
# the unit bench and its faults, the power tools' tests, the flow through
# placement, early sign-off on the placed database, and the floorplan and
# scan checks with the floorplan check's spare test
CI_STEPS = "$(PYTHON) model/test_model.py" \
           "signoff run signoff/$(DESIGN).toml -j 8 --only lock,design,bench,coverage,mutants,faults" \
           "$(MAKE) unit" \
           "$(MAKE) unit-faults" \
           "$(MAKE) sram-power-test" \
           "$(MAKE) power-budget-test" \
           "$(MAKE) power-restated-test" \
           "$(MAKE) power-compare-test" \
           "$(MAKE) place" \
           "$(MAKE) check-place" \
           "$(MAKE) check-reset" \
           "$(MAKE) check-scan SCAN_ODB=$(PLACE_ODB)" \
           "signoff run signoff/$(DESIGN).toml --early $(PLACE_ODB)" \
           "$(MAKE) check-floorplan" \
           "$(MAKE) check-floorplan-spare-test"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $$step; then passed=$$((passed + 1)); echo "ci: passed $$step"; \
	  else failed=$$((failed + 1)); echo "ci: FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build

FORCE:
