# ==============================================================================
# eco1.mk   Functional ECO 1 on the released layout: shadow bank status bit
# ==============================================================================

# Included by the Makefile, whose BUILD, RESULTS, ORFS, OPENROAD, FLOW_HOME,
# DONT_USE_CELLS and orfs_value it uses. Release 1.0's sources stay as they
# are: the change is a patch that is applied to a copy under ECO1_SRC, and
# the ECO starts from release 1.0's routed database, $(RESULTS)/7_eco.odb.

ECO1          ?= $(CURDIR)/build/eco1
ECO1_SRC       = $(ECO1)/src
ECO1_RESULTS   = $(ECO1)/results
ECO1_LOGS      = $(ECO1)/logs
ECO1_PATCHES   = $(sort $(wildcard eco/eco1/*.patch))
ECO1_THREADS  ?= 8

# The patched copy holds the RTL, the bench and the model, so that the ECO's
# design file can name all three
ECO1_COPIED = rtl tb model

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Reference netlist of the patched RTL
# ------------------------------------------------------------------------------

# The same synthesis as release 1.0, on the patched copy, in a work folder of
# its own
ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO1) \
	RESULTS_DIR=$(ECO1_RESULTS) \
	LOG_DIR=$(ECO1_LOGS) \
	REPORTS_DIR=$(ECO1)/reports \
	OBJECTS_DIR=$(ECO1)/objects \
	NUM_CORES=$(ECO1_THREADS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell jq -r '.files[]' eco/eco1/design.json))"

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SRC)/applied eco/eco1/design.json flow/config.mk
	$(ECO1_ORFS) $(ECO1_RESULTS)/1_2_yosys.v

# ------------------------------------------------------------------------------
# Patch of the released database
# ------------------------------------------------------------------------------

ECO1_WORK    = $(ECO1)/work
ECO1_SCRIPTS = $(CURDIR)/flow/eco1
ECO1_START   = $(RESULTS)/7_eco.odb
ECO1_ODB     = $(ECO1_RESULTS)/8_eco1.odb
ECO1_GDS     = $(ECO1_RESULTS)/8_eco1.gds
ECO1_SPEF    = $(ECO1_RESULTS)/8_eco1.spef

# Libraries of the three corners for the cell functions
ECO1_FUNCTION_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz))) \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

# Rounds of the router's check on the spliced routes (flow/eco1/route.sh),
# and the margin around each marker that the next round keeps out
ECO_CHECK_ROUNDS   ?= 6
ECO_KEEPOUT_UM     ?= 0.02
ECO_KEEPOUT_LAYERS ?= M3 M4 M5 M6 M7

ECO1_ENV = \
	ECO_CHECK_ROUNDS=$(ECO_CHECK_ROUNDS) \
	ECO_KEEPOUT_UM=$(ECO_KEEPOUT_UM) \
	ECO_KEEPOUT_LAYERS="$(ECO_KEEPOUT_LAYERS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PROJECT_ROOT=$(CURDIR) \
	SDC_FILE=$(CURDIR)/constraints/prc_func.sdc \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	CELL_LIST=$(ECO1_WORK)/cells.txt \
	ECO_THREADS=$(ECO1_THREADS) \
	ECO_ROUTE_THREADS=$(ECO1_THREADS) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	SLEW_MARGIN=$(call orfs_value,SLEW_MARGIN) \
	CAP_MARGIN=$(call orfs_value,CAP_MARGIN) \
	MIN_CLK_ROUTING_LAYER=$(call orfs_value,MIN_CLK_ROUTING_LAYER) \
	DETAILED_ROUTE_END_ITERATION=$(call orfs_value,DETAILED_ROUTE_END_ITERATION) \
	LAYOUT_FLOW=1

.PHONY: eco1

# The stage's run time goes to its log
eco1: $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys_named.v
	@mkdir -p $(ECO1_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(ECO1_GDS) $(ECO1_SPEF) || exit 1; \
	echo "ECO 1: $$(( $$(date +%s) - start )) s from the released database to GDS" | tee $(ECO1_LOGS)/eco1_time.log

# Sign-off matches registers by name: the reference netlist's unnamed
# registers take their released partners' names
$(ECO1_RESULTS)/1_2_yosys_named.v: $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_SCRIPTS)/register_names.py
	python3 $(ECO1_SCRIPTS)/register_names.py $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $@ \
		> $(ECO1_LOGS)/1_3_register_names.log

$(ECO1_WORK)/database_cells.txt: $(ECO1_START) $(ECO1_SCRIPTS)/database_cells.py
	@mkdir -p $(ECO1_WORK) $(ECO1_LOGS)
	ODB=$< OUTPUT=$@ $(OPENROAD) -python -no_splash -exit $(ECO1_SCRIPTS)/database_cells.py \
		> $(ECO1_LOGS)/8_0_cells.log 2>&1

$(ECO1_WORK)/cones.tcl: $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_WORK)/database_cells.txt \
		$(ECO1_SCRIPTS)/cones.py
	python3 $(ECO1_SCRIPTS)/cones.py $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
		$(ECO1_WORK)/database_cells.txt $(ECO1_WORK) $(ECO1_FUNCTION_LIBS) $@ | tee $(ECO1_LOGS)/8_0_cones.log

# Netlist edits, scan, clock and placement on fill
$(ECO1_RESULTS)/8_1_edit.odb: $(ECO1_START) $(ECO1_WORK)/cones.tcl $(ECO1_SCRIPTS)/edit.tcl $(ECO1_SCRIPTS)/place.tcl
	$(ECO1_ENV) INPUT_ODB=$(ECO1_START) OUTPUT_ODB=$@ CONES_TCL=$(ECO1_WORK)/cones.tcl \
	CHANGED_NETS=$(ECO1_WORK)/edit_nets.txt \
	$(OPENROAD) -exit -no_init -threads $(ECO1_THREADS) -log $(ECO1_LOGS)/8_1_edit.log $(ECO1_SCRIPTS)/edit.tcl

# The changed nets, routed with every other wire held
ECO1_ROUTE_SCRIPTS = $(addprefix $(ECO1_SCRIPTS)/,route.py route.sh splice.py check.tcl)

$(ECO1_RESULTS)/8_2_route.odb: $(ECO1_RESULTS)/8_1_edit.odb $(ECO1_ROUTE_SCRIPTS)
	cp $(ECO1_WORK)/edit_nets.txt $(ECO1_WORK)/route_nets.txt
	$(ECO1_ENV) INPUT_ODB=$< OUTPUT_ODB=$@ ROUTES_DEF=$(ECO1_WORK)/routes.def \
	DRC_REPORT=$(ECO1_LOGS)/8_2_route_drc.rpt \
	$(ECO1_SCRIPTS)/route.sh $(ECO1_WORK)/route_nets.txt $(ECO1_LOGS)/8_2_route.log

# Extraction, then hold at FF and setup, slew and capacitance at SS, each
# corner in a session of its own
$(ECO1_RESULTS)/8_2_route.def $(ECO1_RESULTS)/8_2_route.spef &: $(ECO1_RESULTS)/8_2_route.odb flow/scripts/eco_views.tcl
	ODB=$< DEF=$(ECO1_RESULTS)/8_2_route.def SPEF=$(ECO1_RESULTS)/8_2_route.spef \
	RCX_RULES=$(call orfs_value,RCX_RULES) SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	$(OPENROAD) -exit -no_init -threads $(ECO1_THREADS) -log $(ECO1_LOGS)/8_2_views.log flow/scripts/eco_views.tcl

$(ECO1_RESULTS)/8_3_hold.odb: $(ECO1_RESULTS)/8_2_route.odb $(ECO1_RESULTS)/8_2_route.spef $(ECO1_SCRIPTS)/repair.tcl
	rm -f $(ECO1_WORK)/repair_nets.txt
	touch $(ECO1_WORK)/repair_nets.txt
	$(ECO1_ENV) ECO_STEP=hold INPUT_ODB=$< OUTPUT_ODB=$@ SPEF_FILE=$(ECO1_RESULTS)/8_2_route.spef \
	LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" CHANGED_NETS=$(ECO1_WORK)/repair_nets.txt \
	$(OPENROAD) -exit -no_init -log $(ECO1_LOGS)/8_3_hold.log $(ECO1_SCRIPTS)/repair.tcl

$(ECO1_RESULTS)/8_4_setup.odb: $(ECO1_RESULTS)/8_3_hold.odb
	$(ECO1_ENV) ECO_STEP=setup INPUT_ODB=$< OUTPUT_ODB=$@ SPEF_FILE=$(ECO1_RESULTS)/8_2_route.spef \
	LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" CHANGED_NETS=$(ECO1_WORK)/repair_nets.txt \
	$(OPENROAD) -exit -no_init -log $(ECO1_LOGS)/8_4_setup.log $(ECO1_SCRIPTS)/repair.tcl

# Nets of the repair, routed the same way
$(ECO1_RESULTS)/8_5_route.odb: $(ECO1_RESULTS)/8_4_setup.odb $(ECO1_ROUTE_SCRIPTS)
	sort -u -o $(ECO1_WORK)/repair_nets.txt $(ECO1_WORK)/repair_nets.txt
	if [ -s $(ECO1_WORK)/repair_nets.txt ]; then \
		$(ECO1_ENV) INPUT_ODB=$< OUTPUT_ODB=$@ ROUTES_DEF=$(ECO1_WORK)/repair_routes.def \
		ECO_EARLIER_NETS=$(ECO1_WORK)/route_nets.txt ECO_EARLIER_KEEPOUTS=$(ECO1_WORK)/route_nets_keepouts.txt \
		CROSSING_KIND=placed \
		DRC_REPORT=$(ECO1_LOGS)/8_5_route_drc.rpt \
		$(ECO1_SCRIPTS)/route.sh $(ECO1_WORK)/repair_nets.txt $(ECO1_LOGS)/8_5_route.log; \
	else \
		echo "ECO: the repair changed nothing"; cp $< $@; \
	fi

# Wire ends of the ECO's nets extended where the router's check finds a
# corner spacing marker at them, the check of the apply phase in a session
# of its own (flow/eco1/ends.py)
ECO1_ENDS_ENV = ECO_ROUTE_THREADS=$(ECO1_THREADS) CHECK_DIR=$(ECO1_LOGS) ENDS_FILE=$(ECO1_WORK)/ends.txt \
	ECO_NETS="$(ECO1_WORK)/route_nets.txt $(ECO1_WORK)/repair_nets.txt"

$(ECO1_ODB): $(ECO1_RESULTS)/8_5_route.odb $(ECO1_SCRIPTS)/ends.py
	$(ECO1_ENDS_ENV) ENDS_PHASE=find INPUT_ODB=$< \
		$(OPENROAD) -python -no_splash -exit $(ECO1_SCRIPTS)/ends.py > $(ECO1_LOGS)/8_6_ends_find.log 2>&1 \
		|| { tail -20 $(ECO1_LOGS)/8_6_ends_find.log; exit 1; }
	$(ECO1_ENDS_ENV) ENDS_PHASE=apply INPUT_ODB=$< OUTPUT_ODB=$@ \
		$(OPENROAD) -python -no_splash -exit $(ECO1_SCRIPTS)/ends.py > $(ECO1_LOGS)/8_6_ends.log 2>&1 \
		|| { tail -20 $(ECO1_LOGS)/8_6_ends.log; exit 1; }
	grep -h '^ECO ends: check\|^ECO ends: .* extensions' $(ECO1_LOGS)/8_6_ends_find.log $(ECO1_LOGS)/8_6_ends.log

# ------------------------------------------------------------------------------
# Views of the ECO database
# ------------------------------------------------------------------------------

$(ECO1_RESULTS)/8_eco1.def $(ECO1_SPEF) &: $(ECO1_ODB) flow/scripts/eco_views.tcl
	ODB=$< DEF=$(ECO1_RESULTS)/8_eco1.def SPEF=$(ECO1_SPEF) \
	RCX_RULES=$(call orfs_value,RCX_RULES) SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	$(OPENROAD) -exit -no_init -threads $(ECO1_THREADS) -log $(ECO1_LOGS)/8_6_views.log flow/scripts/eco_views.tcl

# Streamed where the flow's own DEF lies, as release 1.0's GDS is. The
# routes of the ECO's nets move the sparse V5 layer by 1.7% against release
# 1.0 (7,504 to 7,635 cuts), while a DEF streamed without its vias loses
# most of them.
ECO1_VIA_TOLERANCE = 0.05

$(ECO1_GDS): $(ECO1_RESULTS)/8_eco1.def $(BUILD)/objects/klayout.lyt flow/scripts/gds_vias.py
	cp $< $(RESULTS)/8_eco1.def
	GDS_ALLOW_EMPTY="$(call orfs_value,GDS_ALLOW_EMPTY)" \
	$(call orfs_value,KLAYOUT_CMD) -zz \
		-rd design_name=$(call orfs_value,DESIGN_NAME) \
		-rd in_def=$(RESULTS)/8_eco1.def \
		-rd in_files="$(call orfs_value,GDSOAS_FILES)" \
		-rd seal_file="$(call orfs_value,SEAL_GDSOAS)" \
		-rd out_file=$(ECO1_RESULTS)/8_eco1_unchecked.gds \
		-rd tech_file=$(BUILD)/objects/klayout.lyt \
		-rd layer_map="$(call orfs_value,GDS_LAYER_MAP)" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO1_LOGS)/8_7_gds.log 2>&1 \
		|| { tail -20 $(ECO1_LOGS)/8_7_gds.log; exit 1; }
	rm -f $(RESULTS)/8_eco1.def
	$(call orfs_value,KLAYOUT_CMD) -b -r flow/scripts/gds_vias.py \
		-rd tech_file=$(BUILD)/objects/klayout.lyt \
		-rd reference=$(RESULTS)/7_eco.gds \
		-rd layout=$(ECO1_RESULTS)/8_eco1_unchecked.gds \
		-rd tolerance=$(ECO1_VIA_TOLERANCE)
	mv $(ECO1_RESULTS)/8_eco1_unchecked.gds $@

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# The ECO's views go to a folder of their own. Its pin order is held to
# release 1.0's committed one, and its models are committed under
# views/eco1 by make eco1-views.
ECO1_HANDOFF      = $(ECO1)/handoff
ECO1_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/prc_eco1
ECO1_CROSS_RATIO  = runs/eco1/cross_ratio.rst

ECO1_CLOCK_ENV = ODB=$(ECO1_ODB) PROJECT_ROOT=$(CURDIR) REPORT_DIR=$(ECO1)/reports \
	SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	SPEF_SLOW=$(ECO1_SPEF) SPEF_FAST=$(ECO1_SPEF)

ECO1_HANDOFF_VARIABLES = HANDOFF_ODB=$(ECO1_ODB) HANDOFF_GDS=$(ECO1_GDS) HANDOFF=$(ECO1_HANDOFF) \
	HANDOFF_CROSS_RATIO=$(ECO1_CROSS_RATIO)

.PHONY: eco1-signoff eco1-handoff eco1-views

eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_VARIABLES)

eco1-views:
	$(MAKE) --no-print-directory lef lib sdc lib-check sdc-check $(ECO1_HANDOFF)/prc_pins.csv $(ECO1_HANDOFF_VARIABLES)
	@mkdir -p views/eco1
	cp $(foreach case,$(HANDOFF_CASES),$(ECO1_HANDOFF)/prc_$(case).lib $(ECO1_HANDOFF)/prc_$(case)_min.lib \
		$(ECO1_HANDOFF)/prc_$(case).sdc) views/eco1/

# Every step runs, and the target fails if any failed
eco1-signoff: eco1
	ODB=$(ECO1_ODB) NETLIST=$(ECO1)/final_scan.v \
		$(OPENROAD) -exit -no_init -log $(ECO1_LOGS)/final_netlist.log flow/scripts/final_netlist.tcl
	@mkdir -p runs/eco1
	status=0; \
	$(ECO1_CLOCK_ENV) $(OPENROAD) -exit -no_init -threads 4 scripts/clock_targets.tcl || status=1; \
	$(ECO1_CLOCK_ENV) RECORD=$(ECO1_CROSS_RATIO) $(OPENROAD) -exit -no_init -threads 4 scripts/cross_ratio.tcl || status=1; \
	$(MAKE) --no-print-directory eco1-handoff || status=1; \
	signoff run signoff/prc_eco1.toml --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	ODB=$(ECO1_ODB) $(OPENROAD) -exit -no_init scripts/slvt_share.tcl || status=1; \
	ODB=$(ECO1_ODB) ROUTED=1 $(OPENROAD) -exit -no_init -threads 2 scripts/outline_pins.tcl || status=1; \
	NETLIST=$(ECO1)/final_scan.v tests/scan_shift/run.sh || status=1; \
	DESIGN=eco/eco1/design.json tests/reset_x/run.sh || status=1; \
	exit $$status
