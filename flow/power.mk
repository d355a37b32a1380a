SRAM_POWER_DIR = $(BUILD_DIR)/sram_power
SRAM_POWER_SIGNOFF ?= build/signoff/$(DESIGN)
SRAM_POWER_JOBS ?= 2
SRAM_POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_POWER = $(PYTHON) scripts/sram_power.py --design design.json --config signoff/$(DESIGN).toml --kit $(SRAM_POWER_KIT)

.PHONY: sram-power sram-power-test

# access energy of every macro port over the sign-off power window, from the
# workload run's enables and the typical Liberty, beside the sign-off figure of
# SRAM_POWER_SIGNOFF (the sign-off command's output folder, build/signoff/NAME
# unless it ran with --out)
sram-power: scripts/sram_power.py scripts/sram_access_counter.sv
	@$(SRAM_POWER) --build $(SRAM_POWER_DIR) --jobs $(SRAM_POWER_JOBS) --signoff $(SRAM_POWER_SIGNOFF) \
	  --output $(SRAM_POWER_DIR)/report.txt

# The hand-made counts must pass with the read power of a table macro at 60 of
# 128 edges (4.304 mW). Each bad input must then stop the check with its own
# message: a count without one instance, broken copies of the kit's 1024x64
# Liberty that are made here and never kept in the repository, and a sign-off
# power table without one macro.
SRAM_POWER_CASES = tests/cases/sram_power
SRAM_POWER_TEST_DIR = $(SRAM_POWER_DIR)/test
SRAM_POWER_TABLE = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_POWER_BAD = missing_instance:"u_table_o1.u_macro A_CLK missing from the count" \
                 unread_value:"unparsed internal_power group of A_CLK" \
                 unmapped_condition:"cannot be mapped" \
                 lost_group:"no internal_power group of A_CLK covers A_MEN=1 A_WEN=0 A_REN=1" \
                 signoff_missing:"no row for u_delay.u_macro"

sram-power-test: scripts/sram_power.py
	@rm -rf $(SRAM_POWER_TEST_DIR); mkdir -p $(SRAM_POWER_TEST_DIR); failed=0; \
	if output=$$($(SRAM_POWER) --build $(SRAM_POWER_TEST_DIR)/good --counts $(SRAM_POWER_CASES)/counts.log \
	     --output $(SRAM_POWER_TEST_DIR)/good/report.txt 2>&1) && echo "$$output" | grep -q "^u_table_e0.u_macro .* 4\.304$$"; then \
	  echo "sram-power-test: good counts accepted, $$(echo "$$output" | grep '^total')"; \
	else echo "sram-power-test: FAIL good counts: $$output"; failed=1; fi; \
	for case in $(SRAM_POWER_BAD); do \
	  name=$${case%%:*}; expected=$${case#*:}; counts=$(SRAM_POWER_CASES)/counts.log; liberty=; signoff=; \
	  if [ -f $(SRAM_POWER_CASES)/$$name.log ]; then counts=$(SRAM_POWER_CASES)/$$name.log; fi; \
	  if [ -d $(SRAM_POWER_CASES)/$$name ]; then signoff="--signoff $(SRAM_POWER_CASES)/$$name"; fi; \
	  if [ -f $(SRAM_POWER_CASES)/$$name.sed ]; then \
	    liberty=$(SRAM_POWER_TEST_DIR)/$$name.lib; \
	    sed -f $(SRAM_POWER_CASES)/$$name.sed $(SRAM_POWER_KIT)/sg13g2_sram/lib/$(SRAM_POWER_TABLE)_typ_1p20V_25C.lib > $$liberty; \
	    if cmp -s $$liberty $(SRAM_POWER_KIT)/sg13g2_sram/lib/$(SRAM_POWER_TABLE)_typ_1p20V_25C.lib; then \
	      echo "sram-power-test: FAIL $$name changes nothing in the Liberty"; failed=1; continue; fi; \
	    liberty="--liberty $(SRAM_POWER_TABLE)=$$liberty"; \
	  fi; \
	  if output=$$($(SRAM_POWER) --build $(SRAM_POWER_TEST_DIR)/$$name --counts $$counts $$liberty $$signoff \
	       --output $(SRAM_POWER_TEST_DIR)/$$name/report.txt 2>&1); then \
	    echo "sram-power-test: FAIL $$name was accepted"; failed=1; \
	  elif echo "$$output" | grep -q -F "$$expected"; then \
	    echo "sram-power-test: $$name refused: $$output"; \
	  else \
	    echo "sram-power-test: FAIL $$name refused for another reason: $$output"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "sram-power-test: PASS"
