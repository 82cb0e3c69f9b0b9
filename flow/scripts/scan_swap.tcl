# ============================================================================
# scan_swap.tcl : replace flip-flops with scan flip-flops
# ============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set exclude $::env(SCAN_EXCLUDE)

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Each DFFHQNxN becomes the SDFHxN of the same threshold voltage. The scan
# flip-flop has the same D, CLK and QN, so only SE and SI are new. Other
# flip-flops stay, among them the asynchronous-reset pair of the reset
# synchronizer, and so do first stages of synchronizers.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_)} $master_name {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name for $name"
  }

  # New instance with the old connections
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan_swap: $swapped flip-flops replaced, $kept left out by name"
if {$swapped == 0} {
  error "scan_swap: no flip-flop replaced"
}
