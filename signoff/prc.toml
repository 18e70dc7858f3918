# ==============================================================================
# prc.toml   Sign-off configuration of the prc slice
# ==============================================================================

include = "signoff/prc.limits.toml"
design  = "design.json"
patience = 6

[files]
synth = "build/prc/results/1_2_yosys.v"
odb   = "build/prc/results/6_final.odb"
gds   = "build/prc/results/6_final.gds"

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
