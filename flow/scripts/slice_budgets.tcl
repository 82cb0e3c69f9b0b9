# ============================================================================
# slice_budgets.tcl : spine-side time of the slice ports at the top
# ============================================================================

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/slice_rc.tcl
estimate_parasitics -placement

# Port groups of the slice and the outside budget that its SDC gives them
set groups {
  inputs  {req0_* req1_* cfg_spill_en rst_n}  355.5
  outputs {req0_credit req1_credit rsp0_* rsp1_* evt0_* evt1_* init_done} 533.3
  wake    {wake_vec*} 738.8
}

# Text of one path report
proc path_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -format full -digits 1
  return [sta::redirect_string_end]
}

# Time at a pin and the data arrival and required times of a path report
proc path_times {text pin} {
  set at ""
  foreach line [split $text "\n"] {
    if {[string first " $pin " "$line "] >= 0 && [regexp {^\s*(?:\S+\s+)*?(-?[0-9.]+)\s+[v^]\s} $line -> time]} {
      set at $time
    }
  }
  regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
  regexp {(-?[0-9.]+)\s+data required time} $text -> required
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup
  if {![info exists arrival] || ![info exists required]} {
    return {}
  }
  if {![info exists setup]} {
    set setup 0.0
  }
  return [list $at $arrival $required $setup]
}

# ----------------------------------------------------------------------------
# Inputs: arrival at the slice pin. Outputs: wire and spine logic behind it.
# ----------------------------------------------------------------------------

set failures 0
puts [format "slice_budgets: %-9s %-8s %10s %10s  %s" slice group "worst ps" "budget ps" "pin"]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach {group patterns budget} $groups {
    set worst ""
    set worst_pin ""
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        lappend pins [get_full_name $pin]
      }
    }
    foreach pin $pins {
      if {$group eq "inputs"} {
        set times [path_times [path_text -to $pin] $pin]
        if {$times eq ""} {
          continue
        }
        set spent [lindex $times 1]
      } else {
        set times [path_times [path_text -through $pin] $pin]
        if {$times eq "" || [lindex $times 0] eq ""} {
          continue
        }
        lassign $times at arrival required setup
        set spent [expr {$arrival - $at - $setup}]
      }
      if {$worst eq "" || $spent > $worst} {
        set worst $spent
        set worst_pin $pin
      }
    }
    if {$worst eq ""} {
      puts "slice_budgets: FAIL no timed path through $slice $group"
      incr failures
      continue
    }
    puts [format "slice_budgets: %-9s %-8s %10.1f %10.1f  %s (%d pins)" \
            $slice $group $worst $budget $worst_pin [llength $pins]]
  }
}
if {$failures} {
  error "slice_budgets: $failures port groups without a timed path"
}
