export PLATFORM = ihp-sg13g2
export DESIGN_NAME = cal_partition
export DESIGN_NICKNAME = cal_partition

# sources
export VERILOG_FILES ?= rtl/cal_pkg.sv \
                        $(sort $(wildcard rtl/common/*.sv)) \
                        $(sort $(wildcard rtl/partition/*.sv))
export SDC_FILE = constraints/cal_partition/flow.sdc

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# corners
# The SRAMs are characterised at -55 C for the fast corner, the cells at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export ABC_AREA = 1
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = flow/cal_partition/canonicalize.tcl

# routing, for the stages that follow synthesis
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
