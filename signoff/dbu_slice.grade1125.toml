# ------------------------------------------------------------------------------
# dbu_slice.grade1125.toml : slice port budgets of the 1.125 GHz grade
# ------------------------------------------------------------------------------

# wake vector, read by the OR in front of the ready bitmap at mid-spine.
# The floor is the grade's budget, 738.6 ps of 888.8.
[[timing.port]]
name       = "wake_vec*"
output_pct = [0.0, 83.1]

# scan chains, 40% of the period outside. An input may hold the slice to a
# change no earlier than 2.5% of the period after the clock, which the
# grade takes for scan_in.
[[timing.port]]
name       = "scan_*"
input_pct  = [2.5, 40.0]
output_pct = [0.0, 40.0]

# requests, configuration, reset and test: the spine's launch register
# and results read by spine logic
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 60.0]
