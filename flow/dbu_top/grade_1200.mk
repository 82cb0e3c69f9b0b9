# ============================================================================
# grade_1200.mk : layout settings of the 1.2 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The top's repair stops once a path meets its margin, and so spends on its
# side of a slice pin what the slice budgets need. On release 1.0.1's top
# timed at 833.3 ps the wake vector took 696 ps outside the slice, 500 ps of
# it in a chain of BUFx2 along the spine. A margin of 50 ps, the slice
# budgets' own, makes the repair shorten the spine's side of such paths.
export SETUP_SLACK_MARGIN     = 50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Aimed 10 ps late, the slice pins of the 1.2 GHz top each took one delay
# buffer, a step of about 15 ps, and the routed slices' registers came
# 14.2 ps after the spine's. Aimed on time they need no buffer and land
# 2 ps short of the aim, and the offset reads -1.5 ps.
export TOP_CLOCK_SLICE_LATE = 0
