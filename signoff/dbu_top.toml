# ------------------------------------------------------------------------------
# dbu_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/dbu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/dbu_top/synth/dbu_top.v"
def   = "build/dbu_top/final/dbu_top.def"
gds   = "build/dbu_top/final/dbu_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbu_top.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# behavioural model with whole-row writes
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# hardened partition, views from its own routed run
[[macro]]
name = "dbu_slice"
lef  = "build/dbu_slice/views/dbu_slice.lef"
gds  = "build/dbu_slice/final/dbu_slice.gds"
lib  = { slow = "build/dbu_slice/views/dbu_slice_SS.lib", fast = "build/dbu_slice/views/dbu_slice_FF.lib", typical = "build/dbu_slice/views/dbu_slice_TT.lib" }
