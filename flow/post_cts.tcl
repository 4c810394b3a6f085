# =============================================================================
# post_cts.tcl
# Macro clock pins onto the register tree, timing repair, trunk rule
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Leaves of the free register tree: nets that clock scan flops and reach the
# port clk through tree buffers only, with no clock gate on the way.
proc post_cts_free_leaf {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] clk] >= 0}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    incr seen
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  set flops  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "NULL" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {![post_cts_free_leaf $net]} {
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lappend leaves [list $net $x $y]
}
if {[llength $leaves] == 0} {
  error "post_cts: the register tree has no free leaf nets"
}

set macro_count       0
set macro_clock_count 0
set macro_clock_gap   [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set wclk [$inst findITerm wclk]
  lassign [$wclk getAvgXY] found pin_x pin_y
  if {!$found} {
    set box   [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Each macro gets its own copy of the leaf's buffer, fed from the leaf
  # buffer's input and placed at the clock pins. Hung on the leaf net
  # itself, the macro's wire slowed every flop there (run 009: 137.6 ps of
  # clock slew at TT against 60).
  set leaf_driver NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "macro_clock_buffer_$macro_count"]
  set macro_net [odb::dbNet_create $block "macro_clock_$macro_count"]
  incr macro_count
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], $pin_x - $macro_clock_gap)}] $pin_y
  $buffer setPlacementStatus PLACED

  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      error "post_cts: [$inst getName]/$pin_name is already connected"
    }
    $iterm connect $macro_net
    incr macro_clock_count
  }
  puts [format "post_cts: %-40s beside %-30s %.1f um from its buffer" [$inst getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "post_cts: $macro_clock_count macro clock pins on [llength $leaves] free leaf nets"

# -----------------------------------------------------------------------------
# Flops left on trunks
# -----------------------------------------------------------------------------

# The tree builder can leave a flop on a net that drives a row of leaf
# buffers, far from its driver. Such a flop moves to the nearest leaf below
# that net (run 010: 135.3 ps of clock slew at TT on u_tx_build.g_buffer[5]
# slot_data[218], the only flop on a net with 11 BUFx12 loads).
set moved_flops 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set children {}
  set flops    {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master]} {
      lappend children [[$load findITerm Y] getNet]
    } elseif {[string match SDFH* $master]} {
      lappend flops $iterm
    }
  }
  if {[llength $children] < 3 || [llength $flops] == 0} {
    continue
  }
  foreach flop_clock $flops {
    lassign [$flop_clock getAvgXY] found flop_x flop_y
    set best ""
    set best_distance 0
    foreach child $children {
      foreach iterm [$child getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $child
            set best_distance $distance
          }
        }
      }
    }
    $flop_clock disconnect
    $flop_clock connect $best
    incr moved_flops
  }
}
puts "post_cts: $moved_flops flops moved from trunk nets to leaves"

# -----------------------------------------------------------------------------
# Leaf buffers at their flops
# -----------------------------------------------------------------------------

# Where a gated group's flops stand among the macros, the tree builder's
# buffer places can fall on a macro, and legalization pushes the leaf buffer
# far from its flops (run 013: u_mmio.g_tag[14]'s BUFx8 about 50 um from
# the 6 to 8 flops it drives, 87.8 ps of clock slew at TT against 60). Every
# leaf buffer more than 10 um from the centre of its loads moves there, and
# the detailed placement after repair legalizes it.
set leaf_limit [expr {10 * [$block getDbUnitsPerMicron]}]
set moved_buffers 0
set largest_move  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  set leaf   1
  set sum_x  0
  set sum_y  0
  set loads  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$leaf || $loads == 0 || $driver eq "NULL" || [llength [$net getBTerms]] > 0
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance <= $leaf_limit} {
    continue
  }
  set master [$driver getMaster]
  $driver setLocation [expr {round($centre_x - [$master getWidth] / 2)}] \
    [expr {round($centre_y - [$master getHeight] / 2)}]
  $driver setPlacementStatus PLACED
  incr moved_buffers
  set largest_move [expr {max($largest_move, $distance)}]
}
puts [format "post_cts: %d leaf buffers moved to their loads, largest move %.1f um" \
  $moved_buffers [expr {$largest_move / double([$block getDbUnitsPerMicron])}]]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only after the
# tree. The SDC is read again with clock_tree_built set, so at_mean_arrival
# adds its reference pins, and only then is timing repaired. SDC_FILE is no
# longer set in this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
report_clock_skew -setup

# flow.sdc holds scan_mode at 0, and design repair passes over nets with a
# constant value (run 013: scan_mode's INVx1 drove four pins 100 um away,
# 477 ps of slew at global route, 381 ps extracted). The case is lifted for
# one design repair.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Hold endpoints by class, before and after repair
proc post_cts_hold_class {path} {
  set end   [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[$end is_top_level_port]} {
    return output_port
  }
  if {[[[sta::sta_to_db_inst [$end instance]] getMaster] getType] eq "BLOCK"} {
    return macro_input
  }
  if {[$start is_top_level_port]} {
    return input_port
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return chain_link
  }
  return other
}

set hold_paths [find_timing_paths -path_delay min -group_path_count 1000000 \
  -slack_max [expr {$::env(HOLD_SLACK_MARGIN)}]]
set hold_ends {}
set hold_classes {macro_input input_port output_port chain_link other}
foreach class $hold_classes {
  dict set hold_before $class 0
  dict set hold_buffers $class 0
}
foreach path $hold_paths {
  set class [post_cts_hold_class $path]
  dict incr hold_before $class
  lappend hold_ends [list [get_full_name [get_property $path endpoint]] $class]
}

repair_timing_helper

set counted {}
foreach end $hold_ends {
  lassign $end pin class
  foreach path [find_timing_paths -path_delay min -to [get_pins $pin]] {
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[$point_pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$point_pin instance]]
      if {[string match hold* $name] && ![dict exists $counted $name]} {
        dict set counted $name 1
        dict incr hold_buffers $class
      }
    }
  }
}
# Repair's own count (RSZ-0032) starts again part-way through its iterations
# and leaves out the buffers inserted before, so the total is counted here.
set hold_total 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match hold* [$instance getName]]} {
    incr hold_total
  }
}
puts "post_cts: hold endpoints under the margin before repair, and hold buffers on their paths after"
foreach class $hold_classes {
  puts [format "  %-12s %6d endpoints %6d buffers" $class [dict get $hold_before $class] \
    [dict get $hold_buffers $class]]
}
puts [format "  %-12s %6s           %6d buffers" unattributed "" [expr {$hold_total - [dict size $counted]}]]
puts [format "  %-12s %6s           %6d buffers" total "" $hold_total]

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Non-default rule on the trunks
# -----------------------------------------------------------------------------

# Trunks are the tree's nets that drive only tree buffers and clock gates.
# They get twice the spacing on M4 to M7, where global route puts them, for
# less coupling; the leaf nets stay on the default rule. The width stays the
# layer's own: in run 009 a doubled width broke the deck's width and bend
# rules (W.3 and AUX.3 on M4 to M7) wherever a trunk ran. On M2 and M3, where
# the trunks only reach their buffers' pins, the doubled spacing took part in
# 2,178 of the markers left after the first pass of run 013's detailed route,
# so those layers keep the default. The rule is set after repair, since only
# the router reads it.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads > 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_count
  }
}
if {$trunk_count == 0} {
  error "post_cts: no trunk nets found for the non-default rule"
}
puts "post_cts: non-default rule clock_trunk on $trunk_count trunk nets"
