# =============================================================================
# stitch.tcl
# Stitch the scan chains by placement
# =============================================================================

set stitch_start [clock milliseconds]
set db           [ord::get_db]
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set lockup_cell  DLLx1_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan stitch: scan_in\[$chain_count\] has no scan_out"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "scan stitch: the design has no scan_in ports"
}

# Chains are numbered west to east, so the ports are taken in that order
# once they are placed.
set port_keys {}
for {set index 0} {$index < $chain_count} {incr index} {
  set key $index
  set placed 1
  set x_sum 0
  foreach prefix {scan_in scan_out} {
    set port [$block findBTerm "$prefix\[$index\]"]
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
      set placed 0
    } else {
      set box [$port getBBox]
      set x_sum [expr {$x_sum + [$box xMin] + [$box xMax]}]
    }
  }
  if {$placed} {
    set key [expr {$x_sum / 4.0}]
  }
  lappend port_keys [list $key $index]
}
set port_order [lmap item [lsort -real -index 0 $port_keys] {lindex $item 1}]

# -----------------------------------------------------------------------------
# Scan flops and their clock roots
# -----------------------------------------------------------------------------

# Each clock pin is traced back through buffers, inverters and clock gates
# to a port, so gated registers fall into their master clock's domain.
set flops   [dict create]
set domains [dict create]
set roots   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set cell [$master getName]
  if {[regexp {^(ICG|DHL|DLL)} $cell]} {
    continue
  }
  set name [$inst getName]
  if {![string match SDFH* $cell]} {
    error "scan stitch: $name ($cell) is not a scan flop"
  }

  set net  [[$inst findITerm CLK] getNet]
  set path {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      error "scan stitch: the clock of $name ends in an open pin"
    }
    set key [$net getName]
    if {[dict exists $roots $key]} {
      set root [dict get $roots $key]
      break
    }
    lappend path $key
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set root [$port getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: the clock of $name has no driver (net $key)"
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "scan stitch: the clock of $name passes [[$driver getMaster] getName]\
          ([$driver getName]), which is no buffer or clock gate"
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  foreach key $path {
    dict set roots $key $root
  }

  set box [$inst getBBox]
  dict set flops $name [dict create \
    inst  $inst \
    x     [expr {([$box xMin] + [$box xMax]) / 2}] \
    y     [expr {([$box yMin] + [$box yMax]) / 2}] \
    clock $root]
  dict lappend domains $root $name
}

set flop_count [dict size $flops]
if {$flop_count == 0} {
  error "scan stitch: the design has no scan flops"
}

# The largest domain fills the chains. Each other domain goes to the end of
# the chain nearest to it, behind a lockup latch.
set domain_order [lmap item [lsort -integer -decreasing -index 1 \
  [lmap {clock names} $domains {list $clock [llength $names]}]] {lindex $item 0}]
set main_clock [lindex $domain_order 0]
puts "scan stitch: $flop_count scan flops, $chain_count chains"
foreach clock $domain_order {
  puts [format "  %-12s %6d flops" $clock [llength [dict get $domains $clock]]]
}

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# A first stage is followed in its chain by its own second stage, so its
# output reaches no other flop. The second stage is the only flop whose D
# hangs on the first stage's output, directly or behind up to three buffers
# or inverters (timing-driven placement keeps the buffers it inserts).
set followers [dict create]
foreach name [dict keys $flops] {
  if {[string first stage1 $name] < 0} {
    continue
  }
  set inst  [dict get $flops $name inst]
  set nets  [list [list [[$inst findITerm QN] getNet] 0]]
  set loads {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_name [$load getName]
      if {[dict exists $flops $load_name]} {
        if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $loads $load_name] < 0} {
          lappend loads $load_name
        }
      } elseif {$depth < 3} {
        set inputs  0
        set outputs {}
        foreach pin [$load getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal]} {
            lappend outputs [list [$pin getNet] [expr {$depth + 1}]]
          }
        }
        if {$inputs == 1} {
          lappend nets {*}$outputs
        }
      }
    }
  }
  if {[llength $loads] == 1} {
    set second [lindex $loads 0]
    if {[string first stage1 $second] < 0
        && [dict get $flops $second clock] eq [dict get $flops $name clock]} {
      dict set followers $name $second
    }
  }
}
set followed [dict create]
dict for {first second} $followers {
  dict set followed $second $first
}

# Pairs are kept together, and a first stage never closes a chain or a
# domain's part of it, because the lockup latch or the port would be a second
# load on it.
proc scan_keep_pairs {names followers followed} {
  set result {}
  foreach name $names {
    if {[dict exists $followed $name]
        && [lsearch -exact $names [dict get $followed $name]] >= 0} {
      continue
    }
    lappend result $name
    if {[dict exists $followers $name]
        && [lsearch -exact $names [dict get $followers $name]] >= 0} {
      lappend result [dict get $followers $name]
    }
  }
  return $result
}

proc scan_fix_end {names followed} {
  if {[string first stage1 [lindex $names end]] < 0} {
    return $names
  }
  for {set index [expr {[llength $names] - 2}]} {$index >= 0} {incr index -1} {
    set name [lindex $names $index]
    if {[string first stage1 $name] < 0 && ![dict exists $followed $name]} {
      return [concat [lreplace $names $index $index] [list $name]]
    }
  }
  error "scan stitch: no flop to close a chain that ends on [lindex $names end]"
}

# -----------------------------------------------------------------------------
# Main domain in serpentine order
# -----------------------------------------------------------------------------

# Columns run north-south and are swept west to east, alternating in
# direction. A column pitch of sqrt(3 * area / flops) balances the
# sideways jog in a column against the gap between flops along it.
set core        [$block getCoreArea]
set core_x      [$core xMin]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set main_names  [dict get $domains $main_clock]
set main_count  [llength $main_names]
set pitch       [expr {sqrt(3.0 * $core_width * $core_height / $main_count)}]
set columns     [expr {2 * $chain_count * max(1, round($core_width / $pitch / (2 * $chain_count)))}]
set column_width [expr {double($core_width) / $columns}]

# Registers behind one clock gate stay together, so that a chain steps
# between branches of the tree only where it enters or leaves a gate's group:
# the tree balances a gated branch against the free one only coarsely, and
# each such step is a hold check with no logic in it. A gate's group takes
# the place in the sweep of its centroid; free registers keep their own.
proc scan_sweep_key {x y} {
  upvar 1 core_x core_x columns columns column_width column_width
  set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $column_width)))}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

set branches [dict create]
set free_branches {}
foreach name $main_names {
  set branch [[[dict get $flops $name inst] findITerm CLK] getNet]
  dict set flops $name branch [$branch getName]
  dict lappend branches [$branch getName] $name
  if {[llength [$branch getBTerms]] > 0 && [lsearch -exact $free_branches [$branch getName]] < 0} {
    lappend free_branches [$branch getName]
  }
}
set keyed {}
dict for {branch names} $branches {
  set inner {}
  set x_sum 0.0
  set y_sum 0.0
  foreach name $names {
    set x [dict get $flops $name x]
    set y [dict get $flops $name y]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    lappend inner [list {*}[scan_sweep_key $x $y] $name]
  }
  set inner [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $inner]] {lindex $item 2}]
  if {[lsearch -exact $free_branches $branch] >= 0} {
    foreach name $inner {
      lappend keyed [list {*}[scan_sweep_key [dict get $flops $name x] [dict get $flops $name y]] [list $name]]
    }
  } else {
    set count [llength $names]
    lappend keyed [list {*}[scan_sweep_key [expr {round($x_sum / $count)}] \
      [expr {round($y_sum / $count)}]] $inner]
  }
}
set sweep {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend sweep {*}[lindex $item 2]
}
set sweep [scan_keep_pairs $sweep $followers $followed]

# -----------------------------------------------------------------------------
# Chain sizes and tails
# -----------------------------------------------------------------------------
set sizes {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend sizes [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
}

# A first cut of the sweep into equal parts gives each chain a centroid.
set centroids {}
for {set index 0} {$index < $chain_count} {incr index} {
  set part [lrange $sweep [expr {$index * $main_count / $chain_count}] \
    [expr {($index + 1) * $main_count / $chain_count - 1}]]
  set x_sum 0.0
  set y_sum 0.0
  foreach name $part {
    set x_sum [expr {$x_sum + [dict get $flops $name x]}]
    set y_sum [expr {$y_sum + [dict get $flops $name y]}]
  }
  set count [expr {max(1, [llength $part])}]
  lappend centroids [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

set tails      [dict create]
set tail_sizes [lrepeat $chain_count 0]
foreach clock [lrange $domain_order 1 end] {
  set names [dict get $domains $clock]
  set x_sum 0.0
  set y_sum 0.0
  foreach name $names {
    set x_sum [expr {$x_sum + [dict get $flops $name x]}]
    set y_sum [expr {$y_sum + [dict get $flops $name y]}]
  }
  set x_mean [expr {$x_sum / [llength $names]}]
  set y_mean [expr {$y_sum / [llength $names]}]
  set best -1
  set best_distance 0
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $centroids $index] x y
    set distance [expr {abs($x - $x_mean) + abs($y - $y_mean)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend tails $best $clock
  lset tail_sizes $best [expr {[lindex $tail_sizes $best] + [llength $names]}]
}

# -----------------------------------------------------------------------------
# Cut the sweep
# -----------------------------------------------------------------------------
set chains {}
set start  0
set target 0
for {set index 0} {$index < $chain_count} {incr index} {
  set main_size [expr {[lindex $sizes $index] - [lindex $tail_sizes $index]}]
  if {$main_size < 1} {
    error "scan stitch: chain $index cannot take [lindex $tail_sizes $index] flops\
      of other clocks in [lindex $sizes $index]"
  }
  incr target $main_size
  set end $target
  if {$index == $chain_count - 1} {
    set end $main_count
  } elseif {$end <= $start} {
    set end [expr {$start + 1}]
  } elseif {[dict exists $followers [lindex $sweep [expr {$end - 1}]]]} {
    incr end
  }
  set part [scan_fix_end [lrange $sweep $start [expr {$end - 1}]] $followed]
  set start $end

  # scan_out is timed on the main clock, so a chain with a tail closes on a
  # flop of the main clock again, behind a second lockup latch: a tail flop
  # at the port would be a functional crossing from its clock to the port.
  # The closing flop is the last of the main part that belongs to no
  # synchronizer pair.
  set closer ""
  if {[dict exists $tails $index]} {
    for {set position [expr {[llength $part] - 1}]} {$position > 0} {incr position -1} {
      set name [lindex $part $position]
      if {[string first stage1 $name] < 0 && ![dict exists $followed $name]
          && ![dict exists $followers $name]} {
        set closer $name
        set part [scan_fix_end [lreplace $part $position $position] $followed]
        break
      }
    }
    if {$closer eq ""} {
      error "scan stitch: chain $index has no flop of $main_clock to close it"
    }
  }

  # Tail domains by nearest neighbour from the end of the chain so far
  set stages [lmap name $part {list flop $name}]
  if {[dict exists $tails $index]} {
    foreach clock [dict get $tails $index] {
      set last   [lindex $stages end 1]
      set x_last [dict get $flops $last x]
      set y_last [dict get $flops $last y]
      set left   [dict get $domains $clock]
      set tail   {}
      while {[llength $left] > 0} {
        set best -1
        set best_distance 0
        set position 0
        foreach name $left {
          set distance [expr {abs([dict get $flops $name x] - $x_last)
            + abs([dict get $flops $name y] - $y_last)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set name   [lindex $left $best]
        set left   [lreplace $left $best $best]
        set x_last [dict get $flops $name x]
        set y_last [dict get $flops $name y]
        lappend tail $name
      }
      set tail [scan_fix_end [scan_keep_pairs $tail $followers $followed] $followed]
      lappend stages [list lockup $clock]
      foreach name $tail {
        lappend stages [list flop $name]
      }
    }
  }
  if {$closer ne ""} {
    lappend stages [list lockup [dict get $flops [lindex $stages end 1] clock]] \
      [list flop $closer]
  }
  lappend chains $stages
}

# -----------------------------------------------------------------------------
# Connect
# -----------------------------------------------------------------------------
set lockup_master [$db findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
  error "scan stitch: $lockup_cell is not loaded"
}

set removed   0
set lockups   {}
set summaries {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port_index [lindex $port_order $index]
  set scan_in    [$block findBTerm "scan_in\[$port_index\]"]
  set previous   [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $previous
  }

  set records {}
  set last_flop ""
  foreach stage [lindex $chains $index] {
    lassign $stage kind name
    if {$kind eq "flop"} {
      set inst [dict get $flops $name inst]
      set si   [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn       [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_$index\_[llength $records]"]
        $qn connect $previous
      }
      lappend records [dict create instance $name cell [[$inst getMaster] getName] \
        clock [dict get $flops $name clock] inverting true]
      set last_flop $name
      continue
    }

    # Lockup latch, transparent low on the clock of the flop before it
    set latch_name "scan_lockup_$port_index"
    while {[$block findInst $latch_name] ne "NULL"} {
      append latch_name _
    }
    set before [dict get $flops $last_flop inst]
    set after  [lindex $chains $index [expr {[llength $records] + 1}] 1]
    set latch  [odb::dbInst_create $block $lockup_master $latch_name]
    [$latch findITerm D]   connect $previous
    [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "${latch_name}_q"]
    [$latch findITerm Q] connect $previous
    set x [expr {([dict get $flops $last_flop x] + [dict get $flops $after x]) / 2}]
    set y [expr {([dict get $flops $last_flop y] + [dict get $flops $after y]) / 2}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    lappend records [dict create instance $latch_name cell $lockup_cell \
      clock [dict get $flops $last_flop clock] inverting false]
    lappend lockups $latch_name
  }

  # The RTL ties scan_out low. Its tie cells (and any port buffer behind
  # them) go once nothing else reads them.
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  set old      [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
  }
  $scan_out connect $previous
  set pending {}
  if {$old ne "NULL"} {
    lappend pending $old
  }
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads   0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set length [llength [lsearch -all -exact -index 0 [lindex $chains $index] flop]]
  lappend summaries [dict create index $port_index length $length \
    first [lindex $chains $index 0 1] last $last_flop stages $records]
}

# -----------------------------------------------------------------------------
# Port buffers on scan_in
# -----------------------------------------------------------------------------

# The ports were unread when the flow buffered the ports, so each scan_in
# gets its buffer here, at the pin, like every other input. Without it the
# first flop's hold rests on the port's wire alone (run 009: -9.4 ps at SS
# on the one scan_in that hold repair had left without a buffer).
set buffer_master [$db findMaster $port_buffer_cell]
if {$buffer_master eq "NULL"} {
  error "scan stitch: $port_buffer_cell is not loaded"
}
set core_box [$block getCoreArea]
for {set port_index 0} {$port_index < $chain_count} {incr port_index} {
  set port [$block findBTerm "scan_in\[$port_index\]"]
  set net  [$port getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 0} {
    error "scan stitch: scan_in\[$port_index\] reaches no scan flop"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port_index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$port_index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  if {[$port getFirstPinPlacementStatus] ne "NONE"} {
    set box [$port getBBox]
    set x [expr {min([$core_box xMax] - 1000, max([$core_box xMin], [$box xMin]))}]
    set y [expr {min([$core_box yMax] - 1000, max([$core_box yMin], [$box yMin]))}]
  } else {
    set box [[[lindex $loads 0] getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set used [dict create]
foreach summary $summaries {
  foreach record [dict get $summary stages] {
    dict incr used [dict get $record instance]
  }
  if {[string first stage1 [dict get $summary last]] >= 0} {
    error "scan stitch: chain [dict get $summary index] ends on [dict get $summary last]"
  }
  if {[dict get $flops [dict get $summary last] clock] ne $main_clock} {
    error "scan stitch: chain [dict get $summary index] ends on [dict get $summary last],\
      which is not on $main_clock"
  }
}
foreach name [dict keys $flops] {
  if {![dict exists $used $name] || [dict get $used $name] != 1} {
    error "scan stitch: $name is not on exactly one chain"
  }
}

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set lines {}
foreach summary [lsort -integer -index 1 $summaries] {
  set stages {}
  foreach record [dict get $summary stages] {
    set name [string map {\\ \\\\ \" \\\"} [dict get $record instance]]
    lappend stages [format {      {"instance": "%s", "cell": "%s", "clock": "%s", "inverting": %s}} \
      $name [dict get $record cell] [dict get $record clock] [dict get $record inverting]]
  }
  set index [dict get $summary index]
  set chain_lockups [lmap record [dict get $summary stages] {
    if {[dict get $record inverting]} continue
    format {"%s"} [dict get $record instance]
  }]
  lappend lines [format "    {\"index\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\
\"length\": %d, \"lockup\": \[%s\],\n     \"stages\": \[\n%s\n    \]}" \
    $index $index $index [dict get $summary length] [join $chain_lockups ", "] [join $stages ",\n"]]
}
set channel [open $chain_file w]
puts $channel "{\n  \"design\": \"[$block getName]\",\n  \"scan_enable\": \"scan_en\",\
\"scan_mode\": \"scan_mode\",\n  \"chains\": \[\n[join $lines ",\n"]\n  \]\n}"
close $channel

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "scan stitch: $chain_count chains in [expr {[clock milliseconds] - $stitch_start}] ms,\
  $columns columns of [format %.2f [expr {$column_width / $dbu}]] um,\
  $removed tie and port cells removed, [dict size $followers] synchronizer pairs kept"
puts [format "  %-5s %6s  %-40s %-40s %s" chain flops first last lockup]
foreach summary [lsort -integer -index 1 $summaries] {
  set chain_lockups [lmap record [dict get $summary stages] {
    if {[dict get $record inverting]} continue
    dict get $record instance
  }]
  puts [format "  %-5d %6d  %-40s %-40s %s" [dict get $summary index] [dict get $summary length] \
    [dict get $summary first] [dict get $summary last] [join $chain_lockups]]
}
# Steps between clock nets, each a hold check across branches of the tree
set steps 0
foreach stages $chains {
  set previous ""
  foreach stage $stages {
    lassign $stage kind name
    if {$kind ne "flop"} {
      set previous ""
      continue
    }
    set net [[[dict get $flops $name inst] findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr steps
    }
    set previous $net
  }
}
puts "scan stitch: [dict size $branches] clock nets in $main_clock, $steps steps between them"
puts "scan stitch: chain file $chain_file"
