# =============================================================================
# lef_route_check.tcl
# Chip-top route to every signal pin of the abstract
# =============================================================================

set started [clock milliseconds]
set_thread_count 2

set work [file normalize [expr {[info exists ::env(LEF_CHECK_WORK)] ? $::env(LEF_CHECK_WORK) : "build/own/lef_route"}]]
set figures {}
set problems {}

proc finish {} {
  global started work figures problems
  set memory "not available"
  if {![catch {open /proc/self/status r} status]} {
    if {[regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak]} {
      set memory [format "%.0f MB" [expr {$peak / 1024.0}]]
    }
    close $status
  }
  lappend figures "run time" [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  lappend figures "peak memory" $memory

  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  set summary [open $work/summary.txt w]
  puts $summary "lef_route_check $verdict"
  foreach {name value} $figures {
    puts $summary [format "%-18s %s" $name $value]
  }
  foreach problem $problems {
    puts $summary [format "%-18s %s" problem $problem]
  }
  close $summary

  foreach problem $problems {
    puts "lef_route_check: FAIL $problem"
  }
  puts "lef_route_check: $verdict, summary in $work/summary.txt"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc touching {first second} {
  foreach box $first {
    lassign $box layer x1 y1 x2 y2
    foreach other $second {
      lassign $other other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Boxes of each wire piece
proc wire_pieces {wire} {
  set pieces {}

  # Segments and vias
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {![$shape isVia]} {
        lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set frame [$via getBBox]
      set x [expr {[$shape xMin] - [$frame xMin]}]
      set y [expr {[$shape yMin] - [$frame yMin]}]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend pieces $boxes
    }
  }

  # Patches are read from the wire's own data, because the path iterator
  # skips them and the Tcl decoder cannot return their offsets. A RECT entry
  # (opcode 14) holds the first offset and the next three entries the others,
  # all from the last point decoded.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set entry 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      while {$entry < [$wire length] && ([$wire getOpcode $entry] & 31) != 14} {
        incr entry
      }
      if {$entry + 3 >= [$wire length]} {
        error "a patch of [[$wire getNet] getName] is missing from the wire data"
      }
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$entry + $offset}]}] dx1 dy1 dx2 dy2
      incr entry 4
      lappend pieces [list [list [[$decoder getLayer] getName] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                                                               [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]]
    }
  }
  return $pieces
}

# -----------------------------------------------------------------------------
# Work folder
# -----------------------------------------------------------------------------

if {[catch {file mkdir $work} message]} {
  puts "lef_route_check: FAIL cannot make the work folder $work ($message)"
  exit 1
}
foreach name {summary.txt metrics.json congestion.rpt drc.rpt recheck.rpt top.odb} {
  file delete -force $work/$name
}

# -----------------------------------------------------------------------------
# Technology and abstract
# -----------------------------------------------------------------------------

set abstract [expr {[info exists ::env(LEF_CHECK_ABSTRACT)] ? $::env(LEF_CHECK_ABSTRACT) : "abstract/pcie_rp_txn.lef"}]
set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow/platforms/asap7
lappend figures abstract [file normalize $abstract]

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $abstract] {
  if {![file isfile $lef]} {
    lappend problems "no LEF $lef"
    finish
  }
  if {[catch {read_lef $lef} message]} {
    lappend problems "read_lef $lef stopped with $message"
    finish
  }
}

set input [open $abstract r]
set text [read $input]
close $input
set macros [lmap {line name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text] {set name}]
if {[llength $macros] != 1} {
  lappend problems "the abstract holds [llength $macros] macros, not one"
  finish
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster [lindex $macros 0]]
if {$master eq "NULL"} {
  lappend problems "read_lef made no master [lindex $macros 0]"
  finish
}

# Pins the reader made
set written [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {set name}]]
set made [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {$written ne $made} {
  lappend problems "the abstract writes [llength $written] pins and read_lef made [llength $made]"
}

# Signal and supply pins
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {[$box getTechLayer] getName}]]
    lappend supplies "[$mterm getName] on [join $layers {, }]"
  } else {
    lappend signals $mterm
  }
}

set dbu [$tech getDbUnitsPerMicron]
lappend figures block [format "%s, %g x %g um" [$master getName] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# -----------------------------------------------------------------------------
# Top design
# -----------------------------------------------------------------------------

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]

# The margin is 130 periods of 0.192 um, where the top's M4 to M7 tracks meet
# the block's, so that every block pin stays on a top track.
set margin [expr {round(24.96 * $dbu)}]
set die [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
$block setDieArea $die
set instance [odb::dbInst_create $block $master block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM
set outline [$instance getBBox]
lappend figures "top die" [format "%g x %g um, block at %g um from every edge" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double($margin) / $dbu}]]

# Nets to the nearest edge
set depth [expr {round(0.4 * $dbu)}]
set edges [dict create west 0 east 0 south 0 north 0]
set pin_layers [dict create]
set pins_in_top [dict create]
foreach mterm $signals {
  set name [$mterm getName]
  set iterm [$instance findITerm $name]
  set geometry [lindex [$iterm getGeometries] 0]
  if {$geometry eq ""} {
    lappend problems "block pin $name has no shape"
    continue
  }
  lassign $geometry layer box
  set gaps [dict create \
    west  [expr {[$box xMin] - [$outline xMin]}] \
    east  [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $edge {
    west  {set place [list 0 [$box yMin] $depth [$box yMax]]}
    east  {set place [list [expr {[$die xMax] - $depth}] [$box yMin] [$die xMax] [$box yMax]]}
    south {set place [list [$box xMin] 0 [$box xMax] $depth]}
    north {set place [list [$box xMin] [expr {[$die yMax] - $depth}] [$box xMax] [$die yMax]]}
  }

  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$place
  $pin setPlacementStatus FIRM
  dict set pins_in_top $name [list [$layer getName] {*}$place]
  dict incr edges $edge
  dict incr pin_layers [$layer getName]
}
ord::design_created

lappend figures "signal pins" [format "%d, %s, %s" [llength $signals] \
  [join [lmap {layer count} [lsort -stride 2 $pin_layers] {list $layer $count}] {, }] \
  [join [lmap {edge count} $edges {list $edge $count}] {, }]]
lappend figures "supply pins" "[join $supplies {, }], not routed"
lappend figures nets [llength [$block getNets]]

# -----------------------------------------------------------------------------
# Tracks and routing layers
# -----------------------------------------------------------------------------

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
utl::open_metrics $work/metrics.json

# -----------------------------------------------------------------------------
# Pin access
# -----------------------------------------------------------------------------

# The router's error line is kept for the message, because it stops at the
# first pin without an access point and names that pin only in its log.
utl::teeStringBegin
set access_failed [catch {pin_access} message]
set said [utl::teeStringEnd]
if {$access_failed} {
  set errors [lsearch -all -inline [split $said \n] {*ERROR*}]
  if {[llength $errors]} {
    set message [join $errors { }]
  }
  lappend problems "pin access stopped with $message"
} else {

  # Access points by pin
  set access [dict create]
  foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin ne "NULL"} {
      dict incr access [[$mpin getMTerm] getName]
    }
  }
  set bare {}
  foreach mterm $signals {
    if {![dict exists $access [$mterm getName]]} {
      lappend bare [$mterm getName]
    }
  }
  if {[llength $bare]} {
    lappend problems "[llength $bare] block pins without an access point ([lrange $bare 0 9])"
  }
  set top_bare {}
  set top_points 0
  foreach bterm [$block getBTerms] {
    set count [llength [concat {*}[lmap pin [$bterm getBPins] {$pin getAccessPoints}]]]
    incr top_points $count
    if {$count == 0} {
      lappend top_bare [$bterm getName]
    }
  }
  if {[llength $top_bare]} {
    lappend problems "[llength $top_bare] top pins without an access point ([lrange $top_bare 0 9])"
  }
  set counts [lsort -integer [dict values $access]]
  lappend figures "access points" [format "%d on block pins, %d to %d a pin, %d on top pins" \
    [tcl::mathop::+ 0 {*}$counts] [lindex $counts 0] [lindex $counts end] $top_points]
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Congestion is allowed, so that the router's markers count the congested
# gcells and the run goes on to show what else fails.
set begun [clock milliseconds]
if {[catch {global_route -allow_congestion -congestion_report_file $work/congestion.rpt} message]} {
  lappend problems "global route stopped with $message"
  finish
}
set global_seconds [expr {([clock milliseconds] - $begun) / 1000.0}]
if {![grt::have_routes]} {
  lappend problems "global route left no routes"
  finish
}
# Congested gcells
set congested 0
set overflow 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  set congested [$category getMarkerCount]
  foreach group [concat [list $category] [$category getMarkerCategories]] {
    foreach marker [$group getMarkers] {
      if {[regexp {overflow:(\d+)} [$marker getComment] -> amount]} {
        incr overflow $amount
      }
    }
  }
}
if {$congested} {
  lappend problems "global route overflow $overflow on $congested gcells, see $work/congestion.rpt"
}
lappend figures "global route" [format "overflow %d on %d gcells, %.1f s" $overflow $congested $global_seconds]

if {$access_failed} {
  finish
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The router keeps the access points found above instead of searching again.
set begun [clock milliseconds]
if {[catch {detailed_route -no_pin_access -output_drc $work/drc.rpt -verbose 1} message]} {
  lappend problems "detailed route stopped with $message"
  finish
}
set detailed_seconds [expr {([clock milliseconds] - $begun) / 1000.0}]
set violations [detailed_route_num_drvs]
utl::close_metrics $work/metrics.json

# Router report and metrics
if {[file isfile $work/drc.rpt]} {
  set input [open $work/drc.rpt r]
  set reported [llength [regexp -all -inline -line {^violation type:} [read $input]]]
  close $input
  if {$reported != $violations} {
    lappend problems "the router counts $violations violations and its report $reported"
  }
} else {
  lappend problems "the router wrote no report $work/drc.rpt"
}
if {$violations} {
  lappend problems "$violations routing violations left, see $work/drc.rpt"
}

package require json
set iterations {}
if {[file isfile $work/metrics.json]} {
  set input [open $work/metrics.json r]
  set metrics [json::json2dict [read $input]]
  close $input
  set iterations [lsort -integer [lmap key [dict keys $metrics route__drc_errors__iter:*] {
    lindex [split $key :] end
  }]]
  if {![llength $iterations]} {
    lappend problems "the router's metrics hold no iteration"
  } elseif {![dict exists $metrics route__drc_errors] || [dict get $metrics route__drc_errors] != $violations} {
    lappend problems "the router's metrics disagree with its count of $violations violations"
  }
} else {
  lappend problems "the router wrote no metrics $work/metrics.json"
}
lappend figures "detailed route" [format "iterations %d (last numbered %s), violations left %d, %.1f s" \
  [llength $iterations] [lindex $iterations end] $violations $detailed_seconds]

# Recheck of the routed top
drt::check_drc -output_file $work/recheck.rpt -marker_name Recheck
set category [$block findMarkerCategory Recheck]
if {$category eq "NULL" || ![file isfile $work/recheck.rpt]} {
  lappend problems "the design rule check of the routed top left no result"
} else {
  set rechecked [$category getMarkerCount]
  lappend figures recheck "$rechecked violations"
  if {$rechecked} {
    lappend problems "$rechecked violations in the check of the routed top, see $work/recheck.rpt"
  }
}

# -----------------------------------------------------------------------------
# Routed nets
# -----------------------------------------------------------------------------

# Net by net
set levels [dict create]
foreach layer [$tech getLayers] {
  dict set levels [$layer getName] [$layer getRoutingLevel]
}
set lengths [lrepeat [llength [$tech getLayers]] 0]
set unrouted {}
set unconnected {}
set over {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set lengths [lmap total $lengths length [drt::route_layer_lengths $wire] {expr {$total + $length}}]

  set block_pin [lmap geometry [[$instance findITerm $name] getGeometries] {
    lassign $geometry layer box
    list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set pieces [wire_pieces $wire]

  # Top pin to block pin
  set groups [concat [list [list [dict get $pins_in_top $name]] $block_pin] $pieces]
  set reached [list 0]
  set waiting [list 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    for {set other 0} {$other < [llength $groups]} {incr other} {
      if {$other ni $reached && [touching [lindex $groups $current] [lindex $groups $other]]} {
        lappend reached $other
        lappend waiting $other
      }
    }
  }
  if {1 ni $reached} {
    lappend unconnected $name
  }

  # Metal over the outline
  foreach piece $pieces {
    foreach box $piece {
      lassign $box layer x1 y1 x2 y2
      set level [dict get $levels $layer]
      if {$level < 1 || $level > 7} continue
      set x1 [expr {max($x1, [$outline xMin])}]
      set y1 [expr {max($y1, [$outline yMin])}]
      set x2 [expr {min($x2, [$outline xMax])}]
      set y2 [expr {min($y2, [$outline yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} continue
      set covered 0
      foreach shape $block_pin {
        lassign $shape other u1 v1 u2 v2
        if {$other eq $layer && $u1 <= $x1 && $v1 <= $y1 && $x2 <= $u2 && $y2 <= $v2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend over "$name on $layer"
      }
    }
  }
}

if {![$block designIsRouted 0]} {
  lappend problems "the database says the top is not fully routed"
}
if {[llength $unrouted]} {
  lappend problems "[llength $unrouted] nets without a route ([lrange $unrouted 0 9])"
}
if {[llength $unconnected]} {
  lappend problems "[llength $unconnected] block pins not connected to their top pin ([lrange $unconnected 0 9])"
}
if {[llength $over]} {
  lappend problems "[llength $over] top shapes over the block on M1 to M7 ([lrange [lsort -unique $over] 0 9])"
}
lappend figures connected [format "%d of %d nets" \
  [expr {[llength [$block getNets]] - [llength $unrouted] - [llength $unconnected]}] [llength [$block getNets]]]
lappend figures "over the block" "[llength $over] shapes on M1 to M7"

# Wire length by layer
set by_layer {}
set total 0
foreach layer [$tech getLayers] length $lengths {
  if {$length && [$layer getType] eq "ROUTING"} {
    lappend by_layer [format "%s %.2f" [$layer getName] [expr {double($length) / $dbu}]]
    incr total $length
  }
}
lappend figures "wire length" [format "%.2f um, %s" [expr {double($total) / $dbu}] [join $by_layer {, }]]

write_db $work/top.odb
finish
