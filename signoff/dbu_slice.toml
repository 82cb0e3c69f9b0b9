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

# ------------------------------------------------------------------------------
# Port budgets, from the floorplan
# ------------------------------------------------------------------------------

# every port: the neighbour's driver and load
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# wake vector, read by the OR in front of the ready bitmap at mid-spine
[[timing.port]]
name       = "wake_vec*"
output_pct = [0.0, 83.1]

# scan chains, 40% of the period outside
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# requests, configuration, reset and test: the spine's launch register
# and results read by spine logic
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 60.0]
