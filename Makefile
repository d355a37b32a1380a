include flow/config.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:
.PHONY: all cases synth signoff ci clean check-place FORCE

all: cases synth layout views eco-synth eco-views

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

# release 1.2, a metal-only change on the release 1.1 database
include flow/eco.mk

# the placed design: constraints that match nothing, unconstrained endpoints,
# illegal macros and loose supply pins fail
check-place: $(PLACE_ODB)
	@BUILD_DIR=$(BUILD_DIR) openroad -no_init -exit flow/place_checks.tcl > $(BUILD_DIR)/place/checks.log 2>&1; \
	  status=$$?; grep -E "FAIL|PASS" $(BUILD_DIR)/place/checks.log; \
	  grep -q "place checks: PASS" $(BUILD_DIR)/place/checks.log && test $$status -eq 0

# the whole sign-off of both releases: everything is built first, then the
# sign-off command runs on both layouts side by side, and then the project's
# own checks, the read-back of the views and the tables of the integration
# notes of each; release 1.2 adds the unit bench of the configuration unit,
# the spare list and the mask report. Only the two sign-off commands run at
# once, since two makes would weigh the same stage stamps. Every failure is
# reported and the target fails (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv).
SIGNOFF_FLAGS ?=

signoff: all
	@status=0; \
	{ signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) > build/signoff_1_1.log 2>&1; \
	  echo $$? > build/signoff_1_1.status; } & \
	sleep 60; \
	signoff run signoff/$(DESIGN)_eco.toml -j 8 $(SIGNOFF_FLAGS) > build/signoff_1_2.log 2>&1 || status=1; \
	wait; \
	cat build/signoff_1_1.log build/signoff_1_2.log; \
	test "$$(cat build/signoff_1_1.status)" -eq 0 || status=1; \
	$(MAKE) --no-print-directory -k checks check-views integration-tables || status=1; \
	$(MAKE) --no-print-directory -k eco-unit eco-spares mask-report eco-checks eco-check-views eco-integration-tables || status=1; \
	exit $$status

# the test command: the bench, the flow through global placement, early
# sign-off on the placed database, the floorplan and scan check, and the
# patched sources of release 1.2 with their benches
CI_STEPS = "signoff run signoff/$(DESIGN).toml -j 8 --only lock,design,bench,coverage,mutants" \
           "$(MAKE) place" \
           "$(MAKE) check-place" \
           "$(MAKE) check-reset" \
           "$(MAKE) check-scan SCAN_ODB=$(PLACE_ODB)" \
           "signoff run signoff/$(DESIGN).toml --early $(PLACE_ODB)" \
           "$(MAKE) check-floorplan" \
           "$(MAKE) eco-src eco-synth eco-unit" \
           "signoff run signoff/$(DESIGN)_eco.toml -j 8 --only design,bench,coverage,mutants"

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
