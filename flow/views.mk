VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_ODB ?= $(BUILD_DIR)/final/dockage_wto.odb
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_TIMEOUT ?= 3600
MODEL_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(VIEWS_DIR)/dockage_wto_$(mode)_$(corner)_$(side).lib)))

.PHONY: views

views: $(VIEWS_DIR)/dockage_wto.lef $(VIEWS_DIR)/dockage_wto.v \
       $(VIEWS_DIR)/dockage_wto.sdc $(VIEWS_DIR)/dockage_wto_shift.sdc \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dockage_wto_$(corner).spef) $(MODEL_FILES) \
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

# the input transitions that the sign-off drivers give at the pins, at which
# the models are measured and compared
MODELS_DIR = $(BUILD_DIR)/models
EDGE_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(MODELS_DIR)/dockage_wto_$(mode)_$(corner)_edges.sdc))

$(MODELS_DIR)/dockage_wto_func_%_edges.sdc: $(VIEWS_DIR)/dockage_wto_%.spef $(VIEWS_DIR)/dockage_wto.sdc flow/views.tcl
	mkdir -p $(MODELS_DIR)
	VIEW=edges MODE=func CORNER=$* $(view_stage) > $(MODELS_DIR)/edges_func_$*.log 2>&1 || { tail -20 $(MODELS_DIR)/edges_func_$*.log; exit 1; }
	test -s $@

$(MODELS_DIR)/dockage_wto_shift_%_edges.sdc: $(VIEWS_DIR)/dockage_wto_%.spef $(VIEWS_DIR)/dockage_wto_shift.sdc flow/views.tcl
	mkdir -p $(MODELS_DIR)
	VIEW=edges MODE=shift CORNER=$* $(view_stage) > $(MODELS_DIR)/edges_shift_$*.log 2>&1 || { tail -20 $(MODELS_DIR)/edges_shift_$*.log; exit 1; }
	test -s $@

# Timing models, one session for each mode and corner, each writing the
# early and the late model from the derated timing of the mode's constraints.
# The log gives the measurement's agreement with write_timing_model without
# the derate.
$(VIEWS_DIR)/dockage_wto_func_%_early.lib $(VIEWS_DIR)/dockage_wto_func_%_late.lib: \
  $(VIEWS_DIR)/dockage_wto_%.spef $(VIEWS_DIR)/dockage_wto.sdc $(MODELS_DIR)/dockage_wto_func_%_edges.sdc flow/views.tcl
	VIEW=liberty MODE=func CORNER=$* $(view_stage) > $(VIEWS_DIR)/liberty_func_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_func_$*.log; exit 1; }
	grep '^nominal against' $(VIEWS_DIR)/liberty_func_$*.log
	test -s $(VIEWS_DIR)/dockage_wto_func_$*_early.lib && test -s $(VIEWS_DIR)/dockage_wto_func_$*_late.lib

$(VIEWS_DIR)/dockage_wto_shift_%_early.lib $(VIEWS_DIR)/dockage_wto_shift_%_late.lib: \
  $(VIEWS_DIR)/dockage_wto_%.spef $(VIEWS_DIR)/dockage_wto_shift.sdc $(MODELS_DIR)/dockage_wto_shift_%_edges.sdc flow/views.tcl
	VIEW=liberty MODE=shift CORNER=$* $(view_stage) > $(VIEWS_DIR)/liberty_shift_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_shift_$*.log; exit 1; }
	grep '^nominal against' $(VIEWS_DIR)/liberty_shift_$*.log
	test -s $(VIEWS_DIR)/dockage_wto_shift_$*_early.lib && test -s $(VIEWS_DIR)/dockage_wto_shift_$*_late.lib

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

# read-back of the views as the chip reads them: pins of the LEF, the
# Liberty models and the netlist, each mode's constraints on the netlist and
# parasitics, and every arc of the models against flat timing with the
# derate, read from the files and timed through the models in a chip. A
# session passes on exit 0 with its PASS line and no warning or error in its
# log; the comparison fails on an arc that favours the chip by over 5 ps.
READBACK_DIR = $(BUILD_DIR)/readback
READBACK_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner)))
STA ?= sta
VIEW_FILES = $(VIEWS_DIR)/dockage_wto.lef $(VIEWS_DIR)/dockage_wto.v \
             $(VIEWS_DIR)/dockage_wto.sdc $(VIEWS_DIR)/dockage_wto_shift.sdc \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dockage_wto_$(corner).spef) $(MODEL_FILES)
READBACK_SCRIPTS = scripts/views_readback.tcl scripts/views_sdc.tcl scripts/views_flat.tcl scripts/views_compare.py
COMPARE_ARGUMENTS = \
  --models $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(mode):$(corner):$(side)=$(VIEWS_DIR)/dockage_wto_$(mode)_$(corner)_$(side).lib))) \
  --flat $(foreach case,$(READBACK_CASES),$(case)=$(READBACK_DIR)/flat_$(subst :,_,$(case)).txt) \
  --sdc $(VIEWS_DIR)/dockage_wto.sdc --limit 0.005

.PHONY: check-views check-views-test integration-tables

check-views: $(VIEW_FILES) $(EDGE_FILES) $(BUILD_DIR)/final/dockage_wto.def $(READBACK_SCRIPTS)
	@mkdir -p $(READBACK_DIR); failed=0; \
	session() { \
	  name=$$1; shift; log=$(READBACK_DIR)/$$name.log; \
	  timeout $(VIEW_TIMEOUT) env "$$@" > $$log 2>&1; status=$$?; \
	  grep -i -E '^(FAIL|LEF|netlist|Liberty|clocks|worst|\[?warning|\[?error)' $$log | head -40; \
	  if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q -E '^views_[a-z]+.*: PASS'; then \
	    tail -1 $$log; echo "check-views: $$name failed (exit $$status), see $$log"; failed=1; \
	  elif grep -q -i -E '^\[?(warning|error)' $$log; then \
	    echo "check-views: $$name left the warnings above, see $$log"; failed=1; \
	  else tail -1 $$log; fi; \
	}; \
	for mode in $(VIEW_MODES); do \
	  session readback_$$mode MODE=$$mode BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -exit scripts/views_readback.tcl; \
	done; \
	for case in $(READBACK_CASES); do \
	  mode=$${case%:*}; corner=$${case#*:}; \
	  session sdc_$${mode}_$$corner MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    $(STA) -threads $${THREADS:-4} -exit scripts/views_sdc.tcl; \
	  session flat_$${mode}_$$corner MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    EDGES=$(MODELS_DIR)/dockage_wto_$${mode}_$${corner}_edges.sdc OUTPUT=$(READBACK_DIR)/flat_$${mode}_$$corner.txt $(STA) -threads $${THREADS:-4} -exit scripts/views_flat.tcl; \
	  session chip_$${mode}_$$corner CHIP=1 MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    EDGES=$(MODELS_DIR)/dockage_wto_$${mode}_$${corner}_edges.sdc OUTPUT=$(READBACK_DIR)/chip_$${mode}_$$corner.txt $(STA) -threads $${THREADS:-4} -exit scripts/views_flat.tcl; \
	done; \
	session compare $(PYTHON) scripts/views_compare.py $(COMPARE_ARGUMENTS) \
	  --chip $(foreach case,$(READBACK_CASES),$(case)=$(READBACK_DIR)/chip_$(subst :,_,$(case)).txt) \
	  --output $(READBACK_DIR)/liberty_vs_flat.rst --arcs $(READBACK_DIR)/liberty_vs_flat.arcs; \
	test -s $(READBACK_DIR)/liberty_vs_flat.rst && cat $(READBACK_DIR)/liberty_vs_flat.rst; \
	grep -E '^views_compare: [a-z]+ [a-z]+ [a-z]+:' $(READBACK_DIR)/compare.log; \
	test $$failed -eq 0

# the comparison must fail on a model that favours the chip by over 5 ps and
# pass one within that: copies of the models with the changes of the cases
# file, against the flat timing of the last check-views
check-views-test: tests/cases/views_optimistic.txt scripts/views_optimistic.tcl scripts/views_compare.py
	@test -s $(READBACK_DIR)/flat_func_slow.txt || { echo "check-views-test: no flat timing, run make check-views first"; exit 1; }
	@VIEWS_DIR=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR) PYTHON=$(PYTHON) \
	  COMPARE_ARGUMENTS="$(COMPARE_ARGUMENTS)" tclsh scripts/views_optimistic.tcl tests/cases/views_optimistic.txt

# tables of the integration notes, from the final database
integration-tables: $(VIEWS_ODB) $(VIEWS_DIR)/dockage_wto.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dockage_wto_$(corner).spef) \
                    scripts/views_pins.tcl scripts/views_latency.tcl
	@mkdir -p $(READBACK_DIR)
	@set -o pipefail; BUILD_DIR=$(BUILD_DIR) ODB=$(VIEWS_ODB) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit scripts/views_pins.tcl 2>&1 \
	  | grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO)' | tee $(READBACK_DIR)/pins.rst
	@set -o pipefail; BUILD_DIR=$(BUILD_DIR) ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit scripts/views_latency.tcl 2>&1 \
	  | grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO)' | tee $(READBACK_DIR)/latency.rst
	@tail -1 $(READBACK_DIR)/pins.rst | grep -q '^views_pins: [0-9]' && tail -1 $(READBACK_DIR)/latency.rst | grep -q '^views_latency: PASS'

# a test chip routes a buffer to every signal pin of the abstract; not part
# of check-views, whose sessions fail on the kit's routine router warnings
.PHONY: check-abstract
check-abstract: $(VIEWS_DIR)/dockage_wto.lef scripts/views_abstract_route.tcl
	@mkdir -p $(READBACK_DIR)
	@BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit scripts/views_abstract_route.tcl \
	  > $(READBACK_DIR)/abstract_route.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|block pins|views_abstract_route)" $(READBACK_DIR)/abstract_route.log; \
	  tail -1 $(READBACK_DIR)/abstract_route.log | grep -q "^views_abstract_route: PASS" && test $$status -eq 0
