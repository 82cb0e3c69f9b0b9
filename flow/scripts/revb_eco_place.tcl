# ============================================================================
# revb_eco_place.tcl : revision B cells into the routed top
# ============================================================================

set stage_start [clock milliseconds]
source $::env(FLOW_SCRIPTS)/revb_eco_sites.tcl

foreach variable {ECO_DELTA ECO_CONNECT ECO_REFERENCE ECO_SCAN_REPORT ECO_REPORTS FLOW_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "revb_eco: $variable is not set"
  }
}
foreach path [list $::env(FLOW_DB) $::env(ECO_DELTA) $::env(ECO_CONNECT) $::env(ECO_REFERENCE) $::env(ECO_SCAN_REPORT)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "revb_eco: missing or empty input $path"
  }
}
file mkdir $::env(ECO_REPORTS)

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set prefix revb_eco_

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Database names escape the brackets of bus bits.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc net_name {name} {
  return $::prefix[regsub -all {[^A-Za-z0-9_]} $name _]
}

# ----------------------------------------------------------------------------
# Delta netlist
# ----------------------------------------------------------------------------

# The delta is one flat module of library cells, as synthesis writes it:
# port and wire declarations, assigns, and instances with named pins.
set text [read_text $::env(ECO_DELTA)]
regsub -all {/\*.*?\*/} $text {} text
regsub -all -line {//.*$} $text {} text

set delta_inputs  {}
set delta_outputs {}
set delta_wires   {}
set delta_assigns {}
set delta_cells   {}
set module ""
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {$statement eq "" || $statement eq "endmodule"} {
    continue
  }
  if {[regexp {^endmodule (.*)$} $statement -> rest]} {
    set statement [string trim $rest]
  }
  if {[regexp {^module (\S+?) ?\(} $statement -> name]} {
    if {$module ne ""} {
      error "revb_eco: the delta netlist holds more than one module"
    }
    set module $name
    continue
  }
  if {[regexp {^(input|output|wire) (\[(\d+):(\d+)\] )?(.*)$} $statement -> kind range msb lsb names]} {
    foreach name [split $names ","] {
      set name [plain_name [string trim $name]]
      set bits {}
      if {$range eq ""} {
        lappend bits $name
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          lappend bits "$name\[$bit\]"
        }
      }
      switch $kind {
        input  {lappend delta_inputs {*}$bits}
        output {lappend delta_outputs {*}$bits}
        wire   {lappend delta_wires {*}$bits}
      }
    }
    continue
  }
  if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
    lappend delta_assigns [list [plain_name $left] [plain_name $right]]
    continue
  }
  if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name pins]} {
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
      lappend connections $pin [plain_name $net]
    }
    lappend delta_cells [list $master [plain_name $name] $connections]
    continue
  }
  error "revb_eco: unread line in the delta netlist: $statement"
}
if {$module ne "dbu_revb_delta"} {
  error "revb_eco: the delta netlist holds module '$module', not dbu_revb_delta"
}
if {![llength $delta_cells]} {
  error "revb_eco: the delta netlist holds no cell"
}

# ----------------------------------------------------------------------------
# Connection map
# ----------------------------------------------------------------------------

source $::env(ECO_CONNECT)
if {![info exists revb_connections]} {
  error "revb_eco: $::env(ECO_CONNECT) sets no revb_connections"
}
if {![info exists revb_prefix]} {
  set revb_prefix u_counters.
}

# Registers of the routed top by name without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
    continue
  }
  set base [plain_name [lindex [split [$inst getName] "\$"] 0]]
  dict lappend registers $base $inst
}

proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    error "revb_eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

# Each port of the delta gets the net of the routed top that it stands for.
# The D pins named by d_new move only once every input has its net.
set port_nets [dict create]
set moves {}
set touched [dict create]
foreach entry $revb_connections {
  if {[llength $entry] != 3} {
    error "revb_eco: connection '$entry' is not {port kind object}"
  }
  lassign $entry port kind object
  if {[dict exists $port_nets $port] || [lsearch -exact -index 0 $moves $port] >= 0} {
    error "revb_eco: port $port is connected twice"
  }
  set input [expr {[lsearch -exact $delta_inputs $port] >= 0}]
  set output [expr {[lsearch -exact $delta_outputs $port] >= 0}]
  if {!$input && !$output} {
    error "revb_eco: the delta has no port $port"
  }
  if {$output != ($kind eq "d_new")} {
    error "revb_eco: port $port is an [expr {$output ? "output" : "input"}] and cannot be of kind $kind"
  }
  switch $kind {
    qn - d - clock {
      set pin [dict get {qn QN d D clock CLK} $kind]
      set iterm [[register $object] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "revb_eco: $object has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [net_name ${object}_$pin]]
        $iterm connect $net
      }
      dict set port_nets $port $net
    }
    d_new {
      set inst [register $object]
      if {[lsearch -exact -index 1 $moves $inst] >= 0} {
        error "revb_eco: the D pin of $object is moved twice"
      }
      lappend moves [list $port $inst]
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "revb_eco: no connected top port $object"
      }
      set net [$bterm getNet]
      set buffers {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] > 1} {
        error "revb_eco: port $object drives [llength $buffers] buffers"
      }
      if {[llength $buffers] == 1} {
        set net [[[lindex $buffers 0] findITerm Y] getNet]
      }
      dict set port_nets $port $net
    }
    default {
      error "revb_eco: unknown kind $kind in '$entry'"
    }
  }
}
foreach port $delta_inputs {
  if {![dict exists $port_nets $port]} {
    error "revb_eco: delta input $port has no connection"
  }
}
foreach port $delta_outputs {
  if {[lsearch -exact -index 0 $moves $port] < 0} {
    error "revb_eco: delta output $port has no connection"
  }
}

# ----------------------------------------------------------------------------
# Nets of the delta
# ----------------------------------------------------------------------------

# A delta net is an input's net of the top or a new net. An assign joins
# two names into one net.
set alias [dict create]
proc resolve {name} {
  while {[dict exists $::alias $name]} {
    set name [dict get $::alias $name]
  }
  return $name
}
foreach pair $delta_assigns {
  lassign $pair left right
  set left [resolve $left]
  set right [resolve $right]
  if {$left eq $right} {
    continue
  }
  if {[lsearch -exact $delta_inputs $left] >= 0 || [regexp {^\d+'[bh]} $left]} {
    dict set alias $right $left
  } else {
    dict set alias $left $right
  }
}

set nets [dict create]
set new_nets {}
proc delta_net {name} {
  set name [resolve $name]
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  if {[dict exists $::port_nets $name]} {
    set net [dict get $::port_nets $name]
  } elseif {[regexp {^1'[bh]([01])$} $name -> value]} {
    set net [tie_net $value]
  } else {
    set net_name [net_name $name]
    if {[$::block findNet $net_name] ne "NULL"} {
      error "revb_eco: net $net_name already exists"
    }
    set net [odb::dbNet_create $::block $net_name]
    lappend ::new_nets $net
  }
  dict set ::nets $name $net
  return $net
}

# Constants come from one tie cell each, placed with the delta's cells.
set tie_cells {}
proc tie_net {value} {
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
  set name $::prefix[expr {$value ? "tie_high" : "tie_low"}]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::new_nets $net
  lappend ::tie_cells $inst
  return $net
}

# ----------------------------------------------------------------------------
# Cells of the delta
# ----------------------------------------------------------------------------

# Registers take the full names that synthesis of revision B gives them
# under the map's prefix, so that equivalence pairs them by name.
set reference [dict create]
foreach {-> name} [regexp -all -inline -line {^\s*DFF\S+\s+\\?(\S+)\s*\(} [read_text $::env(ECO_REFERENCE)]] {
  dict lappend reference [lindex [split $name "\$"] 0] $name
}

set new_cells {}
set new_registers {}
set register_pins {D D CLK CLK QN QN}
foreach cell $delta_cells {
  lassign $cell master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "revb_eco: the library has no cell $master_name"
  }
  if {[string match DFF* $master_name]} {
    set base $revb_prefix[lindex [split $name "\$"] 0]
    set full [expr {[dict exists $reference $base] ? [dict get $reference $base] : {}}]
    if {[llength $full] != 1} {
      error "revb_eco: [llength $full] registers of revision B's netlist match $base"
    }
    set full [lindex $full 0]
    if {[$block findInst [db_name $full]] ne "NULL"} {
      error "revb_eco: register $full is already in the database"
    }
    # The scan flip-flop's threshold voltage follows its clock leaf and is
    # set once the register has a neighbour; RVT stands in until then.
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] [db_name $full]]
    lappend new_registers $inst
    set pin_map $register_pins
  } else {
    set inst [odb::dbInst_create $block $master [net_name $name]]
    set pin_map {}
    foreach mterm [$master getMTerms] {
      lappend pin_map [$mterm getName] [$mterm getName]
    }
  }
  if {$inst eq "NULL"} {
    error "revb_eco: instance for $name could not be made"
  }
  foreach {pin net} $connections {
    if {$net eq ""} {
      continue
    }
    if {![dict exists $pin_map $pin]} {
      error "revb_eco: $master_name has no pin $pin"
    }
    [$inst findITerm [dict get $pin_map $pin]] connect [delta_net $net]
  }
  lappend new_cells $inst
}

# D pins named by d_new leave their nets for the delta's outputs.
foreach move $moves {
  lassign $move port inst
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set net [delta_net $port]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect $net
}
set new_cells [concat $new_cells $tie_cells]

# ----------------------------------------------------------------------------
# Placement into filler sites
# ----------------------------------------------------------------------------

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

# Anchors of a new cell: the driver of each net it reads, the loads of
# each net it drives and, for a clock pin, the middle of the leaf's sinks.
# Pins of other new cells count once those are placed.
set anchors [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [$net getITerms] {
      if {[dict exists $new_names [[$other getInst] getName]]} {
        continue
      }
      if {!$clock && [$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      if {$clock && [$other isOutputSignal]} {
        continue
      }
      lassign [pin_point $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count} {
      lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  dict set anchors [$inst getName] $points
}

proc mean_point {points} {
  set count [llength $points]
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Cells with anchors of their own settle first. The others sit at the mean
# of their placed neighbours, which is repeated until nothing moves.
set targets [dict create]
foreach inst $new_cells {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points]} {
    dict set targets [$inst getName] [mean_point $points]
  }
}
for {set pass 0} {$pass < 50} {incr pass} {
  set next $targets
  foreach inst $new_cells {
    set points [dict get $anchors [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $new_names $other_name] && [dict exists $targets $other_name]} {
          lappend points [dict get $targets $other_name]
        }
      }
    }
    if {[llength $points]} {
      dict set next [$inst getName] [mean_point $points]
    }
  }
  set moved 0
  foreach inst $new_cells {
    set name [$inst getName]
    if {![dict exists $next $name]} {
      continue
    }
    if {![dict exists $targets $name]} {
      incr moved
      continue
    }
    lassign [dict get $targets $name] x0 y0
    lassign [dict get $next $name] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 0.05 * $dbu} {
      incr moved
    }
  }
  set targets $next
  if {!$moved} {
    break
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "revb_eco: [$inst getName] has no placed neighbour"
  }
}

# Each new flip-flop takes the threshold voltage of the nearest flip-flop
# on its clock leaf.
proc leaf_neighbour {inst x y} {
  set best "NULL"
  set best_distance 1e18
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || [dict exists $::new_names [$other getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  if {$best eq "NULL"} {
    error "revb_eco: no scan flip-flop on the clock leaf of [$inst getName]"
  }
  return $best
}
foreach inst $new_registers {
  lassign [dict get $targets [$inst getName]] x y
  set neighbour [leaf_neighbour $inst $x $y]
  regexp {_ASAP7_75t_(\w+)$} [[$neighbour getMaster] getName] -> vt
  $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_$vt]
}

# Registers go first, then the gates by their number of pins.
set fill_masters [split $::env(FLOW_FILL_CELLS)]
sites_collect $block $fill_masters
set order {}
foreach inst $new_cells {
  set weight [llength [$inst getITerms]]
  if {[lsearch -exact $new_registers $inst] >= 0} {
    incr weight 100
  }
  lappend order [list $weight $inst]
}
set fillers_removed {}
set fillers_added {}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set inst [lindex $entry 1]
  lassign [dict get $targets [$inst getName]] x y
  lassign [sites_claim $block $inst $x $y] removed added
  lappend fillers_removed {*}$removed
  lappend fillers_added {*}$added
}

# An existing driver whose new loads are many or sit far from it gets a
# buffer beside it for them, so that its own paths see one pin more and no
# long wire.
set isolation_buffer [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
if {$isolation_buffer eq "NULL"} {
  error "revb_eco: no master $::env(ECO_ISOLATION_BUFFER)"
}
set isolation_reach [expr {$::env(ECO_ISOLATION_UM) * $dbu}]
set isolated 0
foreach net [lsort -unique [dict values $port_nets]] {
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} {
    continue
  }
  lassign [pin_point $driver] dx dy
  lassign [mean_point [lmap iterm $loads {pin_point $iterm}]] lx ly
  if {abs($lx - $dx) + abs($ly - $dy) <= $isolation_reach && [llength $loads] <= $::env(ECO_ISOLATION_LOADS)} {
    continue
  }
  set name ${prefix}isolation_[incr isolated]
  set buffer [odb::dbInst_create $block $isolation_buffer $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [sites_claim $block $buffer $dx $dy] removed added
  lappend fillers_removed {*}$removed
  lappend fillers_added {*}$added
  lappend new_cells $buffer
  dict set new_names $name 1
  dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A chain's tail runs from its last flip-flop through buffers and
# inverters to its scan output. The new flip-flops go in on one net of
# that tail, where it passes closest to them, so that neither the last
# flip-flop's QN nor the tail gains a long wire. Only the tail's next pin
# moves, and only where every stage after it serves the chain alone, so
# functional loads of the tail stay as they are. The port's own net is
# left to its buffer.
proc repeater {inst} {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [$inst findITerm Y] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set scan_chains {16 17 18 19}
set tails [dict create]
foreach chain $scan_chains {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set cuts {}
  set last "NULL"
  set dedicated 1
  for {set depth 0} {$depth < 64 && $last eq "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "revb_eco: scan_out\[$chain\] traces back to an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set last $inst
    } elseif {[repeater $inst]} {
      # A repeater whose output also feeds functional logic must keep its
      # input, so no cut lies at or before it.
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads != 1} {
        set dedicated 0
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
      if {$dedicated} {
        lappend cuts [list $net $input]
      }
    } else {
      error "revb_eco: scan_out\[$chain\] traces back to [$inst getName], neither flip-flop nor repeater"
    }
  }
  if {$last eq "NULL"} {
    error "revb_eco: no flip-flop behind scan_out\[$chain\]"
  }
  if {![llength $cuts]} {
    error "revb_eco: chain $chain has no tail net that serves the chain alone"
  }
  dict set tails $chain [list $last $cuts]
}

# Distance from a point to a cut: to its driver and to its load
proc cut_distance {cut x y} {
  lassign $cut net load
  lassign [[[driver_of $net] getInst] getLocation] dx dy
  lassign [[$load getInst] getLocation] lx ly
  return [expr {abs($dx - $x) + abs($dy - $y) + abs($lx - $x) + abs($ly - $y)}]
}

set share [expr {[llength $new_registers] / [llength $scan_chains]}]
if {$share * [llength $scan_chains] != [llength $new_registers] || $share % 2} {
  error "revb_eco: [llength $new_registers] new flip-flops do not share out evenly over chains $scan_chains"
}
set points [lmap inst $new_registers {$inst getLocation}]
lassign [mean_point $points] cx cy
set chain_cut [dict create]
foreach chain $scan_chains {
  set best {}
  set best_distance 1e18
  foreach cut [lindex [dict get $tails $chain] 1] {
    set distance [cut_distance $cut $cx $cy]
    if {$distance < $best_distance} {
      set best $cut
      set best_distance $distance
    }
  }
  dict set chain_cut $chain $best
}

# Six flip-flops to each chain, nearest cuts first
set pairs {}
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  foreach chain $scan_chains {
    lappend pairs [list [cut_distance [dict get $chain_cut $chain] $x $y] $chain $inst]
  }
}
set taken [dict create]
set members [dict create]
foreach chain $scan_chains {
  dict set members $chain {}
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance chain inst
  if {[dict exists $taken $inst] || [llength [dict get $members $chain]] >= $share} {
    continue
  }
  dict set taken $inst 1
  dict lappend members $chain $inst
}

# A scan hop longer than the isolation reach gets a buffer at its driver,
# so that neither a tail repeater nor a new flip-flop's QN drives the long
# wire. Returns the net that the far pin is to take.
proc scan_hop {net driver far chain} {
  lassign [$driver getLocation] dx dy
  lassign [$far getLocation] fx fy
  if {abs($fx - $dx) + abs($fy - $dy) <= $::isolation_reach} {
    return $net
  }
  set name $::prefix[format "scan_%d_%d" $chain [incr ::scan_buffers]]
  set buffer [odb::dbInst_create $::block $::isolation_buffer $name]
  set output [odb::dbNet_create $::block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set output_pin [$driver findITerm Y]
  if {$output_pin eq "NULL"} {
    set output_pin [$driver findITerm QN]
  }
  lassign [pin_point $output_pin] x y
  lassign [sites_claim $::block $buffer $x $y] removed added
  lappend ::fillers_removed {*}$removed
  lappend ::fillers_added {*}$added
  lappend ::new_cells $buffer
  dict set ::new_names $name 1
  dict set ::touched $name 1
  return $output
}

# Each share is stitched from the cut's driver, nearest flip-flop next.
set scan_buffers 0
set chain_added [dict create]
foreach chain $scan_chains {
  lassign [dict get $chain_cut $chain] previous load
  dict set touched [$previous getName] 1
  set here [[driver_of $previous] getInst]
  set left [dict get $members $chain]
  set path {}
  while {[llength $left]} {
    lassign [$here getLocation] hx hy
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] x y
      set distance [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set next [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $next
    [$next findITerm SI] connect [scan_hop $previous $here $next $chain]
    set here $next
    set previous [[$here findITerm QN] getNet]
  }
  set previous [scan_hop $previous $here [$load getInst] $chain]
  $load disconnect
  $load connect $previous
  dict set chain_added $chain [llength $path]
  puts "revb_eco: chain $chain takes [llength $path] new flip-flops before [[$load getInst] getName], [llength [lindex [dict get $tails $chain] 1]] repeaters after [[lindex [dict get $tails $chain] 0] getName]"
}

# Scan enable from the nearest flip-flop of the same clock leaf
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set neighbour [leaf_neighbour $inst $x $y]
  set enable [[$neighbour findITerm SE] getNet]
  if {$enable eq "NULL"} {
    error "revb_eco: [$neighbour getName] has no scan enable net"
  }
  [$inst findITerm SE] connect $enable
}

# ----------------------------------------------------------------------------
# Scan report
# ----------------------------------------------------------------------------

# The flow's report with the core chains lengthened. A chain keeps its
# tail inverter, so its length must keep its parity.
set lines {}
foreach line [split [read_text $::env(ECO_SCAN_REPORT)] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+flip-flops\s+(\d+)\s+inverted end (\S+)} $line -> chain clock count inverted]} {
    if {[dict exists $chain_added $chain]} {
      incr count [dict get $chain_added $chain]
      if {($count % 2 == 1) != ($inverted eq "yes")} {
        error "revb_eco: chain $chain would change its parity"
      }
      dict unset chain_added $chain
    }
    lappend lines [format "chain %2d  clock %-5s  flip-flops %5d  inverted end %s" $chain $clock $count $inverted]
  }
}
if {[dict size $chain_added]} {
  error "revb_eco: chains [dict keys $chain_added] are not in $::env(ECO_SCAN_REPORT)"
}
set file [open $::env(ECO_REPORTS)/scan_chains.rpt w]
puts $file [join $lines "\n"]
close $file

# ----------------------------------------------------------------------------
# Supplies, checks and records
# ----------------------------------------------------------------------------

# A filler put back by one claim can be taken by a later one.
set fillers_added [lmap name $fillers_added {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
set fillers_removed [lmap name $fillers_removed {expr {[string match ${prefix}fill_* $name] ? [continue] : $name}}]

global_connect
check_placement -verbose

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "revb_eco: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

set stem [file rootname $::env(FLOW_OUT)]
set file [open $stem.nets w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $stem.cells w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "%-60s %-24s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
foreach name $fillers_added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%-60s %-24s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $file
set file [open $stem.moved w]
puts $file [join [lmap move $moves {[lindex $move 1] getName}] "\n"]
close $file
set file [open $stem.removed w]
puts $file [join $fillers_removed "\n"]
close $file

puts "revb_eco_place: [llength $new_cells] cells ([llength $new_registers] flip-flops), [llength $fillers_added] fillers added, [llength $fillers_removed] removed, [dict size $touched] nets to route, [format %.1f [expr {([clock milliseconds] - $stage_start) / 1000.0}]] s"
write_db $::env(FLOW_OUT)
