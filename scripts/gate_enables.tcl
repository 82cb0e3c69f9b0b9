# ============================================================================
# gate_enables.tcl : sources of every clock gate's enable in one netlist
# ============================================================================
# The plan's power section (rules of the gated groups): no clock gate takes
# its enable from an input pin of its level or from an SRAM output, so that
# every enable comes from registers of the level. For each clock gate cell
# (ICG*) of the netlist, the enable pin's fan-in is walked back through
# combinational cells to where it starts: a register or latch (allowed), a
# tie cell (allowed), an input port of the level, an SRAM output or a
# hardened block's output (each a fault). A cell of no known kind stops the
# check. The report lists each gate with the number of registers behind it,
# and ends with PASS or FAIL.
#
# Environment: GE_NETLIST (netlist without fill and tap cells), GE_TOP (its
# top module), GE_LIBS (Liberty files, the hardened slice's view among
# them at the top), GE_REPORT (the report written).

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gate_enables: $name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "gate_enables: missing or empty input $path"
  }
  return $path
}

foreach library [input GE_LIBS] {
  read_liberty [input_file $library]
}
read_verilog [input_file [input GE_NETLIST]]
link_design [input GE_TOP]

# Kinds of cell by their master's name
proc kind {master} {
  switch -glob -- $master {
    ICG*        { return gate }
    DFF*        -
    SDF*        -
    ASYNC_DFF*  -
    DHL*        -
    DLL*        { return register }
    TIE*        { return constant }
    fakeram*    { return sram }
    dbu_slice   { return block }
    default     {
      if {[llength [get_lib_cells -quiet */$master]]} {
        return logic
      }
      return unknown
    }
  }
}

# Walks back from one pin; returns a dict of kind -> list of start names.
proc sources {pin} {
  set found [dict create]
  set seen  [dict create]
  set todo  [list $pin]
  while {[llength $todo]} {
    set pin  [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      dict lappend found unconnected [get_full_name $pin]
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set drivers 0
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        dict lappend found input [get_full_name $port]
        incr drivers
      }
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      incr drivers
      set cell   [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set what   [kind $master]
      switch -- $what {
        logic {
          foreach in [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            lappend todo $in
          }
        }
        default {
          dict lappend found $what "[get_full_name $driver] ($master)"
        }
      }
    }
    if {$drivers == 0} {
      dict lappend found undriven $name
    }
  }
  return $found
}

set report [open [input GE_REPORT] w]
set gates 0
set faults 0
foreach cell [get_cells -hierarchical *] {
  if {[kind [get_property $cell ref_name]] ne "gate"} {
    continue
  }
  incr gates
  set enable [get_pins -quiet [get_full_name $cell]/ENA]
  if {![llength $enable]} {
    error "gate_enables: [get_full_name $cell] has no ENA pin"
  }
  set found [sources $enable]
  set registers [expr {[dict exists $found register] ? [llength [dict get $found register]] : 0}]
  set bad {}
  foreach what {input sram block gate unknown unconnected undriven} {
    if {[dict exists $found $what]} {
      foreach start [dict get $found $what] {
        lappend bad "$what $start"
      }
    }
  }
  if {$registers == 0 && ![llength $bad]} {
    set bad [list "no register behind the enable"]
  }
  if {[llength $bad]} {
    incr faults
    puts $report "FAIL [get_full_name $cell]: [join $bad {; }]"
  } else {
    puts $report "ok   [get_full_name $cell]: $registers registers"
  }
}
if {$gates == 0} {
  puts $report "FAIL no clock gate in [input GE_TOP]"
  incr faults
}
set verdict [expr {$faults ? "FAIL" : "PASS"}]
puts $report "$verdict [input GE_TOP]: $gates gates, $faults with an enable from an input, an SRAM, a block or no register"
close $report
puts "gate_enables: $verdict [input GE_TOP]: $gates gates, $faults faults"
if {$faults} {
  exit 1
}
