# ------------------------------------------------------------------------------
# dbu_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/dbu_top.limits.toml"
design  = "design.json"

# At the top the whole run takes longer than the tools' own time-outs.
patience = 3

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
report = "build/signoff/slice-full/report.json"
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

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# The top is fed at its M9 straps through bumps. Each rail takes a bump on
# every other of its straps, 54 um apart, and every 54 um along them, the
# two rails offset by 27 um in y. A bump is a 16 um pad over one strap, fed
# at four points along it, because M9's sheet resistance makes a single
# point read far too much drop. Each slice counts with its own run's
# power, which holds the SRAMs' 3 mW each.
[power]
mode        = "func"
sources.VSS = [
    ["M9",  10.449,  21.0], ["M9",  10.449,  25.0], ["M9",  10.449,  29.0], ["M9",  10.449,  33.0],
    ["M9",  10.449,  75.0], ["M9",  10.449,  79.0], ["M9",  10.449,  83.0], ["M9",  10.449,  87.0],
    ["M9",  10.449, 129.0], ["M9",  10.449, 133.0], ["M9",  10.449, 137.0], ["M9",  10.449, 141.0],
    ["M9",  10.449, 183.0], ["M9",  10.449, 187.0], ["M9",  10.449, 191.0], ["M9",  10.449, 195.0],
    ["M9",  10.449, 237.0], ["M9",  10.449, 241.0], ["M9",  10.449, 245.0], ["M9",  10.449, 249.0],
    ["M9",  10.449, 291.0], ["M9",  10.449, 295.0], ["M9",  10.449, 299.0], ["M9",  10.449, 303.0],
    ["M9",  64.449,  21.0], ["M9",  64.449,  25.0], ["M9",  64.449,  29.0], ["M9",  64.449,  33.0],
    ["M9",  64.449,  75.0], ["M9",  64.449,  79.0], ["M9",  64.449,  83.0], ["M9",  64.449,  87.0],
    ["M9",  64.449, 129.0], ["M9",  64.449, 133.0], ["M9",  64.449, 137.0], ["M9",  64.449, 141.0],
    ["M9",  64.449, 183.0], ["M9",  64.449, 187.0], ["M9",  64.449, 191.0], ["M9",  64.449, 195.0],
    ["M9",  64.449, 237.0], ["M9",  64.449, 241.0], ["M9",  64.449, 245.0], ["M9",  64.449, 249.0],
    ["M9",  64.449, 291.0], ["M9",  64.449, 295.0], ["M9",  64.449, 299.0], ["M9",  64.449, 303.0],
    ["M9", 118.449,  21.0], ["M9", 118.449,  25.0], ["M9", 118.449,  29.0], ["M9", 118.449,  33.0],
    ["M9", 118.449,  75.0], ["M9", 118.449,  79.0], ["M9", 118.449,  83.0], ["M9", 118.449,  87.0],
    ["M9", 118.449, 129.0], ["M9", 118.449, 133.0], ["M9", 118.449, 137.0], ["M9", 118.449, 141.0],
    ["M9", 118.449, 183.0], ["M9", 118.449, 187.0], ["M9", 118.449, 191.0], ["M9", 118.449, 195.0],
    ["M9", 118.449, 237.0], ["M9", 118.449, 241.0], ["M9", 118.449, 245.0], ["M9", 118.449, 249.0],
    ["M9", 118.449, 291.0], ["M9", 118.449, 295.0], ["M9", 118.449, 299.0], ["M9", 118.449, 303.0],
    ["M9", 172.449,  21.0], ["M9", 172.449,  25.0], ["M9", 172.449,  29.0], ["M9", 172.449,  33.0],
    ["M9", 172.449,  75.0], ["M9", 172.449,  79.0], ["M9", 172.449,  83.0], ["M9", 172.449,  87.0],
    ["M9", 172.449, 129.0], ["M9", 172.449, 133.0], ["M9", 172.449, 137.0], ["M9", 172.449, 141.0],
    ["M9", 172.449, 183.0], ["M9", 172.449, 187.0], ["M9", 172.449, 191.0], ["M9", 172.449, 195.0],
    ["M9", 172.449, 237.0], ["M9", 172.449, 241.0], ["M9", 172.449, 245.0], ["M9", 172.449, 249.0],
    ["M9", 172.449, 291.0], ["M9", 172.449, 295.0], ["M9", 172.449, 299.0], ["M9", 172.449, 303.0],
    ["M9", 226.449,  21.0], ["M9", 226.449,  25.0], ["M9", 226.449,  29.0], ["M9", 226.449,  33.0],
    ["M9", 226.449,  75.0], ["M9", 226.449,  79.0], ["M9", 226.449,  83.0], ["M9", 226.449,  87.0],
    ["M9", 226.449, 129.0], ["M9", 226.449, 133.0], ["M9", 226.449, 137.0], ["M9", 226.449, 141.0],
    ["M9", 226.449, 183.0], ["M9", 226.449, 187.0], ["M9", 226.449, 191.0], ["M9", 226.449, 195.0],
    ["M9", 226.449, 237.0], ["M9", 226.449, 241.0], ["M9", 226.449, 245.0], ["M9", 226.449, 249.0],
    ["M9", 226.449, 291.0], ["M9", 226.449, 295.0], ["M9", 226.449, 299.0], ["M9", 226.449, 303.0]
]
sources.VDD = [
    ["M9",  23.949,  48.0], ["M9",  23.949,  52.0], ["M9",  23.949,  56.0], ["M9",  23.949,  60.0],
    ["M9",  23.949, 102.0], ["M9",  23.949, 106.0], ["M9",  23.949, 110.0], ["M9",  23.949, 114.0],
    ["M9",  23.949, 156.0], ["M9",  23.949, 160.0], ["M9",  23.949, 164.0], ["M9",  23.949, 168.0],
    ["M9",  23.949, 210.0], ["M9",  23.949, 214.0], ["M9",  23.949, 218.0], ["M9",  23.949, 222.0],
    ["M9",  23.949, 264.0], ["M9",  23.949, 268.0], ["M9",  23.949, 272.0], ["M9",  23.949, 276.0],
    ["M9",  23.949, 318.0], ["M9",  23.949, 322.0], ["M9",  23.949, 326.0], ["M9",  23.949, 330.0],
    ["M9",  77.949,  48.0], ["M9",  77.949,  52.0], ["M9",  77.949,  56.0], ["M9",  77.949,  60.0],
    ["M9",  77.949, 102.0], ["M9",  77.949, 106.0], ["M9",  77.949, 110.0], ["M9",  77.949, 114.0],
    ["M9",  77.949, 156.0], ["M9",  77.949, 160.0], ["M9",  77.949, 164.0], ["M9",  77.949, 168.0],
    ["M9",  77.949, 210.0], ["M9",  77.949, 214.0], ["M9",  77.949, 218.0], ["M9",  77.949, 222.0],
    ["M9",  77.949, 264.0], ["M9",  77.949, 268.0], ["M9",  77.949, 272.0], ["M9",  77.949, 276.0],
    ["M9",  77.949, 318.0], ["M9",  77.949, 322.0], ["M9",  77.949, 326.0], ["M9",  77.949, 330.0],
    ["M9", 131.949,  48.0], ["M9", 131.949,  52.0], ["M9", 131.949,  56.0], ["M9", 131.949,  60.0],
    ["M9", 131.949, 102.0], ["M9", 131.949, 106.0], ["M9", 131.949, 110.0], ["M9", 131.949, 114.0],
    ["M9", 131.949, 156.0], ["M9", 131.949, 160.0], ["M9", 131.949, 164.0], ["M9", 131.949, 168.0],
    ["M9", 131.949, 210.0], ["M9", 131.949, 214.0], ["M9", 131.949, 218.0], ["M9", 131.949, 222.0],
    ["M9", 131.949, 264.0], ["M9", 131.949, 268.0], ["M9", 131.949, 272.0], ["M9", 131.949, 276.0],
    ["M9", 131.949, 318.0], ["M9", 131.949, 322.0], ["M9", 131.949, 326.0], ["M9", 131.949, 330.0],
    ["M9", 185.949,  48.0], ["M9", 185.949,  52.0], ["M9", 185.949,  56.0], ["M9", 185.949,  60.0],
    ["M9", 185.949, 102.0], ["M9", 185.949, 106.0], ["M9", 185.949, 110.0], ["M9", 185.949, 114.0],
    ["M9", 185.949, 156.0], ["M9", 185.949, 160.0], ["M9", 185.949, 164.0], ["M9", 185.949, 168.0],
    ["M9", 185.949, 210.0], ["M9", 185.949, 214.0], ["M9", 185.949, 218.0], ["M9", 185.949, 222.0],
    ["M9", 185.949, 264.0], ["M9", 185.949, 268.0], ["M9", 185.949, 272.0], ["M9", 185.949, 276.0],
    ["M9", 185.949, 318.0], ["M9", 185.949, 322.0], ["M9", 185.949, 326.0], ["M9", 185.949, 330.0]
]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Single-bit handshakes and static settings, each into a two-stage
# synchronizer of the other clock
[[crossing]]
scheme = "synchroniser"
from   = ["core_init_q", "u_ahb_regs.inj_req_q", "u_ahb_regs.irq_ack_q", "u_ahb_regs.snap_req_q", "u_ahb_regs.spill_en_q", "u_arm_order.inj_ack_q", "u_counters.ecc_pending_q", "u_counters.snap_ack_q"]
reason = "request, acknowledge and level signals of the four-phase handshakes between clk and hclk, each held until the other side answers"

# The raw core reset clears the core synchronizer and the fabric's
# core-ready pair. Test mode bypasses the core synchronizer, so the entry
# holds for func mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_ahb_regs.u_core_alive.meta_q", "u_ahb_regs.u_core_alive.sync_q", "u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes  = ["func"]
reason = "asynchronous assertion, release through two flip-flops of each clock"

# The injection setting is written by the fabric before it raises the
# request and is held until the acknowledge returns.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.inj_setting_q"]
to     = ["u_arm_order.inj_flip_q"]
reason = "sampled by the core only when the synchronized injection request starts a round"

# The counter snapshot is taken at the core edge that answers a snapshot
# request and read by the fabric after the acknowledge has crossed back.
[[crossing]]
scheme = "qualified"
from   = ["u_counters.snap_count_q", "u_counters.snap_record_bank_q", "u_counters.snap_record_set_q", "u_counters.snap_record_valid_q"]
to     = ["u_ahb_regs.rdata_q"]
reason = "read only while SNAP_BUSY is low, which follows the synchronized snapshot acknowledge"

# ------------------------------------------------------------------------------
# Allowed structures
# ------------------------------------------------------------------------------

# The AHB-Lite slave takes word accesses only, so it reads neither the byte
# address nor HTRANS[0], and its registers are at most two bits wide. The
# snoop class is bit 0 of snp_op.
[[allow]]
what   = "unread_input"
names  = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]", "snp_op[1]"]
reason = "word-only AHB-Lite slave with registers of at most two bits, and a snoop class given by snp_op[0] alone"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

# scan flip-flops and chains, compared with scan_en held off
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flip-flops after the floorplan and stitches the top's chains after placement"
