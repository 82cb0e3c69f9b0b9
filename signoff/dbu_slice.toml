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

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# The top feeds the slice's M6 straps only where its M7 straps cross them,
# every 27 um, VSS on the die's middle line and VDD half way between. In the
# slice frame the M7 centres are at x = 9.369, 36.369, 63.369 and 90.369 um
# (VSS) and 22.869, 49.869 and 76.869 um (VDD), the same for the mirrored
# copies. Each point lies on one M6 strap of its net, 5.4 um apart in y.
[power]
sources.VDD = [
    ["M6", 22.869,   2.233], ["M6", 22.869,   7.633], ["M6", 22.869,  13.033], ["M6", 22.869,  18.433],
    ["M6", 22.869,  23.833], ["M6", 22.869,  29.233], ["M6", 22.869,  34.633], ["M6", 22.869,  40.033],
    ["M6", 22.869,  45.433], ["M6", 22.869,  50.833], ["M6", 22.869,  56.233], ["M6", 22.869,  61.633],
    ["M6", 22.869,  67.033], ["M6", 22.869,  72.433], ["M6", 22.869,  77.833], ["M6", 22.869,  83.233],
    ["M6", 22.869,  88.633], ["M6", 22.869,  94.033], ["M6", 22.869,  99.433], ["M6", 22.869, 104.833],
    ["M6", 22.869, 110.233], ["M6", 22.869, 115.633], ["M6", 22.869, 121.033], ["M6", 22.869, 126.433],
    ["M6", 22.869, 131.833], ["M6", 22.869, 137.233], ["M6", 22.869, 142.633], ["M6", 22.869, 148.033],
    ["M6", 22.869, 153.433], ["M6", 22.869, 158.833], ["M6", 22.869, 164.233], ["M6", 22.869, 169.633],
    ["M6", 49.869,   2.233], ["M6", 49.869,   7.633], ["M6", 49.869,  13.033], ["M6", 49.869,  18.433],
    ["M6", 49.869,  23.833], ["M6", 49.869,  29.233], ["M6", 49.869,  34.633], ["M6", 49.869,  40.033],
    ["M6", 49.869,  45.433], ["M6", 49.869,  50.833], ["M6", 49.869,  56.233], ["M6", 49.869,  61.633],
    ["M6", 49.869,  67.033], ["M6", 49.869,  72.433], ["M6", 49.869,  77.833], ["M6", 49.869,  83.233],
    ["M6", 49.869,  88.633], ["M6", 49.869,  94.033], ["M6", 49.869,  99.433], ["M6", 49.869, 104.833],
    ["M6", 49.869, 110.233], ["M6", 49.869, 115.633], ["M6", 49.869, 121.033], ["M6", 49.869, 126.433],
    ["M6", 49.869, 131.833], ["M6", 49.869, 137.233], ["M6", 49.869, 142.633], ["M6", 49.869, 148.033],
    ["M6", 49.869, 153.433], ["M6", 49.869, 158.833], ["M6", 49.869, 164.233], ["M6", 49.869, 169.633],
    ["M6", 76.869,   2.233], ["M6", 76.869,   7.633], ["M6", 76.869,  13.033], ["M6", 76.869,  18.433],
    ["M6", 76.869,  23.833], ["M6", 76.869,  29.233], ["M6", 76.869,  34.633], ["M6", 76.869,  40.033],
    ["M6", 76.869,  45.433], ["M6", 76.869,  50.833], ["M6", 76.869,  56.233], ["M6", 76.869,  61.633],
    ["M6", 76.869,  67.033], ["M6", 76.869,  72.433], ["M6", 76.869,  77.833], ["M6", 76.869,  83.233],
    ["M6", 76.869,  88.633], ["M6", 76.869,  94.033], ["M6", 76.869,  99.433], ["M6", 76.869, 104.833],
    ["M6", 76.869, 110.233], ["M6", 76.869, 115.633], ["M6", 76.869, 121.033], ["M6", 76.869, 126.433],
    ["M6", 76.869, 131.833], ["M6", 76.869, 137.233], ["M6", 76.869, 142.633], ["M6", 76.869, 148.033],
    ["M6", 76.869, 153.433], ["M6", 76.869, 158.833], ["M6", 76.869, 164.233], ["M6", 76.869, 169.633]
]
sources.VSS = [
    ["M6",  9.369,   1.593], ["M6",  9.369,   6.993], ["M6",  9.369,  12.393], ["M6",  9.369,  17.793],
    ["M6",  9.369,  23.193], ["M6",  9.369,  28.593], ["M6",  9.369,  33.993], ["M6",  9.369,  39.393],
    ["M6",  9.369,  44.793], ["M6",  9.369,  50.193], ["M6",  9.369,  55.593], ["M6",  9.369,  60.993],
    ["M6",  9.369,  66.393], ["M6",  9.369,  71.793], ["M6",  9.369,  77.193], ["M6",  9.369,  82.593],
    ["M6",  9.369,  87.993], ["M6",  9.369,  93.393], ["M6",  9.369,  98.793], ["M6",  9.369, 104.193],
    ["M6",  9.369, 109.593], ["M6",  9.369, 114.993], ["M6",  9.369, 120.393], ["M6",  9.369, 125.793],
    ["M6",  9.369, 131.193], ["M6",  9.369, 136.593], ["M6",  9.369, 141.993], ["M6",  9.369, 147.393],
    ["M6",  9.369, 152.793], ["M6",  9.369, 158.193], ["M6",  9.369, 163.593], ["M6",  9.369, 168.993],
    ["M6", 36.369,   1.593], ["M6", 36.369,   6.993], ["M6", 36.369,  12.393], ["M6", 36.369,  17.793],
    ["M6", 36.369,  23.193], ["M6", 36.369,  28.593], ["M6", 36.369,  33.993], ["M6", 36.369,  39.393],
    ["M6", 36.369,  44.793], ["M6", 36.369,  50.193], ["M6", 36.369,  55.593], ["M6", 36.369,  60.993],
    ["M6", 36.369,  66.393], ["M6", 36.369,  71.793], ["M6", 36.369,  77.193], ["M6", 36.369,  82.593],
    ["M6", 36.369,  87.993], ["M6", 36.369,  93.393], ["M6", 36.369,  98.793], ["M6", 36.369, 104.193],
    ["M6", 36.369, 109.593], ["M6", 36.369, 114.993], ["M6", 36.369, 120.393], ["M6", 36.369, 125.793],
    ["M6", 36.369, 131.193], ["M6", 36.369, 136.593], ["M6", 36.369, 141.993], ["M6", 36.369, 147.393],
    ["M6", 36.369, 152.793], ["M6", 36.369, 158.193], ["M6", 36.369, 163.593], ["M6", 36.369, 168.993],
    ["M6", 63.369,   1.593], ["M6", 63.369,   6.993], ["M6", 63.369,  12.393], ["M6", 63.369,  17.793],
    ["M6", 63.369,  23.193], ["M6", 63.369,  28.593], ["M6", 63.369,  33.993], ["M6", 63.369,  39.393],
    ["M6", 63.369,  44.793], ["M6", 63.369,  50.193], ["M6", 63.369,  55.593], ["M6", 63.369,  60.993],
    ["M6", 63.369,  66.393], ["M6", 63.369,  71.793], ["M6", 63.369,  77.193], ["M6", 63.369,  82.593],
    ["M6", 63.369,  87.993], ["M6", 63.369,  93.393], ["M6", 63.369,  98.793], ["M6", 63.369, 104.193],
    ["M6", 63.369, 109.593], ["M6", 63.369, 114.993], ["M6", 63.369, 120.393], ["M6", 63.369, 125.793],
    ["M6", 63.369, 131.193], ["M6", 63.369, 136.593], ["M6", 63.369, 141.993], ["M6", 63.369, 147.393],
    ["M6", 63.369, 152.793], ["M6", 63.369, 158.193], ["M6", 63.369, 163.593], ["M6", 63.369, 168.993],
    ["M6", 90.369,   1.593], ["M6", 90.369,   6.993], ["M6", 90.369,  12.393], ["M6", 90.369,  17.793],
    ["M6", 90.369,  23.193], ["M6", 90.369,  28.593], ["M6", 90.369,  33.993], ["M6", 90.369,  39.393],
    ["M6", 90.369,  44.793], ["M6", 90.369,  50.193], ["M6", 90.369,  55.593], ["M6", 90.369,  60.993],
    ["M6", 90.369,  66.393], ["M6", 90.369,  71.793], ["M6", 90.369,  77.193], ["M6", 90.369,  82.593],
    ["M6", 90.369,  87.993], ["M6", 90.369,  93.393], ["M6", 90.369,  98.793], ["M6", 90.369, 104.193],
    ["M6", 90.369, 109.593], ["M6", 90.369, 114.993], ["M6", 90.369, 120.393], ["M6", 90.369, 125.793],
    ["M6", 90.369, 131.193], ["M6", 90.369, 136.593], ["M6", 90.369, 141.993], ["M6", 90.369, 147.393],
    ["M6", 90.369, 152.793], ["M6", 90.369, 158.193], ["M6", 90.369, 163.593], ["M6", 90.369, 168.993]
]

# ------------------------------------------------------------------------------
# Allowed structures
# ------------------------------------------------------------------------------

# The slice has no reset synchronizer or clock gate to bypass. test_mode
# enters it only so that all levels share one test interface, and the
# scan flip-flops take scan_en alone.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has nothing that test mode bypasses, and the port keeps one test interface at both levels"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

# scan flip-flops and chains, compared with scan_en held off
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flip-flops after the floorplan and stitches the chains after placement"
