# ------------------------------------------------------------------------------
# dbu_slice.toml : sign-off configuration of the slice partition
# ------------------------------------------------------------------------------

include = "signoff/dbu_slice.limits.toml"
design  = "designs/dbu_slice.json"

[files]
synth = "build/dbu_slice/synth/dbu_slice.v"
def   = "build/dbu_slice/final/dbu_slice.def"
gds   = "build/dbu_slice/final/dbu_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbu_slice.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# behavioural model with whole-row writes
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
