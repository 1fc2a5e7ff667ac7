ERAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ERAT_WORK ?= $(ERAT_ROOT)/build/flow

export DESIGN_NAME = erat
export PLATFORM = asap7
export PLATFORM_DIR = $(ERAT_ROOT)/build/platform/asap7_7m
export KIT_DIR = $(FLOW_HOME)/platforms/asap7

# sources
export VERILOG_FILES = $(ERAT_RTL_FILES)
export SDC_FILE = $(ERAT_ROOT)/constraints/erat_func.sdc

# macros, from the kit in place
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef \
                         $(KIT_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
# synthesis maps at the slow corner. every later stage times and repairs
# at slow and fast together, with the macros' typical view in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# stages
include $(ERAT_ROOT)/flow/synth.mk
include $(ERAT_ROOT)/flow/floorplan.mk
include $(ERAT_ROOT)/flow/place.mk
include $(ERAT_ROOT)/flow/cts.mk
include $(ERAT_ROOT)/flow/route.mk
include $(ERAT_ROOT)/flow/final.mk
