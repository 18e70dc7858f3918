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
