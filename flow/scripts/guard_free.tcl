# ============================================================================
# guard_free.tcl : guarded cells freed before the database is written
# ============================================================================

slack_guard_release
