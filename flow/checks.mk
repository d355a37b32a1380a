CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_ODB ?= $(BUILD_DIR)/final/dockage_wto.odb
CHECK_GDS ?= $(BUILD_DIR)/final/dockage_wto.gds
SCAN_ODB ?= $(CHECK_ODB)
CLOCK_SPEF_DIR ?= $(BUILD_DIR)/views
FROZEN_DIE = 4181.94 1045.485
FROZEN_CORE = 20.16 22.68 4141.44 994.14
UTILIZATION_CEILING ?= 52.5
PYTHON_EXE ?= python3

.PHONY: checks check-scan check-reset check-clocks check-clock-layers check-gds check-utilization \
        check-decap

checks: check-reset check-scan check-clocks check-clock-layers check-gds check-utilization check-decap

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
