# ============================================================================
# grade_1200.mk : layout settings of the 1.2 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grade keeps release 1.0.1's outline, 95.85 x 174.42 um. Sized from
# its own netlist, whose cell area grew by 1.2% at 833.3 ps, the core came out
# 0.378 um wider.
export SLICE_CORE_WIDTH = 93.690
