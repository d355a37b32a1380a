CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_ODB ?= $(BUILD_DIR)/final/dockage_wto.odb
CHECK_GDS ?= $(BUILD_DIR)/final/dockage_wto.gds
SCAN_ODB ?= $(CHECK_ODB)
CLOCK_SPEF_DIR ?= $(BUILD_DIR)/views
FROZEN_DIE = 4181.94 1045.485
FROZEN_CORE = 20.16 22.68 4141.44 994.14
UTILIZATION_CEILING ?= 52.5
PYTHON_EXE ?= python3

.PHONY: checks check-scan check-reset check-clocks check-clock-layers check-clock-spacing check-clock-spacing-intruder \
        check-gds check-utilization check-decap

checks: check-reset check-scan check-clocks check-clock-layers check-clock-spacing check-gds check-utilization check-decap

# every scan chain of the layout's netlist shifts
check-scan: $(SCAN_ODB) scripts/scan_shift_sim scripts/scan_shift_tb.v
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; scripts/scan_shift_sim $(SCAN_ODB) $(CHECKS_DIR)/scan | tee $(CHECKS_DIR)/scan.log

# no unknown output of the RTL after reset, the SRAMs unknown
check-reset: $(RTL_FILES) scripts/reset_xcheck scripts/reset_xcheck_tb.v
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; scripts/reset_xcheck $(CHECKS_DIR)/reset $(RTL_FILES) | tee $(CHECKS_DIR)/reset.log

# core skew and clock slew, one session for each mode and corner
CLOCK_CASES = func:slow func:fast shift:slow shift:fast

check-clocks: $(CHECK_ODB) $(CLOCK_SPEF_DIR)/dockage_wto_slow.spef $(CLOCK_SPEF_DIR)/dockage_wto_fast.spef scripts/clock_checks.tcl
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for case in $(CLOCK_CASES); do \
	  mode=$${case%:*}; corner=$${case#*:}; log=$(CHECKS_DIR)/clocks_$${mode}_$${corner}.log; \
	  BUILD_DIR=$(BUILD_DIR) ODB=$(CHECK_ODB) MODE=$$mode CORNER=$$corner SPEF=$(CLOCK_SPEF_DIR)/dockage_wto_$$corner.spef \
	    $(OPENROAD) -no_init -exit scripts/clock_checks.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(core_clk|clock slew|  [0-9.]+ ns at|FAIL|clock_checks)" $$log || { echo "clock_checks $$mode $$corner: FAIL, see $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# trunk nets on Metal4 and Metal5 at double width
check-clock-layers: $(CHECK_ODB) scripts/clock_layers.tcl
	@mkdir -p $(CHECKS_DIR)
	@BUILD_DIR=$(BUILD_DIR) ODB=$(CHECK_ODB) $(OPENROAD) -no_init -exit scripts/clock_layers.tcl > $(CHECKS_DIR)/clock_layers.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|note|clock_layers|[0-9]+ trunk)" $(CHECKS_DIR)/clock_layers.log | tail -40; \
	  echo "trunk nets by layer: $(CHECKS_DIR)/clock_layers.log"; \
	  grep -q "clock_layers: PASS" $(CHECKS_DIR)/clock_layers.log && test $$status -eq 0

# trunk shapes on Metal4 and Metal5 at twice the minimum spacing from other nets
check-clock-spacing: $(CHECK_ODB) scripts/clock_spacing.tcl
	@mkdir -p $(CHECKS_DIR)
	@BUILD_DIR=$(BUILD_DIR) ODB=$(CHECK_ODB) $(OPENROAD) -no_init -exit scripts/clock_spacing.tcl > $(CHECKS_DIR)/clock_spacing.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|note|clock_spacing|Metal[45]:|[0-9]+ (trunk|pairs)|smallest|run time)" $(CHECKS_DIR)/clock_spacing.log | tail -40; \
	  echo "clock spacing log: $(CHECKS_DIR)/clock_spacing.log"; \
	  grep -q "clock_spacing: PASS" $(CHECKS_DIR)/clock_spacing.log && test $$status -eq 0

# The spacing check on a copy of the database with one signal wire drawn
# 0.30 um beside a trunk on Metal5. The target passes only when the check
# fails on that wire.
SPACING_INTRUDER_ODB = $(CHECKS_DIR)/clock_spacing_intruder.odb

check-clock-spacing-intruder: $(CHECK_ODB) scripts/clock_spacing.tcl tests/cases/clock_spacing_intruder.tcl
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(CHECK_ODB) OUT=$(SPACING_INTRUDER_ODB) $(OPENROAD) -no_init -exit tests/cases/clock_spacing_intruder.tcl > $(CHECKS_DIR)/clock_spacing_intruder.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/clock_spacing_intruder.log; exit 1; }
	@grep "^intruder:" $(CHECKS_DIR)/clock_spacing_intruder.log
	@BUILD_DIR=$(BUILD_DIR) ODB=$(SPACING_INTRUDER_ODB) $(OPENROAD) -no_init -exit scripts/clock_spacing.tcl > $(CHECKS_DIR)/clock_spacing_intruder_check.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|clock_spacing|[0-9]+ (trunk|pairs)|smallest)" $(CHECKS_DIR)/clock_spacing_intruder_check.log; \
	  net=$$(sed -n 's/^intruder: \([^ ]*\) .*/\1/p' $(CHECKS_DIR)/clock_spacing_intruder.log); \
	  test $$status -ne 0 && grep "^FAIL Metal5 " $(CHECKS_DIR)/clock_spacing_intruder_check.log | grep -q -F " to $$net"

# no TopMetal2, and TM2.bR should any appear
check-gds: $(CHECK_GDS) scripts/gds_checks.py
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(PYTHON_EXE) scripts/gds_checks.py $(CHECK_GDS) | tee $(CHECKS_DIR)/gds.log

# the frozen outline, and cells and macros over the core without fill and decap
check-utilization: $(CHECK_ODB) scripts/utilization.py
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(OPENROAD) -python -no_init -exit scripts/utilization.py $(CHECK_ODB) \
	  --die $(FROZEN_DIE) --core $(FROZEN_CORE) --ceiling $(UTILIZATION_CEILING) 2>&1 \
	  | grep -v -E "^(OpenROAD|Features|This program|Components)" | tee $(CHECKS_DIR)/utilization.log

# decap by master, its capacitance and the free sites left; no decap fails
check-decap: $(CHECK_ODB) scripts/decap_count.tcl
	@mkdir -p $(CHECKS_DIR)
	@BUILD_DIR=$(BUILD_DIR) ODB=$(CHECK_ODB) $(OPENROAD) -no_init -exit scripts/decap_count.tcl > $(CHECKS_DIR)/decap.log 2>&1; \
	  status=$$?; grep -E "^(sg13g2_decap|decap|row sites|free sites|FAIL)" $(CHECKS_DIR)/decap.log; \
	  grep -q "decap_count: PASS" $(CHECKS_DIR)/decap.log && test $$status -eq 0

# windowed power by cell class and by unit, from the sign-off command's power
# check; POWER_BEFORE="LABEL SIGNOFF_DIR NETLIST" adds an earlier run beside it
POWER_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)
POWER_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
POWER_LABEL ?= build
POWER_BEFORE ?=
POWER_LIBERTY = $(foreach lib,$(TYPICAL_LIBS),--liberty $(lib))

.PHONY: power-breakdown power-breakdown-test

power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(BUILD_DIR)/power
	@$(PYTHON) scripts/power_breakdown.py $(if $(POWER_BEFORE),--run $(POWER_BEFORE)) \
	  --run $(POWER_LABEL) $(POWER_SIGNOFF_DIR) $(POWER_NETLIST) $(POWER_LIBERTY) \
	  --output $(BUILD_DIR)/power/breakdown.rst
	@cat $(BUILD_DIR)/power/breakdown.rst

# each bad power table must stop the breakdown with its own message
POWER_BAD_CASES = truncated:"unparsed row" short:"apart" columns:"column total_w missing"

power-breakdown-test: scripts/power_breakdown.py
	@failed=0; \
	for case in $(POWER_BAD_CASES); do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if output=$$($(PYTHON) scripts/power_breakdown.py --run $$name tests/cases/power_$$name $(POWER_NETLIST) \
	       $(POWER_LIBERTY) 2>&1); then \
	    echo "power-breakdown-test: FAIL $$name was accepted"; failed=1; \
	  elif echo "$$output" | grep -q "$$expected"; then \
	    echo "power-breakdown-test: $$name refused: $$output"; \
	  else \
	    echo "power-breakdown-test: FAIL $$name refused for another reason: $$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "power-breakdown-test: PASS"

# The floorplan check on the placed database and on two bad copies of it, one
# with an output buffer register moved far from every spare group and one with
# an end group's hclk flop on core_clk. The target passes only when the
# database passes and each copy is refused for its own fault.
SPARE_TEST_ODB ?= $(BUILD_DIR)/place/dockage_wto.odb
SPARE_TEST_DIR = $(CHECKS_DIR)/spares
SPARE_BAD_CASES = far_register:"register u_outbuf.aud_valid_reg of aud_clk" \
                  wrong_clock:"is clocked from core_clk, not hclk"

.PHONY: check-floorplan-spare-test

check-floorplan-spare-test: $(SPARE_TEST_ODB) scripts/check_floorplan.tcl tests/cases/spares/bad_spares.tcl
	@mkdir -p $(SPARE_TEST_DIR); failed=0; \
	BUILD_DIR=$(BUILD_DIR) ODB=$(SPARE_TEST_ODB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(SPARE_TEST_DIR)/good.log 2>&1; \
	status=$$?; grep -E "^(FAIL|check_floorplan)" $(SPARE_TEST_DIR)/good.log; \
	if [ $$status -eq 0 ] && grep -q "^check_floorplan: passed" $(SPARE_TEST_DIR)/good.log; then \
	  echo "check-floorplan-spare-test: $(SPARE_TEST_ODB) passes"; \
	else echo "check-floorplan-spare-test: FAIL $(SPARE_TEST_ODB) does not pass, see $(SPARE_TEST_DIR)/good.log"; failed=1; fi; \
	for case in $(SPARE_BAD_CASES); do \
	  name=$${case%%:*}; expected=$${case#*:}; copy=$(SPARE_TEST_DIR)/$$name.odb; log=$(SPARE_TEST_DIR)/$${name}_check.log; \
	  rm -f $$copy; \
	  ODB=$(SPARE_TEST_ODB) CASE=$$name OUT=$$copy $(OPENROAD) -no_init -exit tests/cases/spares/bad_spares.tcl \
	    > $(SPARE_TEST_DIR)/$$name.log 2>&1; \
	  if [ $$? -ne 0 ] || [ ! -s $$copy ]; then \
	    echo "check-floorplan-spare-test: FAIL no copy for $$name, see $(SPARE_TEST_DIR)/$$name.log"; failed=1; continue; \
	  fi; \
	  grep "^bad spares:" $(SPARE_TEST_DIR)/$$name.log; \
	  BUILD_DIR=$(BUILD_DIR) ODB=$$copy $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "check-floorplan-spare-test: FAIL $$name was accepted"; failed=1; \
	  elif grep "^FAIL" $$log | grep -q -F "$$expected"; then \
	    echo "check-floorplan-spare-test: $$name refused: $$(grep '^FAIL' $$log | grep -F "$$expected" | head -1)"; \
	  else \
	    echo "check-floorplan-spare-test: FAIL $$name refused for another reason: $$(grep -m1 -E '^(FAIL|Error)' $$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "check-floorplan-spare-test: PASS"
