# =============================================================================
# eco_route.tcl
# Placement, hold repair and routing of a netlist ECO
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
package require json

set eco_start  [clock milliseconds]
set eco_script [file dirname [file normalize [info script]]]

proc eco_fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
}

foreach name {ECO_ODB ECO_CHANGES ECO_SDC RESULTS_DIR REPORTS_DIR OBJECTS_DIR PLATFORM_DIR
              RCX_RULES FILL_CELLS HOLD_BUF_CELL HOLD_SLACK_MARGIN ECO_SETUP_MARGIN DONT_USE_CELLS
              OPENROAD_EXE NUM_CORES} {
  if {![env_var_exists_and_non_empty $name]} { eco_fail "$name is not set" }
}

set work [file join $::env(OBJECTS_DIR) eco_route]
file mkdir $work
set eco_report [open $::env(REPORTS_DIR)/6_eco_route.rpt w]

proc eco_note {text} {
  puts "eco_route: $text"
  puts $::eco_report $text
  flush $::eco_report
}

# -----------------------------------------------------------------------------
# Sessions, timing and wires
# -----------------------------------------------------------------------------

# Helper sessions run one at a time under /usr/bin/time, and their time and
# peak memory go into the report beside the main session's own.
set eco_sessions {}

proc eco_session {label script settings} {
  foreach {name value} $settings { set ::env($name) $value }
  set time_file $::work/$label.time
  set command [list /usr/bin/time -v -o $time_file $::env(OPENROAD_EXE) -no_init -no_splash -exit \
                 -threads $::env(NUM_CORES) $::eco_script/$script]
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    eco_fail "session $label: $message"
  }
  set time_text [read [set time_channel [open $time_file]]]
  close $time_channel
  if {![regexp {Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)} $time_text -> elapsed]
      || ![regexp {Maximum resident set size \(kbytes\): (\d+)} $time_text -> peak_kb]} {
    eco_fail "session $label: no time or memory in $time_file"
  }
  set seconds 0.0
  foreach part [split $elapsed :] { set seconds [expr {$seconds * 60 + $part}] }
  lappend ::eco_sessions [list $label $seconds $peak_kb]
  eco_note [format "session %-16s %8.1f s  %6.2f GB" $label $seconds [expr {$peak_kb / 1048576.0}]]
}

proc eco_slack {pin kind corner} {
  set ends [find_timing_paths -to $pin -path_delay $kind -corner $corner \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "" }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc eco_worst {kind corner} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { eco_fail "no $kind path at corner $corner" }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Worst slacks of the whole block and of the ECO's own endpoints, in ps.
proc eco_figures {label} {
  set figures {}
  foreach {kind corner} {max slow min slow max fast min fast} {
    lappend figures [eco_worst $kind $corner]
  }
  foreach {kind corner} {max slow min fast} {
    set worst ""
    foreach pin $::eco_endpoints {
      set slack [eco_slack $pin $kind $corner]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    lappend figures [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  eco_note [format "%-8s %9.1f %9.1f %9.1f %9.1f %9s %9s" $label {*}$figures]
  return $figures
}

# One read without -corner annotates only the first corner, and the fast one
# then keeps estimates (hold at FF -0.1 ps against sign-off's +2.0 ps on the
# 1.0 database), so the file is read for each corner.
proc eco_read_spef {file} {
  set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : ""}]
  if {$corners eq ""} {
    set result [catch {read_spef $file} message]
  } else {
    foreach corner $corners {
      set result [catch {read_spef -corner $corner $file} message]
      if {$result} break
    }
  }
  if {$result} { eco_fail "read_spef $file: $message" }
}

proc eco_extract {label} {
  write_db $::work/$label.odb
  eco_session extract_$label eco_route_extract.tcl \
    [list ECO_EXTRACT_DB $::work/$label.odb ECO_EXTRACT_SPEF $::work/$label.spef]

  eco_read_spef $::work/$label.spef
  file delete $::work/$label.odb
}

# Record count and a sum over the records of a net's wire, to show that
# held nets keep theirs.
proc eco_wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set count [$wire length]
  set sum 0
  for {set index 0} {$index < $count} {incr index} {
    set sum [expr {($sum * 31 + [$wire getData $index] * 64 + [$wire getOpcode $index]) % 2147483647}]
  }
  return [list $count $sum]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

set sdc_file $::env(RESULTS_DIR)/6_1_fill.sdc
if {[file normalize $::env(ECO_SDC)] ne [file normalize $sdc_file]} {
  file copy -force $::env(ECO_SDC) $sdc_file
}
read_sdc $sdc_file
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------
set change_channel [open $::env(ECO_CHANGES)]
set changes [json::json2dict [read $change_channel]]
close $change_channel

# Entries are names, or objects with a name. A list may come under any of
# several keys, and the lists found are joined.
proc eco_change_items {changes keys} {
  set items {}
  set found 0
  foreach key $keys {
    if {![dict exists $changes $key]} continue
    set found 1
    foreach item [dict get $changes $key] {
      if {[catch {dict get $item name} name]} { set item [dict create name $item] }
      lappend items $item
    }
  }
  if {!$found} { eco_fail "change list has none of the keys $keys" }
  return $items
}

# Names may come without the escapes that the database keeps in bus indices.
proc eco_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { set object [$::block find$kind [string map {[ \\[ ] \\]} $name]] }
  return $object
}

set added_items   [eco_change_items $changes {added_instances added_cells added}]
set removed_items [eco_change_items $changes {removed_instances removed_cells removed}]
set net_items     [eco_change_items $changes {changed_nets nets_changed nets_added nets}]

set added     [dict create]
set suggested [dict create]
foreach item $added_items {
  set inst [eco_find Inst [dict get $item name]]
  if {$inst eq "NULL"} { eco_fail "added instance [dict get $item name] is not in the database" }
  dict set added [$inst getName] $inst
  if {[dict exists $item suggested_x] && [dict exists $item suggested_y]} {
    dict set suggested [$inst getName] [list [ord::microns_to_dbu [dict get $item suggested_x]] \
                                             [ord::microns_to_dbu [dict get $item suggested_y]]]
  }
}

# A routed start has no unplaced cell, so any that the list leaves out is new.
set unlisted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} && ![dict exists $added [$inst getName]]} {
    dict set added [$inst getName] $inst
    incr unlisted
  }
}

foreach item $removed_items {
  if {[eco_find Inst [dict get $item name]] ne "NULL"} {
    eco_fail "removed instance [dict get $item name] is still in the database"
  }
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

# Listed nets, every net of a new cell, and any signal net with two or more
# pins and no wire are routed. A net gone from the database was removed by
# the patch with its wires.
set reroute [dict create]

proc eco_mark {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return }
  dict set ::reroute [$net getName] $net
}

set gone 0
foreach item $net_items {
  set net [eco_find Net [dict get $item name]]
  if {$net eq "NULL"} { incr gone; continue }
  eco_mark $net
}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] { eco_mark [$iterm getNet] }
}
set listed [dict size $reroute]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [dict exists $reroute [$net getName]]} continue
  if {[$net getITermCount] + [$net getBTermCount] >= 2} { eco_mark $net }
}
eco_note "change list: [dict size $added] added ($unlisted unplaced but not listed),\
  [llength $removed_items] removed, [llength $net_items] nets ($gone gone); $listed nets to route, [expr {[dict size $reroute] - $listed}] more without wire"

# -----------------------------------------------------------------------------
# Start cells and held wires
# -----------------------------------------------------------------------------
set start_cells [dict create]
set held_wires  [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list $inst {*}[$inst getLocation] [$inst getOrient] \
                                          [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
  dict set held_wires [$net getName] [list $net [eco_wire_print $net]]
}

# -----------------------------------------------------------------------------
# ECO endpoints
# -----------------------------------------------------------------------------

# Endpoints in the fanout of every new cell and of every changed data net,
# so the new flop's paths, those of the changed registers, and those that
# lost a removed cell.
set seeds {}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend seeds [sta::find_pin [$iterm getName]]
    }
  }
}
dict for {name net} $reroute {
  if {[$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend seeds [sta::find_pin [$iterm getName]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend seeds [sta::find_pin [$bterm getName]] }
  }
}
set eco_endpoints [get_fanout -from $seeds -endpoints_only -flat]
eco_note "[llength $eco_endpoints] endpoints on the ECO's paths"

# -----------------------------------------------------------------------------
# Timing before
# -----------------------------------------------------------------------------
eco_note [format "%-8s %9s %9s %9s %9s %9s %9s" "" "setup SS" "hold SS" "setup FF" "hold FF" \
            "ECO setup" "ECO hold"]

# Changed nets keep their old wires here, so a clock net that gained a sink
# still times its old sinks as routed.
eco_extract before
set before [eco_figures before]

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
remove_fillers

# Unplaced cells start at the location that the change list suggests, or
# else at the centre of the cells and ports that they connect to, so chains
# of new cells take a few passes.
proc eco_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced {}
dict for {name inst} $added {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $inst
  } else {
    $inst setPlacementStatus PLACED
  }
}
set unplaced_count [llength $unplaced]
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    if {[dict exists $suggested [$inst getName]]} {
      set centre [dict get $suggested [$inst getName]]
    } else {
      set centre [eco_centre $inst]
    }
    if {$centre eq ""} { lappend left $inst; continue }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
                      [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  eco_fail "[llength $unplaced] new cells connect to nothing placed, first [[lindex $unplaced 0] getName]"
}

# Legalization with every start cell FIRM, so only new cells move.
proc eco_legalize {} {
  set firm {}
  dict for {name record} $::start_cells {
    set inst [lindex $record 0]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend firm $inst
    }
  }
  set result [catch {detailed_placement} message]
  foreach inst $firm { $inst setPlacementStatus PLACED }
  if {$result} { eco_fail "detailed_placement: $message" }
}

global_connect
eco_legalize
eco_note "placement: $unplaced_count new cells placed from suggestions or connections,\
  [expr {[dict size $added] - $unplaced_count}] from the patch's locations"

# -----------------------------------------------------------------------------
# Design repair of the changed nets
# -----------------------------------------------------------------------------

# The patch moves gate inputs onto new nets without the buffers that the
# flow's repair gave the old ones: on the 1.0 database one INVx2 of the
# patch drives 124 register enables. repair_design buffers and sizes what is
# not marked dont_touch, so every held net and every start cell that drives
# a changed net is marked for its run: the change is buffered, no start cell
# is resized, and the flow's margins apply. A start cell that only loads a
# changed net stays unmarked, because the resizer puts no buffer in front of
# a marked load, and it resizes drivers only. Its parasitics are placement
# estimates; the extracted ones are read again afterwards for every net that
# the file holds.
set_dont_use $::env(DONT_USE_CELLS)
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
set marked_cells {}
dict for {name net} $reroute {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $added [$inst getName]]} { lappend marked_cells $inst }
  }
}
foreach inst $marked_cells { $inst setDoNotTouch 1 }
dict for {name record} $held_wires { [lindex $record 0] setDoNotTouch 1 }

estimate_parasitics -placement
set repair_args {}
append_env_var repair_args CAP_MARGIN -cap_margin 1
append_env_var repair_args SLEW_MARGIN -slew_margin 1
repair_design {*}$repair_args

foreach inst $marked_cells { $inst setDoNotTouch 0 }
dict for {name record} $held_wires { [lindex $record 0] setDoNotTouch 0 }

# The resizer's buffers and nets take the prefix of the change, so that the
# frozen comparison and the report know them.
set repair_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} continue
  set index [llength $repair_buffers]
  set name eco_repair_$index
  $inst rename $name
  dict set added $name $inst
  lappend repair_buffers $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} { $net rename eco_repair_net_$index }
    eco_mark $net
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [dict exists $reroute [$net getName]]} continue
  if {[$net getITermCount] + [$net getBTermCount] >= 2} { eco_mark $net }
}
global_connect
eco_legalize
eco_read_spef $::work/before.spef
eco_note "design repair: [llength $repair_buffers] buffers (prefix eco_repair_),\
  [dict size $reroute] nets to route"

# -----------------------------------------------------------------------------
# Setup repair of the new cells
# -----------------------------------------------------------------------------

# A new cell on an ECO path with less than ECO_SETUP_MARGIN ps of setup
# slack at SS is sized among the SLVT cells of its function, one cell at a
# time along the path, and keeps the size that gives the endpoint the most
# slack. Start cells keep their masters. In run 020 the resizer's buffers of
# the 124 register enables left -15.6 ps after the route, and five such
# changes on that path gave +93.7 ps. The resizer's own repair_timing
# crashed on this database with the start cells marked dont_touch.
set setup_margin $::env(ECO_SETUP_MARGIN)
set sized        [dict create]

proc eco_sizes {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> function]} { return {} }
  set db [ord::get_db]
  set pins [lsort [lmap mterm [[$db findMaster $master] getMTerms] {$mterm getName}]]
  set sizes {}
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_SL\$" $name]} continue
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set usable 0 }
      }
      if {$usable && [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins} {
        lappend sizes $name
      }
    }
  }
  return $sizes
}

# Paths are found again after every change, because a path found before it
# no longer holds.
proc eco_setup_round {} {
  set touched [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    foreach pin $::eco_endpoints {
      set ends [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0 || [[lindex $ends 0] slack] * 1e12 >= $::setup_margin} continue
      set names {}
      foreach point [get_property [lindex $ends 0] points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $::added $name]} { lappend names $name }
      }
      foreach name $names {
        set inst [dict get $::added $name]
        set current [[$inst getMaster] getName]
        set best $current
        set best_slack [eco_slack $pin max slow]
        foreach size [eco_sizes $current] {
          if {$size eq $current} continue
          replace_cell $name $size
          set slack [eco_slack $pin max slow]
          if {$slack > $best_slack + 0.1} {
            set best $size
            set best_slack $slack
          }
        }
        replace_cell $name $best
        if {$best eq $current} continue
        dict set ::sized $name $best
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
        incr changed
      }
    }
    if {$changed == 0} break
  }
  if {[dict size $touched] > 0} {
    global_connect
    eco_legalize
  }
  return $touched
}

# -----------------------------------------------------------------------------
# Hold repair on the ECO's endpoints
# -----------------------------------------------------------------------------
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set setup_guard  [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_cell    $::env(HOLD_BUF_CELL)
set hold_buffers {}
set hold_index   0
set hold_stopped [dict create]

# One buffer in front of each endpoint below the hold margin at FF a pass,
# taken out again if setup at SS falls below the guard. New nets without a
# wire are timed without parasitics, which is pessimistic for hold.
proc eco_hold_round {} {
  set touched [dict create]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set inserted 0
    foreach pin $::eco_endpoints {
      set pin_name [get_full_name $pin]
      if {[dict exists $::hold_stopped $pin_name]} continue
      set hold [eco_slack $pin min fast]
      if {$hold eq "" || $hold >= $::hold_margin} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} { dict set ::hold_stopped $pin_name port; continue }
      set old_net [$iterm getNet]
      while {[$::block findInst eco_hold_[incr ::hold_index]] ne "NULL"} {}
      set name eco_hold_$::hold_index
      set box [[$iterm getInst] getBBox]
      insert_buffer -buffer_cell $::hold_cell -load_pins [list $pin] -buffer_name $name \
        -net_name eco_hold_net_$::hold_index \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

      # The resizer appends a count to both names, so they are set again.
      set new_net [$iterm getNet]
      set buffer [[$new_net getFirstOutput] getInst]
      $buffer rename $name
      $new_net rename eco_hold_net_$::hold_index
      set setup [eco_slack $pin max slow]
      if {$setup ne "" && $setup < $::setup_guard} {
        foreach buffer_iterm [$buffer getITerms] { $buffer_iterm disconnect }
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        dict set ::hold_stopped $pin_name setup
        continue
      }
      lappend ::hold_buffers $name
      dict set touched [$old_net getName] $old_net
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      incr inserted
    }
    if {$inserted == 0} break
  }
  if {[dict size $touched] > 0} {
    global_connect
    eco_legalize
  }
  return $touched
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# The router runs in a scratch session on a DEF of the placed design, where
# every other net is special wiring. Its wires for the changed nets are then
# written into this database, so no held wire is touched.
set released {}
set keepouts {}

proc eco_route_nets {label nets} {
  for {set attempt 1} {1} {incr attempt} {
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net clearGuides
    }
    set def_file   $::work/$label.def
    set nets_file  $::work/$label.nets
    set wires_file $::work/$label.wires
    write_def $def_file
    set channel [open $nets_file w]
    puts $channel [join [dict keys $nets] \n]
    close $channel
    set keepouts_file $::work/$label.keepouts
    set channel [open $keepouts_file w]
    puts $channel [join $::keepouts \n]
    close $channel
    eco_session route_${label}_$attempt eco_route_scratch.tcl \
      [list ECO_SCRATCH_DEF $def_file ECO_SCRATCH_NETS $nets_file ECO_SCRATCH_WIRES $wires_file \
            ECO_SCRATCH_KEEPOUTS $keepouts_file]

    set channel [open $wires_file.summary]
    set summary [read $channel]
    close $channel
    set violations [dict get $summary violations]
    if {$violations == 0} break

    # The router's violations fall in three kinds. A held net's wire inside a
    # keep-out is no fault, since the keep-out is only there for the routed
    # nets; it is counted and left. A routed net against a keep-out (at a pin
    # that it must reach, say) drops the keep-outs at that spot. Every other
    # violation releases the held nets in it, and from the second attempt
    # on also the held signal nets on standard cells within 0.5 um of it, so
    # that the router can move what lies around the spot as well as what
    # touches it: a release of the two nets alone left a new pair next to
    # the old one in run 020. Macro pins and clock nets are released only
    # where they are in a violation themselves, because they reach far
    # across the die.
    set channel [open $wires_file.drc.rpt]
    set drc_report [read $channel]
    close $channel
    set records [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $drc_report]
    if {[llength $records] == 0} { eco_fail "$label: $violations violations, but none read from $wires_file.drc.rpt" }
    set release [dict create]
    set spots {}
    set blocked {}
    set benign 0
    set margin [ord::microns_to_dbu 0.5]
    foreach {- sources x1 y1 x2 y2} $records {
      set spot [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
                     [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
      set names [lmap word [regexp -all -inline {net:\S+} $sources] { string range $word 4 end }]
      set routed [lmap name $names { expr {[dict exists $nets $name] ? $name : [continue]} }]
      if {[string match *obstruction:* $sources]} {
        if {[llength $routed] == 0} { incr benign; continue }
        set hits 0
        foreach keepout $::keepouts {
          lassign $keepout - kx1 ky1 kx2 ky2
          lassign $spot sx1 sy1 sx2 sy2
          if {$kx2 >= $sx1 && $kx1 <= $sx2 && $ky2 >= $sy1 && $ky1 <= $sy2} { incr hits }
        }
        if {$hits > 0} { lappend blocked $spot; continue }
      }
      foreach name $names { eco_release [$::block findNet $name] $nets }
      lappend spots $spot
    }
    if {[llength $spots] == 0 && [llength $blocked] == 0} {
      eco_note "$label: $violations violations, all $benign of held wires inside keep-outs"
      break
    }
    if {[llength $blocked] > 0} {
      set kept {}
      foreach keepout $::keepouts {
        lassign $keepout - kx1 ky1 kx2 ky2
        set hit 0
        foreach spot $blocked {
          lassign $spot x1 y1 x2 y2
          if {$kx2 >= $x1 && $kx1 <= $x2 && $ky2 >= $y1 && $ky1 <= $y2} { set hit 1 }
        }
        if {!$hit} { lappend kept $keepout }
      }
      eco_note "$label: [llength $blocked] violations of routed nets against keep-outs,\
        [expr {[llength $::keepouts] - [llength $kept]}] keep-outs at them dropped"
      set ::keepouts $kept
    }
    foreach inst [expr {$attempt > 1 && [llength $spots] > 0 ? [$::block getInsts] : {}}] {
      if {![string match CORE* [[$inst getMaster] getType]]} continue
      set box [$inst getBBox]
      foreach spot $spots {
        lassign $spot x1 y1 x2 y2
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { eco_release $net $nets }
        }
        break
      }
    }
    if {$attempt == 5 || ([dict size $release] == 0 && [llength $blocked] == 0)} {
      eco_fail "$label: $violations router violations left, see $wires_file.drc.rpt"
    }
    eco_note "$label: $violations violations, [dict size $release] held nets released: [dict keys $release]"
    set nets [dict merge $nets $release]
    lappend ::released {*}[dict keys $release]
  }

  # Splice
  set channel [open $wires_file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] ne "block_via"} continue
    lassign $line - name boxes
    if {[$::block findVia $name] ne "NULL"} continue
    set via [odb::dbVia_create $::block $name]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $via [$::tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
  set encoder [odb::dbWireEncoder]
  set open 0
  foreach line $lines {
    if {$line eq ""} continue
    set args [lrange $line 1 end]
    switch [lindex $line 0] {
      net {
        if {$open} { $encoder end }
        set net [$::block findNet [lindex $args 0]]
        if {$net eq "NULL"} { eco_fail "$label: routed net [lindex $args 0] is not in the database" }
        $encoder begin [odb::dbWire_create $net]
        set ids [dict create]
        set open 1
      }
      path {
        lassign $args layer type rule
        set layer [$::tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [eco_layer_rule $rule $layer]
        }
      }
      junction {
        lassign $args source layer type rule
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $source] $type
        } else {
          $encoder newPath [dict get $ids $source] $type [eco_layer_rule $rule [$::tech findLayer $layer]]
        }
      }
      short {
        lassign $args source layer type rule
        set layer [$::tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPathShort [dict get $ids $source] $layer $type
        } else {
          $encoder newPathShort [dict get $ids $source] $layer $type [eco_layer_rule $rule $layer]
        }
      }
      vwire {
        lassign $args source layer type rule
        set layer [$::tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPathVirtualWire [dict get $ids $source] $layer $type
        } else {
          $encoder newPathVirtualWire [dict get $ids $source] $layer $type [eco_layer_rule $rule $layer]
        }
      }
      point     { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      point_ext { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      tech_via  { dict set ids [lindex $args 0] [$encoder addTechVia [$::tech findVia [lindex $args 1]]] }
      via       { dict set ids [lindex $args 0] [$encoder addVia [$::block findVia [lindex $args 1]]] }
      rect      { $encoder addRect {*}$args }
      iterm     { $encoder addITerm [[$::block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
      bterm     { $encoder addBTerm [$::block findBTerm [lindex $args 0]] }
      block_via {}
      default   { eco_fail "$label: unknown wire record $line" }
    }
  }
  if {$open} { $encoder end }

  set unrouted {}
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    eco_fail "$label: [llength $unrouted] changed nets without wire, first [lindex $unrouted 0]"
  }
  eco_note "$label: [dict size $nets] nets routed,\
    [dict get $summary held] nets held as special wiring, [dict get $summary violations] violations\
    (none but held wires inside keep-outs), [dict get $summary antennas] antenna violations"
  return $nets
}

# A held signal net joins the nets to route.
proc eco_release {net nets} {
  upvar release release
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} return
  if {[dict exists $nets [$net getName]]} return
  dict set release [$net getName] $net
}

proc eco_layer_rule {rule_name layer} {
  set rule [$::block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { set rule [$::tech findNonDefaultRule $rule_name] }
  if {$rule eq "NULL"} { eco_fail "no non-default rule $rule_name" }
  return [$rule getLayerRule $layer]
}

# -----------------------------------------------------------------------------
# Rule check of the routed change
# -----------------------------------------------------------------------------

# The router of the scratch session does not report corner spacing and
# end-of-line rules against held nets (run 020: 152 such violations in the
# sign-off routing check, each between a routed and a held net). After the
# rounds, the detailed router's rule check runs on this database, where
# every net is regular, in a box 2 um around the pins of the routed nets
# (eco_route_check.tcl). A marker between two nets of which one is routed
# here is the ECO's. Markers of held nets alone are counted and not
# acted on: the same check on the 1.0 database finds such pairs too (12 in
# the box of run 020's change), which the sign-off routing check does not
# report, and markers of one net are against a cell or a macro's
# obstruction.
proc eco_check_markers {label nets} {
  set margin [ord::microns_to_dbu 2.0]
  set die [$::block getDieArea]
  set x1 [$die xMax]; set y1 [$die yMax]; set x2 [$die xMin]; set y2 [$die yMin]
  dict for {name net} $nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  if {$x1 > $x2} { eco_fail "$label: no pins on the routed nets" }
  set box [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
                [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  set report $::work/$label.drc.rpt
  write_db $::work/$label.odb
  eco_session $label eco_route_check.tcl \
    [list ECO_CHECK_DB $::work/$label.odb ECO_CHECK_BOX $box ECO_CHECK_REPORT $report]
  file delete $::work/$label.odb

  set channel [open $report]
  set text [read $channel]
  close $channel
  set channel [open $report.count]
  set count [string trim [read $channel]]
  close $channel
  set records [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  if {[llength $records] / 8 != $count || [regexp -all {violation type:} $text] != $count} {
    eco_fail "$label: [expr {[llength $records] / 8}] markers read from $report, $count written"
  }
  set markers {}
  set held_pairs 0
  set single 0
  foreach {- type sources mx1 my1 mx2 my2 layer} $records {
    set marker_nets [lsort -unique [lmap word [regexp -all -inline {net:\S+} $sources] { string range $word 4 end }]]
    if {[llength $marker_nets] < 2} { incr single; continue }
    set routed 0
    foreach name $marker_nets { if {[dict exists $nets $name]} { set routed 1 } }
    if {!$routed} { incr held_pairs; continue }
    lappend markers [list $type $layer $marker_nets \
      [ord::microns_to_dbu $mx1] [ord::microns_to_dbu $my1] [ord::microns_to_dbu $mx2] [ord::microns_to_dbu $my2]]
  }
  eco_note "$label: $count markers in [lmap value $box { format %.1f [ord::dbu_to_microns $value] }] um,\
    [llength $markers] between a routed and another net, $held_pairs between held nets, $single of one net"
  foreach marker [lrange $markers 0 19] {
    lassign $marker type layer marker_nets mx1 my1
    eco_note [format "  %s/%s: %s at %.3f %.3f um" $type $layer [join $marker_nets " and "] \
                [ord::dbu_to_microns $mx1] [ord::dbu_to_microns $my1]]
  }
  return $markers
}

# Nets to route again for the markers. Releasing the held net of every
# marker and the nets of the cells around it made more markers than it
# removed (run 021: 152 markers, then 2,229 nets routed again and 443
# markers), since each net routed again can break the same rules against
# other held nets. So the routed net of a marker is routed again with a
# keep-out on the marker's layer around the spot, 0.06 um wider than the
# marker on each side, the largest rule distance of M2 to M7 that the
# markers name (end-of-line keep-out 0.05 um on M6 and M7). The held net is
# released instead where the keep-out would cover a pin of the routed net,
# where a keep-out is already at the spot, or where the marker is not on a
# routing layer above M1.
proc eco_fix_plan {markers nets} {
  set fix [dict create]
  set released [dict create]
  set added 0
  set grow [ord::microns_to_dbu 0.06]
  set previous $::keepouts
  foreach marker $markers {
    lassign $marker type layer_name marker_nets x1 y1 x2 y2
    set routed {}
    set held {}
    foreach name $marker_nets {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { eco_fail "marker net $name is not in the database" }
      if {[dict exists $nets $name]} {
        lappend routed $net
      } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend held $net
      }
    }
    foreach net $routed { dict set fix [$net getName] $net }
    set box [list $layer_name [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    lassign $box - bx1 by1 bx2 by2
    set release [expr {[llength $held] > 0 && ![regexp {^M[2-7]$} $layer_name]}]
    foreach net $routed {
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMax] >= $bx1 && [$pin xMin] <= $bx2 && [$pin yMax] >= $by1 && [$pin yMin] <= $by2} {
          set release 1
        }
      }
    }
    foreach keepout $previous {
      lassign $keepout layer kx1 ky1 kx2 ky2
      if {$layer eq $layer_name && $kx2 >= $bx1 && $kx1 <= $bx2 && $ky2 >= $by1 && $ky1 <= $by2} { set release 1 }
    }
    if {$release} {
      foreach net $held {
        dict set fix [$net getName] $net
        dict set released [$net getName] 1
      }
    } elseif {[llength $held] > 0} {
      lappend ::keepouts $box
      incr added
    }
  }
  return [list $fix [dict keys $released] $added]
}

# -----------------------------------------------------------------------------
# Held wires over new cells
# -----------------------------------------------------------------------------

# A new cell placed where the start had fill can sit under a held wire on a
# layer of its own shapes (M1, and M2 and V1 in the scan flops), which then
# shorts to its pins or its inside. The router takes held wires as fixed and
# does not report them (run 020: 7 shorts in the sign-off LVS), so a held net
# with a wire or via on such a layer over a new cell's outline is released
# and routed with the change.
proc eco_covered_nets {nets} {
  set bin [ord::microns_to_dbu 5.0]
  set boxes [dict create]
  dict for {name inst} $::added {
    set master [$inst getMaster]
    set layers [dict create]
    foreach shape [$master getObstructions] { dict set layers [[$shape getTechLayer] getName] 1 }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] { dict set layers [[$shape getTechLayer] getName] 1 }
      }
    }
    set box [$inst getBBox]
    set record [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict keys $layers]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend boxes $x,$y $record
      }
    }
  }
  set covered [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    set hit 0
    while {!$hit && [$path_iterator getNextPath $path]} {
      while {!$hit && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        if {[lindex $shape_layers 0] ni {M1 M2}} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set x [expr {$x1 / $bin}]} {!$hit && $x <= $x2 / $bin} {incr x} {
          for {set y [expr {$y1 / $bin}]} {!$hit && $y <= $y2 / $bin} {incr y} {
            if {![dict exists $boxes $x,$y]} continue
            foreach record [dict get $boxes $x,$y] {
              lassign $record bx1 by1 bx2 by2 cell_layers
              if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} continue
              foreach layer $shape_layers {
                if {$layer in $cell_layers} { set hit 1 }
              }
            }
          }
        }
      }
    }
    if {$hit} { dict set covered [$net getName] $net }
  }
  return $covered
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

# The first round routes the change with the sizes and hold buffers found on
# placement estimates. Later rounds repair what extraction still shows and
# route only the nets of the cells that they sized or added.
set route_nets $reroute
set after      $before
for {set round 1} {1} {incr round} {
  set touched [eco_setup_round]
  set touched [dict merge $touched [eco_hold_round]]
  dict for {name net} $touched { dict set route_nets $name $net }
  if {[dict size $route_nets] == 0} break
  set covered [eco_covered_nets [dict merge $reroute $route_nets]]
  if {[dict size $covered] > 0} {
    eco_note "round$round: [dict size $covered] held nets over new cells released: [dict keys $covered]"
    set route_nets [dict merge $route_nets $covered]
    lappend released {*}[dict keys $covered]
  }
  set reroute [dict merge $reroute [eco_route_nets round$round $route_nets]]
  eco_extract round$round
  set after [eco_figures round$round]
  set route_nets [dict create]

  set short 0
  foreach pin $eco_endpoints {
    set setup [eco_slack $pin max slow]
    if {$setup ne "" && $setup < 0} { incr short }
    if {[dict exists $hold_stopped [get_full_name $pin]]} continue
    set hold [eco_slack $pin min fast]
    if {$hold ne "" && $hold < $hold_margin} { incr short }
  }
  if {$short == 0 || $round == 3} break
}
# Rule check of the whole change, and a route of the nets of each of its
# markers, until no marker is left (ECO_RULE_CHECKS checks at most, 12 by
# default; run 021 went from 152 markers to 88, 46, 42, 17, 17, 4 and 5 over
# its first eight).
set rule_checks [expr {[env_var_exists_and_non_empty ECO_RULE_CHECKS] ? $::env(ECO_RULE_CHECKS) : 12}]
set failures {}
for {set check 1} {1} {incr check} {
  set markers [eco_check_markers check$check $reroute]
  if {[llength $markers] == 0} break
  if {$check >= $rule_checks} {
    lappend failures "[llength $markers] rule markers between routed and held nets after $check checks"
    break
  }
  lassign [eco_fix_plan $markers $reroute] fix_nets fresh keepouts_added
  eco_note "fix$check: [dict size $fix_nets] nets routed again with $keepouts_added new keep-outs\
    ([llength $::keepouts] in all), [llength $fresh] held nets released: $fresh"
  lappend released {*}$fresh
  set reroute [dict merge $reroute [eco_route_nets fix$check $fix_nets]]
}
if {$check > 1} {
  eco_extract fixed
  set after [eco_figures fixed]
}

eco_note "setup: [dict size $sized] new cells sized to SLVT cells of their function"
eco_note "hold: [llength $hold_buffers] buffers ($hold_cell, prefix eco_hold_),\
  [dict size $hold_stopped] endpoints left to setup or ports"

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose} message]} { eco_fail "check_placement: $message" }

set moved {}
dict for {name record} $start_cells {
  lassign $record inst x y orient status master
  if {[$block findInst $name] eq "NULL"} { lappend moved "$name (deleted)"; continue }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient
      || [$inst getPlacementStatus] ne $status || [[$inst getMaster] getName] ne $master} {
    lappend moved $name
  }
}

set rewired {}
dict for {name record} $held_wires {
  lassign $record net print
  if {[dict exists $reroute $name]} continue
  if {[$block findNet $name] eq "NULL" || [eco_wire_print $net] ne $print} { lappend rewired $name }
}

set covered [eco_covered_nets $reroute]

eco_note "checks: [llength $moved] start cells moved or resized, [llength $rewired] held nets with other wiring,\
  [dict size $reroute] nets routed, [llength $released] of them released from the held wiring"

# A routed net whose driver is only partly annotated after extraction has
# a load that its wire does not reach.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set partial_start [lsearch -regexp $annotation {partially unannotated drivers}]
if {$partial_start < 0} { eco_fail "no partial annotation count in report_parasitic_annotation" }
set partial {}
foreach line [lrange $annotation [expr {$partial_start + 1}] end] {
  if {[regexp {^ (\S+)$} $line -> driver]} { dict set partial $driver 1 }
}
set opens {}
dict for {name net} $reroute {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && [dict exists $partial [get_full_name $pin]]} { lappend opens $name }
  }
}
eco_note "annotation: [dict size $partial] drivers partly annotated, [llength $opens] of them on routed nets"

if {[llength $opens] > 0} { lappend failures "routed nets open after extraction: [lrange $opens 0 9]" }
if {[llength $moved] > 0} { lappend failures "start cells moved or resized: [lrange $moved 0 9]" }
if {[llength $rewired] > 0} { lappend failures "held nets rewired: [lrange $rewired 0 9]" }
if {[dict size $covered] > 0} { lappend failures "held nets over new cells: [lrange [dict keys $covered] 0 9]" }

# Timing against the start: setup at SS and hold at FF may not fall below
# zero where they were not already, and the ECO's own endpoints must meet
# hold. A start that is already negative may move by 0.5 ps, because the
# extraction of rerouted neighbours shifts it by hundredths (-0.1 ps at FF
# on the block's scan input, read as -0.10 before and after).
set tolerance 0.5
lassign $before setup_before - - hold_before
lassign $after  setup_after  - - hold_after - eco_hold_after
if {$setup_after < 0 && $setup_after < min(0, $setup_before) - $tolerance} {
  lappend failures [format "setup at SS %.2f ps, %.2f ps before" $setup_after $setup_before]
}
if {$hold_after < 0 && $hold_after < min(0, $hold_before) - $tolerance} {
  lappend failures [format "hold at FF %.2f ps, %.2f ps before" $hold_after $hold_before]
}
if {$eco_hold_after ne "-" && $eco_hold_after < 0} {
  lappend failures "hold at FF on the ECO's endpoints $eco_hold_after ps"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
foreach name [lsort [dict keys $reroute]] { puts $eco_report "routed   $name" }
foreach name $released { puts $eco_report "released $name" }
foreach name $hold_buffers { puts $eco_report "buffer   $name" }
dict for {name master} $sized { puts $eco_report "sized    $name $master" }
dict for {name reason} $hold_stopped { puts $eco_report "left     $name ($reason)" }
foreach name $moved { puts $eco_report "moved    $name" }
foreach name $rewired { puts $eco_report "rewired  $name" }

# A failed stage leaves its database under another name, so that the final
# report step cannot take it.
set result_file $::env(RESULTS_DIR)/6_1_fill.odb
file delete $result_file
if {[llength $failures] > 0} { set result_file $::env(RESULTS_DIR)/6_1_fill-failed.odb }
write_db $result_file

set seconds [expr {([clock milliseconds] - $eco_start) / 1000.0}]
set status_file [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status_file] -> peak_kb
close $status_file
set session_kb 0
foreach session $eco_sessions { set session_kb [expr {max($session_kb, [lindex $session 2])}] }
eco_note [format "stage: %.1f s, peak memory %.2f GB here and %.2f GB in a helper session" \
            $seconds [expr {$peak_kb / 1048576.0}] [expr {$session_kb / 1048576.0}]]

if {[llength $failures] > 0} {
  foreach failure $failures { eco_note "FAIL $failure" }
  close $eco_report
  eco_fail [join $failures "; "]
}
eco_note "result: $result_file"
close $eco_report
