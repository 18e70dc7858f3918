# ==============================================================================
# final_netlist.tcl   Routed netlist for the scan shift simulation
# ==============================================================================

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
