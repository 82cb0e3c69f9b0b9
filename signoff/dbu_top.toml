# ------------------------------------------------------------------------------
# dbu_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = ["signoff/dbu_top.limits.toml", "signoff/dbu_top.common.toml"]
name    = "dbu_top$suffix"
design  = "design$suffix.json"

# At the top the whole run takes longer than the tools' own time-outs.
patience = 3

[files]
synth = "$build/dbu_top/synth/dbu_top.v"
def   = "$build/dbu_top/final/dbu_top.def"
gds   = "$build/dbu_top/final/dbu_top.gds"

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

# Synthesis writes the test mode bypass of the core reset synchronizer
# with a consensus term, which keeps rst_n structurally on the D input of
# the core reset register. With test_mode 0 that input equals the
# synchronizer's output, so the raw reset reaches the register only through
# the two stages above.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["core_rst_n_q"]
modes  = ["func"]
reason = "the bypass multiplexer's redundant term; with test_mode 0 the register takes the synchronizer's output, released through its two flip-flops"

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
from   = ["u_counters.snap_count_q", "u_counters.snap_record_bank_q", "u_counters.snap_record_set_q", "u_counters.snap_record_valid_q", "u_counters.snap_record_corrected_bank_q", "u_counters.snap_record_corrected_set_q", "u_counters.snap_record_corrected_valid_q"]
to     = ["u_ahb_regs.rdata_q"]
reason = "read only while SNAP_BUSY is low, which follows the synchronized snapshot acknowledge"

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# Release 1.0.1's 1.125 GHz grade. The 1.2 GHz grade runs with
# -D grade=1200 -D suffix=-1200 -D build=build/g1200.
[vars]
grade  = "1125"
suffix = ""
build  = "build"
