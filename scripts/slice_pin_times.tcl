# ============================================================================
# slice_pin_times.tcl : outside and inside time at the slice pins
# ============================================================================

# Sourced by flat_timing.tcl after the constraints are read. Both parts
# count from the clock arrival at the register that the slice's SDC takes
# as reference (at_mean_arrival), read here inside each instance. An
# input's outside part is its arrival at the pin, an output's is the time
# from the pin to the capturing register with its setup. The inside part
# is the rest of the period, so the two add up to the period minus the
# slack through the pin.

set pin_sdc [input_file [input FLAT_SLICE_SDC]]
set file [open $pin_sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
if {[llength $references] != 1} {
  error "flat_timing: $pin_sdc names [llength $references] reference pins, not one"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference_pin

# Period and setup uncertainty of clk as this session reads them
set clock  [get_clocks clk]
set period [get_property $clock period]
write_sdc -no_timestamp $prefix.read.sdc
set file [open $prefix.read.sdc]
set found [regexp {set_clock_uncertainty -setup ([0-9.]+) (?:\[get_clocks \{)?clk\M} [read $file] -> uncertainty]
close $file
if {!$found} {
  error "flat_timing: no setup uncertainty of clk in the constraints as read"
}

# Port groups: name, direction, patterns
set pin_groups {
  req0        input  {req0_*}
  req0_credit output {req0_credit}
  req1        input  {req1_*}
  req1_credit output {req1_credit}
  rsp0        output {rsp0_*}
  rsp1        output {rsp1_*}
  evt0        output {evt0_*}
  evt1        output {evt1_*}
  wake_vec    output {wake_vec*}
  cfg         input  {cfg_*}
  init_done   output {init_done}
  rst_n       input  {rst_n}
  scan_in     input  {scan_in*}
  scan_out    output {scan_out*}
  scan_en     input  {scan_en}
  test_mode   input  {test_mode}
}

# Early and late times of a timing report line set, as {early late} lists.
# A line reads '(clk ^) r E:L f E:L', with --- where nothing arrives.
proc pin_report_times {command pin} {
  with_output_to_variable text [list $command $pin]
  set early {}
  set late  {}
  set lines 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*\((\S+) ([v^])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)\s*$} $line -> name edge rise_early rise_late fall_early fall_late]} {
      error "flat_timing: unparsed $command line for [get_full_name $pin]: $line"
    }
    incr lines
    foreach {value list} [list $rise_early early $fall_early early $rise_late late $fall_late late] {
      if {$value eq "---"} {
        continue
      }
      if {![string is double -strict $value]} {
        error "flat_timing: unparsed $command value $value for [get_full_name $pin]"
      }
      lappend $list $value
    }
  }
  return [list $early $late]
}

set pin_file [open $prefix.pins w]
puts $pin_file [format "%-22s %s" period_ps [format %.1f $period]]
puts $pin_file [format "%-22s %s" uncertainty_ps $uncertainty]
puts $pin_file [format "%-22s %s" reference_pin $reference_pin]
foreach slice $slices {
  set reference [get_pins -quiet $slice/$reference_pin]
  if {$reference eq ""} {
    error "flat_timing: no reference pin $slice/$reference_pin"
  }
  with_output_to_variable text [list report_arrival $reference]
  if {![regexp {\(clk \^\)\s+r\s+([0-9.-]+):([0-9.-]+)} $text -> reference_early reference_late]} {
    error "flat_timing: no rising clock arrival at $slice/$reference_pin: $text"
  }
  puts $pin_file [format "%-22s %s %s %s" reference $slice $reference_early $reference_late]

  foreach {group direction patterns} $pin_groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      error "flat_timing: no $direction pins $slice/$patterns"
    }

    # Worst of each part over the group, with its pin. Setup on late
    # arrivals and late required times, hold on early ones.
    set outside ""
    set inside  ""
    set hold    ""
    set timed   0
    foreach pin $pins {
      # A port that nothing inside the slice reads has no timing node.
      set name   [get_full_name $pin]
      set inside_pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
      if {![llength $inside_pins]} {
        continue
      }
      lassign [pin_report_times report_arrival $pin]  arrival_early arrival_late
      lassign [pin_report_times report_required $pin] required_early required_late
      if {![llength $arrival_late] || ![llength $required_late]} {
        continue
      }
      incr timed
      set arrival  [tcl::mathfunc::max {*}$arrival_late]
      set required [tcl::mathfunc::min {*}$required_late]
      if {$direction eq "input"} {
        set out [expr {$arrival - $reference_late}]
      } else {
        set out [expr {$period - $uncertainty + $reference_late - $required}]
      }
      set in [expr {$period - ($required - $arrival) - $out}]
      if {$outside eq "" || $out > [lindex $outside 0]} {
        set outside [list $out $name]
      }
      if {$inside eq "" || $in > [lindex $inside 0]} {
        set inside [list $in $name]
      }

      # Hold: the earliest change at an input pin, against the reference
      if {$direction eq "input" && [llength $arrival_early]} {
        set early [expr {[tcl::mathfunc::min {*}$arrival_early] - $reference_early}]
        if {$hold eq "" || $early < [lindex $hold 0]} {
          set hold [list $early $name]
        }
      }
    }

    # A group that the mode holds constant has no timed pin.
    if {!$timed} {
      puts $pin_file [format "%-22s %s %-11s %-6s %4d untimed" group $slice $group $direction [llength $pins]]
      continue
    }
    if {$hold eq ""} {
      set hold {- -}
    } else {
      set hold [list [format %.1f [lindex $hold 0]] [lindex $hold 1]]
    }
    puts $pin_file [format "%-22s %s %-11s %-6s %4d %4d %7.1f %7.1f %7s  %s %s %s" group $slice $group $direction \
                      [llength $pins] $timed [lindex $outside 0] [lindex $inside 0] [lindex $hold 0] \
                      [lindex $outside 1] [lindex $inside 1] [lindex $hold 1]]
  }
}
close $pin_file
