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

# ------------------------------------------------------------------------------
# Ports beside the locked budgets
# ------------------------------------------------------------------------------

# every port: the neighbour's driver and load
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# fabric reset, timed as an AHB-Lite input
[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 1.25]

# scan chains, 40% of their clock's period outside
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# shift mode keeps the functional budgets
[[timing.port]]
name      = "snp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "arm_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "wake_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "dw*"
modes     = ["shift"]
input_ns  = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
