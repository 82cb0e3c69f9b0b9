# ============================================================================
# grade_1200.mk : layout settings of the 1.2 GHz grade
# ============================================================================

# The slice closes at 833.3 ps with release 1.0.1's settings: its repair
# follows the period, and the SDC gives the grade's budgets.
