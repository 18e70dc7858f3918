# ==============================================================================
# Makefile   Build, layout and check targets of the prc slice
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

BUILD   ?= $(CURDIR)/build/prc
RESULTS := $(BUILD)/results
EARLY   ?= $(BUILD)/early

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so it is
# set here on ORFS's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan global-place place ci-flow place-checks place-report early clean-flow

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-flow: global-place place-checks

# Settings as ORFS resolves them for this design
orfs_value = $(shell $(ORFS) -s print-$(1) | sed -n 's/^$(1): //p')

place-checks:
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	SDC_FILE=$(CURDIR)/constraints/prc_func.sdc \
	LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PROJECT_ROOT=$(CURDIR) \
	LAYOUT_FLOW=1 \
	$(OPENROAD) -exit -no_init -threads 8 -log $(BUILD)/logs/place_checks.log \
		$(CURDIR)/flow/scripts/place_checks.tcl
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	$(OPENROAD) -exit -no_init -threads 8 -log $(BUILD)/logs/check_floorplan.log \
		$(CURDIR)/scripts/check_floorplan.tcl

place-report:
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	SDC_FILE=$(CURDIR)/constraints/prc_func.sdc \
	LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PROJECT_ROOT=$(CURDIR) \
	LAYOUT_FLOW=1 \
	$(OPENROAD) -exit -no_init -threads 8 -log $(BUILD)/reports/place_report.log \
		$(CURDIR)/flow/scripts/place_report.tcl

early:
	signoff run signoff/prc.toml --early $(RESULTS)/3_3_place_gp.odb --out $(EARLY)

clean-flow:
	rm -rf $(BUILD)
