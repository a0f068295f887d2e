export PLATFORM = ihp-sg13g2
export DESIGN_NAME = grysbok_cal
export DESIGN_NICKNAME = grysbok_cal

# sources; the partition is a hardened block, defined here by its Liberty view alone
export VERILOG_FILES = rtl/cal_pkg.sv \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE = constraints/grysbok_cal/flow.sdc

# hardened partition
TOP_VIEWS ?= build/grysbok_cal/views
export ADDITIONAL_LEFS = $(TOP_VIEWS)/cal_partition.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/cal_partition_slow.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(TOP_VIEWS)/cal_partition_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(TOP_VIEWS)/cal_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export ABC_AREA = 1
export SYNTH_REPEATABLE_BUILD = 1
