# ==============================================================================
# config.mk   ORFS settings of the prc slice
# ==============================================================================

export DESIGN_NAME     = prc
export DESIGN_NICKNAME = prc
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
export PROJECT_ROOT

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/prc_func.sdc

# The functional SDC holds scan_en low at sign-off only. The flow leaves it
# free, so that every clock passes the gates' test enable and the shift
# paths get hold repair.
export LAYOUT_FLOW = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT first, so that flops and clock cells are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SRAM_MASTERS = fakeram7_256x32 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# The SRAMs have a typical view only, which both corners read
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 888.9
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIER_SEPARATOR   = /
export SYNTH_HDL_FRONTEND     = slang

# DONT_USE_CELLS also bars DFFHQx4, which has no scan twin. The platform
# overwrites the variable, so the Makefile passes it on make's command line.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 593 rows by 4,744 sites (256.176 x 160.110 um, 1.6:1), with a
# margin of 40 sites and 5 rows, so that the die is 1.6:1 too
export DIE_AREA  = 0 0 260.496 162.810
export CORE_AREA = 2.160 1.350 258.336 161.460

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/clock_root.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/preplace.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
