#==============================================================================
# config.mk  --  ORFS settings for tieq on ASAP7
#==============================================================================

TIEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TIEQ_PLAN := $(TIEQ_ROOT)/build/flow/plan

export DESIGN_NAME     = tieq
export DESIGN_NICKNAME = tieq
export PLATFORM        = asap7

#------------------------------------------------------------------------------
# Sources and constraints
#------------------------------------------------------------------------------

# design.json names the RTL once it exists
VERILOG_FILES ?= $(shell cd $(TIEQ_ROOT) && $(TIEQ_ROOT)/flow/rtl_files.py)
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang

# The flow's own name for the SDC, because ORFS unsets SDC_FILE after synthesis
export SDC_FILE  = $(TIEQ_ROOT)/constraints/tieq.sdc
export TIEQ_SDC  = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock metrics took 12 minutes at the tree step, and the flow writes
# reports of its own
export SKIP_REPORT_METRICS = 1

#------------------------------------------------------------------------------
# Libraries and corners
#------------------------------------------------------------------------------

# The first Vt gives the flops, the tie cells and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

TIEQ_SRAMS = fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(TIEQ_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(TIEQ_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# M8 and M9 carry the grid and need a resistance for the drop analysis
export LAYER_PARASITICS_FILE = $(TIEQ_ROOT)/flow/set_rc.tcl

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# The stock adder map and ABC's default script leave 1 GHz multipliers short
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Units keep their hierarchy, for placement and for reading paths. Modules
# under 10,000 NAND2 equivalents (the Booth rows and adder-tree levels) are
# flattened into their unit: kept apart, they held 4,600 tie cells and 3,500
# buffers on constant module ports that no optimization crossed.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 10000

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Outline, halos and the grid follow from build/flow/plan, which
# flow/floorplan.py derives from the synthesized netlist.
-include $(TIEQ_PLAN)/plan.mk

export FOOTPRINT_TCL       = $(TIEQ_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(TIEQ_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TIEQ_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(TIEQ_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(TIEQ_ROOT)/flow/floorplan_record.tcl

# M1 carries the cell pins and rails only, as on the stock platform, so
# signal routes run M2 to M7 and never reach the M8 and M9 grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Global placement fills the free core to 46%. At a target density of 0.60
# it packed the cells into 77% of the core and left the east strip empty,
# and the tree, hold and repair cells then went into the packed centre. At
# 0.54 the cells spread over the whole core with room for those later cells.
export PLACE_DENSITY           = 0.54
export POST_GLOBAL_PLACE_TCL   = $(TIEQ_ROOT)/flow/scan_stitch.tcl
export HOLD_SLACK_MARGIN       = 15
export SETUP_SLACK_MARGIN      = 0

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# Port budgets follow the built tree, so timing is repaired only after the
# SDC is read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TIEQ_ROOT)/flow/post_cts.tcl
