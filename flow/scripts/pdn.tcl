# ==============================================================================
# pdn.tcl   Power grid from the M1 rails to the M9 mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# global_connect skips cells marked dont_touch, which leaves the clock root
# unpowered, so the mark is lifted while it runs
set kept [lmap inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  set inst
}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The chip's bumps land on the M9 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on the signal layers, thin enough to leave them routable
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.000

# Mesh on the power-only layers. Straps of 1.6 um need 1 um of space, and
# every 16 um pad covers two straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Cut pitches keep the via arrays inside the deck's spacing between cuts
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the whole macro. The core grid's
# M5 straps pass over every macro, at least one pair on each.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram_256x64} -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
