# ==============================================================================
# prc_eco1.toml   Sign-off configuration of functional ECO 1 (release 1.1)
# ==============================================================================

# The same locked limits as release 1.0. The design file names the patched
# RTL, bench and model, which make eco1-src writes under build/eco1/src.
include = ["signoff/prc.limits.toml", "signoff/prc_power.toml"]
design  = "eco/eco1/design.json"
patience = 6

[vars]
layout = "build/eco1/results"
start  = "build/prc/results"

# files.synth is the patched RTL synthesised with release 1.0's script, so
# that equiv holds the ECO's netlist to the new RTL. Its twelve registers
# that synthesis leaves unnamed carry the released names
# (flow/eco1/register_names.py), since equiv pairs registers by name.
[files]
synth = "$layout/1_2_yosys_named.v"
odb   = "$layout/8_eco1.odb"
gds   = "$layout/8_eco1.gds"

[[mode]]
name = "func"
sdc  = ["constraints/prc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prc_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# What the ECO keeps of release 1.0
# ------------------------------------------------------------------------------

# The thirty gates are the old data inputs of the registers whose reference
# cones the ECO copies (the six egress slots' bit 130, crc_error and three
# CRC bits of the status words), left without loads, and the four flops are
# the ECO's new registers on the q and half trees. Fill is taken out only
# under new cells.
[frozen]
start  = "$start/7_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_146530_", "_146531_", "_146537_", "_182495_", "_182497_",
          "_183332_", "_183333_", "_183899_", "_184465_", "_184466_",
          "_185036_", "_185607_", "_185608_", "_192473_", "_192474_",
          "_192478_", "_192479_", "_192480_", "_192481_", "_192482_",
          "_192483_", "_192484_", "_192485_", "_192486_", "_192488_",
          "_192489_", "_192490_", "_192491_", "_192492_", "_192568_",
          "u_egress.words_sample[130]$_DFF_P_", "u_parser.active_bank_seen$_DFF_P_",
          "u_parser.shadow_written$_SDFF_PN0_", "u_parser.status_words[130]$_DFFE_PP_"]
reason = "ECO 1 is placed on release 1.0's routed database: the removed gates are the old data cones of the registers whose reference cones the ECO copies, which no load reads any more, and the added clock sinks are its four new scan flops"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1000

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

# ------------------------------------------------------------------------------
# Ports without a locked budget (as release 1.0)
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["slice_address*"]
modes    = ["func"]
input_ns = [0.100, 1.600]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "s_axis_*", "slice_address*", "m_axis_*", "rl_in_*", "rl_out_*", "div_sync"]
modes     = ["shift"]
input_ns  = [1.000, 4.000]
output_ns = [0.000, 4.000]

# ------------------------------------------------------------------------------
# Scan and crossings (as release 1.0)
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan, the 16 chains are stitched after global placement, and the ECO's new flops join four chains of the shorter length"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_half_n", "rst_q_n"]
modes  = ["func"]
reason = "asynchronous domain resets from the chip, each into its own two-stage synchronizer"

# ------------------------------------------------------------------------------
# Hand-off views of the ECO
# ------------------------------------------------------------------------------

# The ECO keeps release 1.0's outline, pins and pin order, so its LEF and pin
# order are held to release 1.0's committed copies. Its models and
# constraints are committed under views/eco1 by make eco1-views.
[[rebuilt]]
committed = "views/prc.lef"
built     = "build/eco1/handoff/prc.lef"

[[rebuilt]]
committed = "views/prc_pins.csv"
built     = "build/eco1/handoff/prc_pins.csv"

[[rebuilt]]
committed = "views/eco1/prc_*.lib"
built     = "build/eco1/handoff/prc_*.lib"

[[rebuilt]]
committed = "views/eco1/prc_*.sdc"
built     = "build/eco1/handoff/prc_*.sdc"
