# ============================================================================
# guard_set.tcl : cells with ample setup slack kept from repair
# ============================================================================

source [file join [file dirname [info script]] slack_guard.tcl]
slack_guard_set
