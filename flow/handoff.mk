# ==============================================================================
# handoff.mk   Hand-off views of the prc slice
# ==============================================================================

# The views come from the ECO stage's database, which sign-off judges
HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF     ?= $(BUILD)/handoff
PIN_ORDER   ?= $(HANDOFF)/prc_pins.csv

# The cross-ratio report of the database that the views come from
HANDOFF_CROSS_RATIO ?= runs/cross_ratio.rst

# views/prc.lef, views/prc_*.lib, views/prc_*.sdc and views/prc_pins.csv are
# generated. They are the files that make handoff writes, copied by make
# views from the release run, and are never edited by hand. GDS, netlist and
# SPEF are not committed.

# Each session runs on one thread, and make handoff runs four at a time
HANDOFF_JOBS    ?= 4
HANDOFF_THREADS ?= 1
HANDOFF_TIMEOUT ?= 1800

# A model may differ from flat timing of the netlist by this much at any
# port, and by the second figure in the median over all ports (ps). The
# model gives each port a lumped load, which costs up to about 6 ps on the
# inputs with the longest wire to their port buffer (s_axis_tuser[7] has
# 11.9 fF of wire).
HANDOFF_MODEL_BOUND  ?= 8
HANDOFF_MEDIAN_BOUND ?= 1

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_CASES   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_LOGS    = $(HANDOFF)/logs

HANDOFF_LIBS_ss = $(call orfs_value,SLOW_LIB_FILES)
HANDOFF_LIBS_ff = $(call orfs_value,FAST_LIB_FILES)
HANDOFF_LIBS_tt = $(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)
HANDOFF_LEFS    = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)

handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_upper  = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Runs a tool with a time-out, its output in a log, and prints the seconds
# that it took. Arguments: log name, command.
handoff_run = @mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK); \
	start=$$(date +%s); \
	if timeout $(HANDOFF_TIMEOUT) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 $(HANDOFF_LOGS)/$(1).log; \
		echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, see $(HANDOFF_LOGS)/$(1).log"; \
		exit 1; \
	fi

OPENROAD_HANDOFF = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
STA_HANDOFF      = sta -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-views handoff-gds lef lib lib-check netlist spef sdc sdc-check views

handoff:
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@cd $(HANDOFF) && ls -l *.gds *.lef *.lib *.v *.spef *.sdc *.rst *.csv

handoff-views: handoff-gds lef lib lib-check netlist spef sdc sdc-check \
	$(HANDOFF)/cross_ratio.rst $(PIN_ORDER)

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------

handoff-gds: $(HANDOFF)/prc.gds
netlist:     $(HANDOFF)/prc.v
spef:        $(HANDOFF)/prc.spef
lef:         $(HANDOFF)/prc.lef

$(HANDOFF)/prc.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/prc.v: $(HANDOFF_ODB) flow/scripts/final_netlist.tcl
	$(call handoff_run,netlist,env ODB=$< NETLIST=$@ \
		$(OPENROAD_HANDOFF) $(CURDIR)/flow/scripts/final_netlist.tcl)

$(HANDOFF)/prc.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/spef.tcl
	$(call handoff_run,spef,env ODB=$< OUTPUT=$@ RCX_RULES=$(call orfs_value,RCX_RULES) \
		$(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/spef.tcl)

$(HANDOFF)/prc.lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/lef.tcl
	$(call handoff_run,lef,env ODB=$< OUTPUT=$@ \
		$(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/lef.tcl)

# ------------------------------------------------------------------------------
# Constraints and timing models
# ------------------------------------------------------------------------------

# One session for each mode and corner. With several corners loaded, a
# generated clock's latency mixes them, and the fast model would get the
# slow clock-to-output delays. The port delays of the hand-off constraints
# follow the tree delay of the corner, so each mode has a file a corner. The
# session writes a max model and a min model, which the chip reads with
# read_liberty -max and -min.
sdc:       $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/prc_$(case).sdc)
lib:       $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/prc_$(case).lib $(HANDOFF)/prc_$(case)_min.lib)
sdc-check: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/sdc_check_$(case).pass)
lib-check: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/model_check_$(case).pass)

$(HANDOFF)/prc_%.sdc $(HANDOFF_WORK)/prc_%.ports: $(HANDOFF_ODB) $(HANDOFF)/prc.spef \
		constraints/prc_func.sdc constraints/prc_shift.sdc $(HANDOFF_SCRIPTS)/sdc.tcl
	$(call handoff_run,sdc_$*,env ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/prc.spef \
		LIB_FILES="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
		MODE=$(call handoff_mode,$*) CORNER=$(call handoff_upper,$(call handoff_corner,$*)) \
		SOURCE_SDC=$(CURDIR)/constraints/prc_$(call handoff_mode,$*).sdc \
		OUTPUT=$(HANDOFF)/prc_$*.sdc PORTS=$(HANDOFF_WORK)/prc_$*.ports \
		$(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/sdc.tcl)

# A request for prc_func_ss_min.lib matches both names of the rule, and
# make takes the shorter stem, func_ss
$(HANDOFF)/prc_%.lib $(HANDOFF)/prc_%_min.lib: $(HANDOFF)/prc_%.sdc $(HANDOFF_WORK)/prc_%.ports \
		$(HANDOFF_ODB) $(HANDOFF)/prc.spef $(HANDOFF_SCRIPTS)/model.tcl $(HANDOFF_SCRIPTS)/boundary.tcl
	$(call handoff_run,lib_$*,env ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/prc.spef \
		LIB_FILES="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
		SDC=$(HANDOFF)/prc_$*.sdc PORTS=$(HANDOFF_WORK)/prc_$*.ports \
		LIBRARY=prc_$* OUTPUT=$(HANDOFF)/prc_$*.lib MIN_OUTPUT=$(HANDOFF)/prc_$*_min.lib \
		$(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/model.tcl)

$(HANDOFF_WORK)/sdc_check_%.pass: $(HANDOFF)/prc_%.sdc $(HANDOFF_WORK)/prc_%.ports \
		$(HANDOFF)/prc.v $(HANDOFF)/prc.spef $(HANDOFF_SCRIPTS)/sdc_check.tcl
	@rm -f $@
	$(call handoff_run,sdc_check_$*,env NETLIST=$(HANDOFF)/prc.v SPEF=$(HANDOFF)/prc.spef \
		LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
		SDC=$(HANDOFF)/prc_$*.sdc PORTS=$(HANDOFF_WORK)/prc_$*.ports \
		MODE=$(call handoff_mode,$*) CORNER=$(call handoff_upper,$(call handoff_corner,$*)) \
		$(OPENROAD_HANDOFF) $(HANDOFF_SCRIPTS)/sdc_check.tcl)
	@grep '^sdc-check' $(HANDOFF_LOGS)/sdc_check_$*.log
	@touch $@

# Late arcs are compared on the max model and early arcs on the min model
$(HANDOFF_WORK)/model_check_%.pass: $(HANDOFF)/prc_%.lib $(HANDOFF)/prc_%_min.lib \
		$(HANDOFF)/prc_%.sdc $(HANDOFF_WORK)/prc_%.ports \
		$(HANDOFF)/prc.v $(HANDOFF)/prc.spef $(HANDOFF_SCRIPTS)/model_check.tcl \
		$(HANDOFF_SCRIPTS)/boundary.tcl
	@rm -f $@
	$(call handoff_run,model_check_$*,env NETLIST=$(HANDOFF)/prc.v SPEF=$(HANDOFF)/prc.spef \
		LIB_FILES="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
		SDC=$(HANDOFF)/prc_$*.sdc PORTS=$(HANDOFF_WORK)/prc_$*.ports \
		MODEL=$(HANDOFF)/prc_$*.lib MIN_MODEL=$(HANDOFF)/prc_$*_min.lib WORK=$(HANDOFF_WORK) \
		MODE=$(call handoff_mode,$*) CORNER=$(call handoff_upper,$(call handoff_corner,$*)) \
		BOUND=$(HANDOFF_MODEL_BOUND) MEDIAN_BOUND=$(HANDOFF_MEDIAN_BOUND) \
		$(STA_HANDOFF) $(HANDOFF_SCRIPTS)/model_check.tcl)
	@grep '^model-check' $(HANDOFF_LOGS)/model_check_$*.log
	@touch $@

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The committed copy is views/prc_pins.csv, which scripts/outline_pins.tcl
# holds the layout to
pin-order: $(PIN_ORDER)

.PHONY: pin-order

$(PIN_ORDER): $(HANDOFF_ODB) scripts/pin_order.tcl
	mkdir -p $(dir $@)
	ODB=$< PIN_ORDER=$@ \
	$(OPENROAD) -exit -no_init -threads 2 scripts/pin_order.tcl

# ------------------------------------------------------------------------------
# Reports handed over with the views
# ------------------------------------------------------------------------------

# The cross-ratio report is written by make cross-ratio and only copied here,
# and the pin order by make pin-order
$(HANDOFF)/cross_ratio.rst: FORCE
	@test -f $(HANDOFF_CROSS_RATIO) || { echo "$(HANDOFF_CROSS_RATIO) is missing: run make cross-ratio"; exit 1; }
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_CROSS_RATIO) $@

FORCE:

.PRECIOUS: $(HANDOFF_WORK)/prc_%.ports

# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------

views: lef lib sdc lib-check sdc-check $(PIN_ORDER)
	@mkdir -p views
	cp $(HANDOFF)/prc.lef $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/prc_$(case).lib \
		$(HANDOFF)/prc_$(case)_min.lib $(HANDOFF)/prc_$(case).sdc) $(PIN_ORDER) views/
