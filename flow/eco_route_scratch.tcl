# =============================================================================
# eco_route_scratch.tcl
# Scratch session that routes only the changed nets
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
set scratch_start [clock milliseconds]

proc scratch_fail {message} {
  puts "eco_route_scratch: FAIL $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set route_nets [dict create]
set list_file [open $::env(ECO_SCRATCH_NETS)]
foreach name [split [string trim [read $list_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { scratch_fail "no net $name in the scratch design" }
  dict set route_nets $name $net
}
close $list_file

# -----------------------------------------------------------------------------
# Held nets as special wiring
# -----------------------------------------------------------------------------

# The router rips up and reroutes any regular net it sees, so every net
# that is not to be routed becomes special, with its shapes as special wires
# that the router takes as fixed. The DEF, not the database, is read,
# because the router crashed on a database made special this way.
set held 0
set held_shapes 0
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "eco_route_scratch: %d nets held as special wiring (%d shapes), %d nets to route, %.1f s" \
        $held $held_shapes [dict size $route_nets] [expr {([clock milliseconds] - $scratch_start) / 1000.0}]]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Held wires are real blockages here, so the flow's capacity margins would
# count them twice. Congestion left in the global route is passed on to the
# detailed router, whose violations release held nets.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -allow_congestion -congestion_report_file $::env(ECO_SCRATCH_WIRES).congestion.rpt

# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

# The window is a set of 5 um bins around the routed nets' pins and guides.
set dbu     [$block getDbUnitsPerMicron]
set bin     [expr {5 * $dbu}]
set die     [$block getDieArea]
set columns [expr {([$die xMax] - [$die xMin] + $bin - 1) / $bin}]
set rows    [expr {([$die yMax] - [$die yMin] + $bin - 1) / $bin}]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers $layer }
}

proc bin_range {x1 y1 x2 y2} {
  set column1 [expr {max(0, ($x1 - [$::die xMin]) / $::bin)}]
  set row1    [expr {max(0, ($y1 - [$::die yMin]) / $::bin)}]
  set column2 [expr {min($::columns - 1, ($x2 - [$::die xMin]) / $::bin)}]
  set row2    [expr {min($::rows - 1, ($y2 - [$::die yMin]) / $::bin)}]
  return [list $column1 $row1 $column2 $row2]
}

proc in_window {x1 y1 x2 y2} {
  lassign [bin_range $x1 $y1 $x2 $y2] column1 row1 column2 row2
  for {set column $column1} {$column <= $column2} {incr column} {
    for {set row $row1} {$row <= $row2} {incr row} {
      if {[dict exists $::window $column,$row]} { return 1 }
    }
  }
  return 0
}

proc mark {box margin} {
  lassign [bin_range [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
    column1 row1 column2 row2
  for {set column $column1} {$column <= $column2} {incr column} {
    for {set row $row1} {$row <= $row2} {incr row} { dict set ::window $column,$row 1 }
  }
}

set window [dict create]
dict for {name net} $route_nets {
  foreach iterm [$net getITerms] { mark [$iterm getBBox] [expr {2 * $dbu}] }
  foreach bterm [$net getBTerms] { mark [$bterm getBBox] [expr {2 * $dbu}] }
  foreach guide [$net getGuides] { mark [$guide getBox] [expr {2 * $dbu}] }
}

# Cells, pins and special shapes outside the window are deleted, its gaps
# are blocked on every routing layer, and the die shrinks to its bounding
# box, since the router's passes cover the whole die even where it has
# nothing to route.
set window_columns [lmap key [dict keys $window] {lindex [split $key ,] 0}]
set window_rows    [lmap key [dict keys $window] {lindex [split $key ,] 1}]
set column_min [tcl::mathfunc::min {*}$window_columns]
set column_max [tcl::mathfunc::max {*}$window_columns]
set row_min    [tcl::mathfunc::min {*}$window_rows]
set row_max    [tcl::mathfunc::max {*}$window_rows]
set window_box [odb::new_Rect \
  [expr {[$die xMin] + $column_min * $bin}] [expr {[$die yMin] + $row_min * $bin}] \
  [expr {min([$die xMax], [$die xMin] + ($column_max + 1) * $bin)}] \
  [expr {min([$die yMax], [$die yMin] + ($row_max + 1) * $bin)}]]

set removed_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {![dict exists $route_nets [[$bterm getNet] getName]]
      && ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![in_window [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} { odb::dbSBox_destroy $sbox }
    }
  }
}
for {set row $row_min} {$row <= $row_max} {incr row} {
  set start -1
  for {set column $column_min} {$column <= $column_max + 1} {incr column} {
    set open [expr {$column <= $column_max && ![dict exists $window $column,$row]}]
    if {$open && $start < 0} { set start $column }
    if {!$open && $start >= 0} {
      set x1 [expr {[$die xMin] + $start * $bin}]
      set y1 [expr {[$die yMin] + $row * $bin}]
      set x2 [expr {min([$die xMax], [$die xMin] + $column * $bin)}]
      set y2 [expr {min([$die yMax], $y1 + $bin)}]
      foreach layer $routing_layers { odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 }
      set start -1
    }
  }
}
$block setDieArea $window_box

# Keep-outs that the main session sets around spots where an earlier route
# broke a rule against a held net, so that the net routed there again keeps
# away from it.
set keepouts 0
if {[env_var_exists_and_non_empty ECO_SCRATCH_KEEPOUTS]} {
  set channel [open $::env(ECO_SCRATCH_KEEPOUTS)]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { scratch_fail "keep-out on unknown layer $layer_name" }
    set x1 [expr {max($x1, [$window_box xMin])}]
    set y1 [expr {max($y1, [$window_box yMin])}]
    set x2 [expr {min($x2, [$window_box xMax])}]
    set y2 [expr {min($y2, [$window_box yMax])}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $channel
}
puts [format "eco_route_scratch: window of %d bins of %d in %.1f x %.1f um, %d cells outside removed, %d keep-outs, %.1f s" \
        [dict size $window] [expr {$columns * $rows}] [expr {[$window_box dx] / double($dbu)}] \
        [expr {[$window_box dy] / double($dbu)}] $removed_cells $keepouts \
        [expr {([clock milliseconds] - $scratch_start) / 1000.0}]]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0

# Violations left after pass 5 are against held wires, which this session
# cannot move, and eco_route.tcl then releases those nets and routes again.
# The stubborn passes from pass 6 on take 1.5 min each in the window and
# left 11 violations as they were over pass 6 to 11 (run 020), while pass 5
# still lowers the count.
lappend route_args -droute_end_iter 5

detailed_route -output_drc $::env(ECO_SCRATCH_WIRES).drc.rpt -verbose 1 {*}$route_args
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(ECO_SCRATCH_WIRES).antenna.rpt]

# -----------------------------------------------------------------------------
# Wiring of the routed nets
# -----------------------------------------------------------------------------
set op_names [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set op_names [set odb::dbWireDecoder_$name] $name
}

# Layer rules of block and technology non-default rules, by rule name.
set rule_names [dict create]
foreach rule [concat [$block getNonDefaultRules] [[ord::get_db_tech] getNonDefaultRules]] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} { dict set rule_names $layer_rule [$rule getName] }
  }
}

# A path's rule follows it as a RULE record, so it is read ahead.
proc path_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} { return "" }
  $decoder next
  set layer_rule [$decoder getRule]
  if {![dict exists $::rule_names $layer_rule]} { scratch_fail "wire with a rule of no name" }
  return [dict get $::rule_names $layer_rule]
}

set out [open $::env(ECO_SCRATCH_WIRES) w]
set decoder [odb::dbWireDecoder]
set block_vias [dict create]
dict for {name net} $route_nets {
  puts $out [list net $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {1} {
    set op [dict get $op_names [$decoder next]]
    if {$op eq "END_DECODE"} break
    set id [$decoder getJunctionId]
    switch $op {
      PATH {
        puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType] \
                     [path_rule $decoder]]
      }
      JUNCTION {
        puts $out [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                     [$decoder getWireType] [path_rule $decoder]]
      }
      SHORT {
        puts $out [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                     [$decoder getWireType] [path_rule $decoder]]
      }
      VWIRE {
        puts $out [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                     [$decoder getWireType] [path_rule $decoder]]
      }
      POINT     { puts $out [list point $id {*}[$decoder getPoint]] }
      POINT_EXT { puts $out [list point_ext $id {*}[$decoder getPoint_ext]] }
      TECH_VIA  { puts $out [list tech_via $id [[$decoder getTechVia] getName]] }
      VIA {
        set via [$decoder getVia]
        dict set block_vias [$via getName] $via
        puts $out [list via $id [$via getName]]
      }
      RECT {
        # getRect has no Tcl binding; the four offsets follow the record.
        if {([$wire getOpcode $id] & 31) != 14} { scratch_fail "patch of net $name not at record $id" }
        puts $out [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                     [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { puts $out [list bterm [[$decoder getBTerm] getName]] }
      RULE  { scratch_fail "rule record without a path" }
    }
  }
}

# Vias that the router made for this block are written out as boxes, so that
# the main session can make the same via if its own block has none by name.
dict for {name via} $block_vias {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $out [list block_via $name $boxes]
}
close $out

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set status_file [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status_file] -> peak_kb
close $status_file
puts [format "eco_route_scratch: %d violations, %.1f s, peak memory %.2f GB" $violations \
        [expr {([clock milliseconds] - $scratch_start) / 1000.0}] [expr {$peak_kb / 1048576.0}]]
set summary [open $::env(ECO_SCRATCH_WIRES).summary w]
puts $summary [list violations $violations antennas $antennas held $held held_shapes $held_shapes \
                 peak_kb $peak_kb]
close $summary
