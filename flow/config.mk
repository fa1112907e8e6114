# Anatase-LTC flow settings

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RULE_ENGINES ?= 8
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))

export DESIGN_NAME     = anatase_ltc
export DESIGN_NICKNAME = anatase_ltc
export PLATFORM        = asap7

# Design sources
export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = RULE_ENGINES $(RULE_ENGINES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# SRAM views (typical only)
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth.tcl
export SKIP_REPORT_METRICS     = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
