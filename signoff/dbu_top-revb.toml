# ------------------------------------------------------------------------------
# dbu_top-revb.toml : sign-off of the top after the revision B ECO
# ------------------------------------------------------------------------------

include = ["signoff/dbu_top.limits.toml", "signoff/dbu_top.common.toml"]
name    = "dbu_top-revb$suffix"
design  = "design-revb$suffix.json"

# At the top the whole run takes longer than the tools' own time-outs.
patience = 3

[files]
synth = "$build/eco/synth/dbu_top.v"
def   = "$build/eco/final/dbu_top.def"
gds   = "$build/eco/final/dbu_top.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from the grade's routed top of revision A. Its new cells
# take the places of filler and decap cells, which the check does not
# count as cells, so they need no exception.
[frozen]
start  = "$build/dbu_top/final/dbu_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The ECO adds no more than the new registers and their logic need, and
# moves no cell of revision A.
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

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
# Revision B adds the snapshot copy of ECC_CORRECTED.
[[crossing]]
scheme = "qualified"
from   = ["u_counters.snap_count_q", "u_counters.snap_record_bank_q", "u_counters.snap_record_set_q", "u_counters.snap_record_valid_q", "u_counters.snap_record_corrected_bank_q", "u_counters.snap_record_corrected_set_q", "u_counters.snap_record_corrected_valid_q"]
to     = ["u_ahb_regs.rdata_q"]
reason = "read only while SNAP_BUSY is low, which follows the synchronized snapshot acknowledge"

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# Revision B of the 1.125 GHz grade. The 1.2 GHz grade runs with
# -D grade=1200 -D suffix=-1200 -D build=build/g1200.
[vars]
grade  = "1125"
suffix = ""
build  = "build"
