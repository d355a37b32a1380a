ifndef DESIGN
include flow/config.mk
BUILD_DIR ?= build
OPENROAD ?= openroad
PYTHON_EXE ?= python3
endif

# power budget of a final database by item, measured with the sign-off power
# check's own Liberty, parasitics, port loads and workload activity
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DESIGN)
BUDGET_DIR ?= $(BUILD_DIR)/budget
BUDGET_ODB ?= $(BUILD_DIR)/final/$(DESIGN).odb
BUDGET_THREADS ?= 3
BUDGET_MIN_GROUP ?= 8
BUDGET_GOAL_MW ?= 4.45

# the Liberty files and SPEF that the power check read, from its own script
BUDGET_POWER_TCL = $(SIGNOFF_OUT)/power/power.tcl
BUDGET_LIBERTY = $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(BUDGET_POWER_TCL) 2>/dev/null | tr -d '"')
BUDGET_SPEF = $(shell sed -n 's/^set ::so::spef "\(.*\)"$$/\1/p' $(BUDGET_POWER_TCL) 2>/dev/null)
BUDGET_CELL_LIBERTY = $(firstword $(BUDGET_LIBERTY))
BUDGET_SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

BUDGET_ESTIMATES = placement_default placement_workload spef_default spef_workload

# the export step of power-budget, which power-export runs alone for a
# layout that is only compared
define BUDGET_EXPORT
@mkdir -p $(BUDGET_DIR)
@test -f $(BUDGET_POWER_TCL) || { echo "$@: FAIL no $(BUDGET_POWER_TCL)"; exit 1; }
@test -n "$(BUDGET_LIBERTY)" -a -n "$(BUDGET_SPEF)" || \
  { echo "$@: FAIL no Liberty list or SPEF in $(BUDGET_POWER_TCL)"; exit 1; }
@start=$$(date +%s); \
ODB=$(BUDGET_ODB) LIBERTY="$(BUDGET_LIBERTY)" SPEF=$(BUDGET_SPEF) PORTS_SDC=$(SIGNOFF_OUT)/power/ports.sdc \
  ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl OUT=$(BUDGET_DIR)/export \
  $(OPENROAD) -no_init -no_splash -threads $(BUDGET_THREADS) -exit scripts/budget_export.tcl \
  > $(BUDGET_DIR)/export.log 2>&1; \
grep "^budget_export" $(BUDGET_DIR)/export.log; \
grep -q "budget_export: PASS" $(BUDGET_DIR)/export.log || exit 1; \
echo "$@: export $$(( $$(date +%s) - start )) s"
endef

.PHONY: power-budget power-budget-test power-export

power-export:
	$(BUDGET_EXPORT)

power-budget:
	$(BUDGET_EXPORT)
	@start=$$(date +%s); \
	ODB=$(BUDGET_ODB) LIBERTY="$(SLOW_LIBS)" SPEF=$(BUDGET_SLOW_SPEF) SDC=$(SDC) \
	  MEMBERS=$(BUDGET_DIR)/export/whatif_members.tsv OUT=$(BUDGET_DIR)/slew.tsv \
	  $(OPENROAD) -no_init -no_splash -threads $(BUDGET_THREADS) -exit scripts/budget_slew.tcl \
	  > $(BUDGET_DIR)/slew.log 2>&1; \
	grep "^budget_slew" $(BUDGET_DIR)/slew.log; \
	grep -q "budget_slew: PASS" $(BUDGET_DIR)/slew.log || exit 1; \
	echo "power-budget: slow corner $$(( $$(date +%s) - start )) s"
	@for estimate in $(BUDGET_ESTIMATES); do \
	  start=$$(date +%s); \
	  parasitics=$${estimate%_*}; activity=$${estimate#*_}; \
	  FLOW_HOME=$(FLOW_HOME) ODB=$(BUDGET_ODB) LIBERTY="$(TYPICAL_LIBS)" SDC=$(SDC) \
	    SPEF=$$(test $$parasitics = spef && echo $(BUDGET_SPEF)) \
	    ACTIVITY=$$(test $$activity = workload && echo $(SIGNOFF_OUT)/activity/activity.tcl) \
	    OUT=$(BUDGET_DIR)/estimate_$$estimate.tsv \
	    $(OPENROAD) -no_init -no_splash -threads $(BUDGET_THREADS) -exit scripts/budget_estimate.tcl \
	    > $(BUDGET_DIR)/estimate_$$estimate.log 2>&1; \
	  grep "^budget_estimate" $(BUDGET_DIR)/estimate_$$estimate.log; \
	  grep -q "budget_estimate: PASS" $(BUDGET_DIR)/estimate_$$estimate.log || exit 1; \
	  echo "power-budget: estimate $$estimate $$(( $$(date +%s) - start )) s"; \
	done
	@$(PYTHON_EXE) scripts/load_probe.py --tree $(BUDGET_DIR)/export/tree.tsv \
	  --macro-pins $(BUDGET_DIR)/export/macro_pins.tsv --report $(SIGNOFF_OUT)/report.json \
	  --design design.json --pdk-root $(PDK_ROOT) --folder $(BUDGET_DIR)/probe \
	  --output $(BUDGET_DIR)/probe/counts.tsv --jobs $(BUDGET_THREADS)
	@$(PYTHON_EXE) scripts/power_budget.py --signoff $(SIGNOFF_OUT) --export $(BUDGET_DIR)/export \
	  --probe $(BUDGET_DIR)/probe/counts.tsv --slew $(BUDGET_DIR)/slew.tsv --liberty $(BUDGET_CELL_LIBERTY) \
	  $(foreach estimate,$(BUDGET_ESTIMATES),--estimate $(estimate)=$(BUDGET_DIR)/estimate_$(estimate).tsv) \
	  --goal $(BUDGET_GOAL_MW) --min-group $(BUDGET_MIN_GROUP) \
	  --output $(BUDGET_DIR)/budget.rst --json $(BUDGET_DIR)/budget.json
	@cat $(BUDGET_DIR)/budget.rst

# Each case in tests/cases/power_budget overlays the good case with its own
# files, deletes those that its file "remove" lists, and must be refused with
# the message in its file "says". The good case itself must pass.
BUDGET_CASES = $(sort $(filter-out good,$(notdir $(wildcard tests/cases/power_budget/*))))
BUDGET_TEST_DIR = $(BUILD_DIR)/budget_test

power-budget-test:
	@test -n "$(BUDGET_CASES)" || { echo "power-budget-test: FAIL no case"; exit 1; }
	@failed=0; \
	for case in good $(BUDGET_CASES); do \
	  work=$(BUDGET_TEST_DIR)/$$case; rm -rf $$work; mkdir -p $$work; \
	  cp -r tests/cases/power_budget/good/. $$work/; \
	  if [ $$case != good ]; then \
	    cp -r tests/cases/power_budget/$$case/. $$work/; \
	    if [ -f $$work/remove ]; then (cd $$work && xargs rm -f < remove); fi; \
	  fi; \
	  if output=$$($(PYTHON_EXE) scripts/power_budget.py --signoff $$work/signoff --export $$work/export \
	       --probe $$work/counts.tsv --slew $$work/slew.tsv --liberty $(firstword $(TYPICAL_LIBS)) \
	       --estimate case=$$work/estimate.tsv \
	       --output $$work/budget.rst 2>&1); then \
	    if [ $$case = good ]; then echo "power-budget-test: good passed: $$(echo "$$output" | tail -1)"; \
	    else echo "power-budget-test: FAIL $$case was accepted"; failed=1; fi; \
	  elif [ $$case = good ]; then \
	    echo "power-budget-test: FAIL the good case was refused: $$output"; failed=1; \
	  elif echo "$$output" | grep -qF "$$(cat $$work/says)"; then \
	    echo "power-budget-test: $$case refused: $$output"; \
	  else \
	    echo "power-budget-test: FAIL $$case refused for another reason: $$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "power-budget-test: PASS"

# the budget restated by unit, net class and the limits, from the outputs of
# power-budget, the final netlist and a slow-corner SPEF of the same layout
RESTATED_DIR ?= $(BUILD_DIR)/restated
RESTATED_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
RESTATED_SLOW_SPEF ?= $(BUDGET_SLOW_SPEF)
RESTATED_NEEDED_MW ?= 4.14
RESTATED_RUN ?= base-2
RESTATED_ARGS = --export $(BUDGET_DIR)/export --slew $(BUDGET_DIR)/slew.tsv --budget $(BUDGET_DIR)/budget.json \
  --netlist $(RESTATED_NETLIST) --rtl rtl --liberty $(firstword $(TYPICAL_LIBS)) \
  $(foreach lib,$(wordlist 2,$(words $(TYPICAL_LIBS)),$(TYPICAL_LIBS)),--macro-liberty $(lib)) \
  --slow-liberty $(firstword $(SLOW_LIBS)) --needed $(RESTATED_NEEDED_MW) --run $(RESTATED_RUN) \
  --members-out $(RESTATED_DIR)/members.tsv --output $(RESTATED_DIR)/restated.rst --json $(RESTATED_DIR)/restated.json

.PHONY: power-restated power-restated-test

power-restated:
	@mkdir -p $(RESTATED_DIR)
	@test -f $(RESTATED_SLOW_SPEF) || { echo "power-restated: FAIL no slow-corner SPEF $(RESTATED_SLOW_SPEF)"; exit 1; }
	@$(PYTHON_EXE) scripts/power_restated.py $(RESTATED_ARGS) > /dev/null
	@awk -F'\t' 'NR == 1 || $$1 == "branch_buf4" || $$1 == "tree_combined"' $(BUDGET_DIR)/export/whatif_members.tsv \
	  | cat $(RESTATED_DIR)/members.tsv - | awk 'NR == 1 || $$1 != "scenario"' > $(RESTATED_DIR)/slew_members.tsv
	@start=$$(date +%s); \
	ODB=$(BUDGET_ODB) LIBERTY="$(SLOW_LIBS)" SPEF=$(RESTATED_SLOW_SPEF) SDC=$(SDC) \
	  MEMBERS=$(RESTATED_DIR)/slew_members.tsv OUT=$(RESTATED_DIR)/slew.tsv \
	  $(OPENROAD) -no_init -no_splash -threads $(BUDGET_THREADS) -exit scripts/budget_slew.tcl \
	  > $(RESTATED_DIR)/slew.log 2>&1; \
	grep "^budget_slew" $(RESTATED_DIR)/slew.log; \
	grep -q "budget_slew: PASS" $(RESTATED_DIR)/slew.log || exit 1; \
	echo "power-restated: slow corner $$(( $$(date +%s) - start )) s"
	@$(PYTHON_EXE) scripts/power_restated.py $(RESTATED_ARGS) --restated-slew $(RESTATED_DIR)/slew.tsv
	@cat $(RESTATED_DIR)/restated.rst

# as power-budget-test, on the cases of tests/cases/power_budget_restated
RESTATED_CASES = $(sort $(filter-out good,$(notdir $(wildcard tests/cases/power_budget_restated/*))))
RESTATED_TEST_DIR = $(BUILD_DIR)/restated_test

power-restated-test:
	@test -n "$(RESTATED_CASES)" || { echo "power-restated-test: FAIL no case"; exit 1; }
	@failed=0; \
	for case in good $(RESTATED_CASES); do \
	  work=$(RESTATED_TEST_DIR)/$$case; rm -rf $$work; mkdir -p $$work; \
	  cp -r tests/cases/power_budget_restated/good/. $$work/; \
	  if [ $$case != good ]; then \
	    cp -r tests/cases/power_budget_restated/$$case/. $$work/; \
	    if [ -f $$work/remove ]; then (cd $$work && xargs rm -f < remove); fi; \
	  fi; \
	  if output=$$($(PYTHON_EXE) scripts/power_restated.py --export $$work/export --slew $$work/slew.tsv \
	       --budget $$work/budget.json --netlist $$work/final.v --rtl $$work/rtl \
	       --liberty $(firstword $(TYPICAL_LIBS)) --slow-liberty $(firstword $(SLOW_LIBS)) \
	       --restated-slew $$work/restated_slew.tsv --output $$work/restated.rst 2>&1); then \
	    if [ $$case = good ]; then echo "power-restated-test: good passed: $$(echo "$$output" | tail -1)"; \
	    else echo "power-restated-test: FAIL $$case was accepted"; failed=1; fi; \
	  elif [ $$case = good ]; then \
	    echo "power-restated-test: FAIL the good case was refused: $$output"; failed=1; \
	  elif echo "$$output" | grep -qF "$$(cat $$work/says)"; then \
	    echo "power-restated-test: $$case refused: $$output"; \
	  else \
	    echo "power-restated-test: FAIL $$case refused for another reason: $$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "power-restated-test: PASS"

# sign-off power of a layout against a base layout, by class and by item, from
# the exports of both (power-export) and their final netlists
COMPARE_DIR ?= $(BUILD_DIR)/compare
COMPARE_BASE_RUN ?= base-2
COMPARE_BASE_RTL ?= rtl
COMPARE_RUN ?= new
COMPARE_EXPORT ?= $(BUDGET_DIR)/export
COMPARE_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
COMPARE_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
COMPARE_RTL ?= rtl
COMPARE_LIBERTY = --liberty $(firstword $(TYPICAL_LIBS)) \
  $(foreach lib,$(wordlist 2,$(words $(TYPICAL_LIBS)),$(TYPICAL_LIBS)),--macro-liberty $(lib))

.PHONY: power-compare power-compare-test

# COMPARE_BASE_SIGNOFF is the base's sign-off report.json, or the figures of
# its power-budget (budget.json), which carry the sign-off power
power-compare:
	@test -n "$(COMPARE_BASE_EXPORT)" -a -n "$(COMPARE_BASE_NETLIST)" -a -n "$(COMPARE_BASE_SIGNOFF)" || \
	  { echo "power-compare: FAIL COMPARE_BASE_EXPORT, COMPARE_BASE_NETLIST and COMPARE_BASE_SIGNOFF must be set"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@$(PYTHON_EXE) scripts/power_compare.py --base-run $(COMPARE_BASE_RUN) --base-export $(COMPARE_BASE_EXPORT) \
	  --base-netlist $(COMPARE_BASE_NETLIST) --base-signoff $(COMPARE_BASE_SIGNOFF) --base-rtl $(COMPARE_BASE_RTL) \
	  --run $(COMPARE_RUN) --export $(COMPARE_EXPORT) --netlist $(COMPARE_NETLIST) --signoff $(COMPARE_SIGNOFF) \
	  --rtl $(COMPARE_RTL) $(COMPARE_LIBERTY) --output $(COMPARE_DIR)/compare.rst --json $(COMPARE_DIR)/compare.json
	@cat $(COMPARE_DIR)/compare.rst

# as power-budget-test, on the cases of tests/cases/power_compare; each case
# holds a base and a new layout (export, final.v, the sign-off total) and the RTL
COMPARE_CASES = $(sort $(filter-out good,$(notdir $(wildcard tests/cases/power_compare/*))))
COMPARE_TEST_DIR = $(BUILD_DIR)/compare_test

power-compare-test:
	@test -n "$(COMPARE_CASES)" || { echo "power-compare-test: FAIL no case"; exit 1; }
	@failed=0; \
	for case in good $(COMPARE_CASES); do \
	  work=$(COMPARE_TEST_DIR)/$$case; rm -rf $$work; mkdir -p $$work; \
	  cp -r tests/cases/power_compare/good/. $$work/; \
	  if [ $$case != good ]; then \
	    cp -r tests/cases/power_compare/$$case/. $$work/; \
	    if [ -f $$work/remove ]; then (cd $$work && xargs rm -f < remove); fi; \
	  fi; \
	  if output=$$($(PYTHON_EXE) scripts/power_compare.py --base-run base --base-export $$work/base/export \
	       --base-netlist $$work/base/final.v --base-signoff $$work/base/signoff.json --base-rtl $$work/rtl \
	       --run new --export $$work/new/export --netlist $$work/new/final.v --signoff $$work/new/signoff.tsv \
	       --rtl $$work/rtl $(COMPARE_LIBERTY) --output $$work/compare.rst --json $$work/compare.json 2>&1); then \
	    if [ $$case = good ]; then echo "power-compare-test: good passed: $$(echo "$$output" | tail -1)"; \
	    else echo "power-compare-test: FAIL $$case was accepted"; failed=1; fi; \
	  elif [ $$case = good ]; then \
	    echo "power-compare-test: FAIL the good case was refused: $$output"; failed=1; \
	  elif echo "$$output" | grep -qF "$$(cat $$work/says)"; then \
	    echo "power-compare-test: $$case refused: $$output"; \
	  else \
	    echo "power-compare-test: FAIL $$case refused for another reason: $$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "power-compare-test: PASS"
