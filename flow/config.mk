DESIGN = dockage_wto
PYTHON ?= /usr/bin/python3

# the testbench simulates the top's default bus count, so that is the default
# here too; another value is only for trial synthesis
NUM_BUSES ?= $(shell sed -n 's/^ *parameter NUM_BUSES = \([0-9]*\).*/\1/p' rtl/$(DESIGN).v)
# release 1.1 was built at 8 threads, and its layout repeats only at that count
export THREADS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# sources
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/$(DESIGN).sdc

# kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_GDS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TYPICAL_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
ABC_DELAY_PS ?= 7000

# checkpoints that the sign-off configuration and ci read
PLACE_ODB = build/place/$(DESIGN).odb
FINAL_ODB = build/final/$(DESIGN).odb
FINAL_GDS = build/final/$(DESIGN).gds

# every file that the flow's constraints read
SDC_FILES = $(SDC) constraints/common.sdc
