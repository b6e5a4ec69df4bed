FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = thp_top
export DESIGN_NICKNAME = thp_top

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# The partition's own module is left out and taken from its timing model:
# a blackboxed source instance picks up the partition's generate names as
# parameters and fails elaboration.
export VERILOG_FILES ?= $(filter-out %/thp_partition.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/thp_top.sdc

# PARTITION
# The partition enters as a black box with its abstract and slow-corner
# timing model, from the routed views or the placed abstract. The SRAM's
# view is read as well, because the SRAM wrapper is among the sources.
PARTITION_VIEWS = $(FLOW_PARTITION_VIEWS)
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/thp_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/thp_partition_slow.lib \
                         $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)

# SYNTHESIS
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SYNTH_REPEATABLE_BUILD = 1
