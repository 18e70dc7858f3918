# ==============================================================================
# eco.mk   Timing ECO on the routed and extracted block
# ==============================================================================

# Included by the Makefile, whose BUILD, RESULTS, OPENROAD, FLOW_HOME,
# DONT_USE_CELLS and orfs_value it uses

ECO_THREADS       ?= 8
ECO_ROUTE_THREADS ?= $(ECO_THREADS)

# Hold is repaired to this slack (ps) on extracted parasitics, the same
# extraction that sign-off reads. Run 14, with no repair after routing,
# ended at +0.2 ps of hold at FF on the return-link inputs.
ECO_HOLD_MARGIN ?= 3

ECO_ENV = \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PROJECT_ROOT=$(CURDIR) \
	SDC_FILE=$(CURDIR)/constraints/prc_func.sdc \
	SPEF_FILE=$(RESULTS)/6_final.spef \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ECO_CELLS=$(RESULTS)/7_1_eco_hold.cells \
	ECO_THREADS=$(ECO_THREADS) \
	ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	LAYOUT_FLOW=1

.PHONY: eco route-check

# The stage's own targets are made once the layout exists
eco: layout
	$(MAKE) --no-print-directory $(RESULTS)/7_eco.odb
	$(MAKE) --no-print-directory route-check
	$(MAKE) --no-print-directory $(RESULTS)/7_eco.gds $(RESULTS)/7_eco.spef

# ------------------------------------------------------------------------------
# Repair, a corner a session
# ------------------------------------------------------------------------------

$(RESULTS)/7_1_eco_hold.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
		flow/scripts/eco.tcl constraints/prc_func.sdc
	$(ECO_ENV) ECO_STEP=hold INPUT_ODB=$< OUTPUT_ODB=$@ \
	LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(OPENROAD) -exit -no_init -log $(BUILD)/logs/7_1_eco_hold.log flow/scripts/eco.tcl

$(RESULTS)/7_eco.odb: $(RESULTS)/7_1_eco_hold.odb
	$(ECO_ENV) ECO_STEP=setup INPUT_ODB=$< OUTPUT_ODB=$@ \
	LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	DETAILED_ROUTE_END_ITERATION=$(call orfs_value,DETAILED_ROUTE_END_ITERATION) \
	REPORTS_DIR=$(BUILD)/reports \
	$(OPENROAD) -exit -no_init -log $(BUILD)/logs/7_2_eco_route.log flow/scripts/eco.tcl

# ------------------------------------------------------------------------------
# Routing markers
# ------------------------------------------------------------------------------

# Sign-off's routing check on the ECO database. The nets of its markers are
# routed again, a round at a time, and the repaired database takes the
# place of 7_eco.odb, which makes the views again; a clean database is left
# as it is.
route-check:
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	DETAILED_ROUTE_END_ITERATION=$(call orfs_value,DETAILED_ROUTE_END_ITERATION) \
	flow/scripts/route_check.sh $(RESULTS)/7_eco.odb

# ------------------------------------------------------------------------------
# Views of the ECO database
# ------------------------------------------------------------------------------

$(RESULTS)/7_eco.def $(RESULTS)/7_eco.spef &: $(RESULTS)/7_eco.odb flow/scripts/eco_views.tcl
	ODB=$< DEF=$(RESULTS)/7_eco.def SPEF=$(RESULTS)/7_eco.spef \
	RCX_RULES=$(call orfs_value,RCX_RULES) \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	$(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(BUILD)/logs/7_3_eco_views.log \
		flow/scripts/eco_views.tcl

$(BUILD)/objects/klayout.lyt:
	$(ORFS) $@

# The technology file finds its LEFs relative to the DEF's folder, so the DEF
# is streamed where the flow's own DEF lies. A DEF streamed from another
# folder loses its vias with warnings only, so the vias are counted against
# the flow's GDS before the result is kept.
$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.def $(BUILD)/objects/klayout.lyt flow/scripts/gds_vias.py
	GDS_ALLOW_EMPTY="$(call orfs_value,GDS_ALLOW_EMPTY)" \
	$(call orfs_value,KLAYOUT_CMD) -zz \
		-rd design_name=$(call orfs_value,DESIGN_NAME) \
		-rd in_def=$< \
		-rd in_files="$(call orfs_value,GDSOAS_FILES)" \
		-rd seal_file="$(call orfs_value,SEAL_GDSOAS)" \
		-rd out_file=$(RESULTS)/7_eco_unchecked.gds \
		-rd tech_file=$(BUILD)/objects/klayout.lyt \
		-rd layer_map="$(call orfs_value,GDS_LAYER_MAP)" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/7_4_eco_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/7_4_eco_gds.log; exit 1; }
	$(call orfs_value,KLAYOUT_CMD) -b -r flow/scripts/gds_vias.py \
		-rd tech_file=$(BUILD)/objects/klayout.lyt \
		-rd reference=$(RESULTS)/6_final.gds \
		-rd layout=$(RESULTS)/7_eco_unchecked.gds
	mv $(RESULTS)/7_eco_unchecked.gds $@
