# =============================================================================
# swap.tcl
# Replace every flop by its ASAP7 scan twin
# =============================================================================

set scan_start [clock milliseconds]
set db         [ord::get_db]
set block      [ord::get_db_block]

# Rebuilt flops would leave their modules, so only a flat netlist is taken.
if {[llength [$block getModInsts]] > 0} {
  error "scan swap: the netlist is hierarchical (SYNTH_HIERARCHICAL), which is not handled"
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# -----------------------------------------------------------------------------
# Flops and their twins
# -----------------------------------------------------------------------------

# Clock gates and latches are sequential masters too, and stay as they are.
set swaps   {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set cell [$master getName]
  if {[regexp {^(ICG|DHL|DLL)} $cell]} {
    continue
  }
  set twin NULL
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($cell)"
  } else {
    lappend swaps $inst $twin
  }
}

if {[llength $refused] > 0} {
  puts "scan swap: flops without a scan twin:"
  foreach line [lrange $refused 0 19] {
    puts "  $line"
  }
  error "scan swap: [llength $refused] flops have no scan twin"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# swapMaster refuses masters with extra pins (ODB-0045), so each flop is
# rebuilt under its own name with the same nets, place and fence.
# SI is tied to the flop's own D net until the chains are stitched after
# global placement. That needs no tie cell and pulls nothing together.
set counts [dict create]
foreach {inst twin} $swaps {
  set name      [$inst getName]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  set region    [$inst getRegion]
  set group     [$inst getGroup]
  set pin_nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pin_nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $pin_nets D]} {
    error "scan swap: $name has no net on D"
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pin_nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en_net
  [$scan findITerm SI] connect [dict get $pin_nets D]

  $scan setOrient $orient
  $scan setLocation {*}$location
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict incr counts [$twin getName]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "scan swap: [expr {[llength $swaps] / 2}] flops swapped in\
  [expr {[clock milliseconds] - $scan_start}] ms"
foreach cell [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d" $cell [dict get $counts $cell]]
}
