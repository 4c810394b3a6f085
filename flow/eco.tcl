# =============================================================================
# eco.tcl
# Threshold-voltage swap on the routed database before the final views
# =============================================================================
#
# Sourced by the flow's final report step (PRE_FINAL_REPORT_TCL) after the
# filled, routed database is loaded and before 6_final.odb is written, so the
# final database, netlist, DEF and GDS carry the change.
#
# The swaps are chosen in a second OpenROAD session on the same database and
# applied here from its list. Extraction rewrites the order of every net's
# wires, and a DEF written after it lost 18 wire shapes on the way to the GDS
# (run 016), so the session that writes the final views never extracts
# before it writes them.
#
# The routed parasitics are extracted with the via resistances of the
# platform's RC table (the technology LEF carries none), the design is timed
# at the slow corner, and every combinational cell on a path with less setup
# slack than ECO_SETUP_MARGIN (ps) is replaced by its SLVT twin. An ASAP7 cell
# and its SLVT twin have the same outline and pin shapes, so no wire moves and
# the route stays as it is; the swap only changes the implant layer. The loop
# ends when no path is below the margin or no cell on such a path can be
# swapped. The stage fails if any pin of a swapped cell differs in place or
# shape from its twin, or if hold at the fast corner is left worse than before
# the swap and below zero.
#
# Before the setup swaps, a first session times the clock tree at the
# typical corner, where the clock-pin slew limit of 60 ps applies (the
# specification's clock rules, as sign-off times them), and swaps the driver
# of each clock net whose register or macro clock pins see more than
# ECO_CLOCK_SLEW_TARGET (ps, set below) to its SLVT twin. A clock pin's slew
# is set by its own net's driver and wire, so only that driver is swapped;
# a driver without a twin is reported and left. That session also writes the
# extracted parasitics that the setup session reads.
#
# Report: reports/.../6_eco.rpt, one line per swapped cell, and the slacks
# before the clock swaps, after them and after the setup swaps;
# reports/.../6_eco_slew.rpt, the clock pins above the target and their
# drivers, before and after. The flow sources this file inside a procedure, so state
# that the procedures share is kept in global variables.

utl::info FLW 900 "eco: threshold-voltage swap on the routed database"

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

set eco_script     [file normalize [info script]]
set eco_list       $::env(RESULTS_DIR)/6_eco_swaps.txt
set eco_clock_list $::env(RESULTS_DIR)/6_eco_clock_swaps.txt
set eco_spef       $::env(RESULTS_DIR)/6_eco.spef

# Clock drivers are swapped where a clock pin's slew at the typical corner
# exceeds this figure: 2 ps inside the 60 ps limit, so that the sign-off
# extraction, which is made afresh, keeps to the limit.
set eco_clock_slew_limit_ps  60.0
set eco_clock_slew_target_ps 58.0

foreach name {ECO_SETUP_MARGIN ECO_ROUNDS RCX_RULES PLATFORM_DIR REPORTS_DIR RESULTS_DIR
              TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { eco_fail "$name is not set" }
}
set eco_margin_ps $::env(ECO_SETUP_MARGIN)
set eco_rounds    $::env(ECO_ROUNDS)

# -----------------------------------------------------------------------------
# Slack figures
# -----------------------------------------------------------------------------
proc eco_worst {corner kind} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack -corner $corner]
  if {[llength $ends] == 0} { eco_fail "no $kind path at corner $corner" }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc eco_figures {label} {
  set figures [list [eco_worst slow max] [eco_worst slow min] [eco_worst fast max] [eco_worst fast min]]
  puts $::eco_report [format "%-7s setup slow %8.1f ps  hold slow %8.1f ps  setup fast %8.1f ps  hold fast %8.1f ps" \
                        $label {*}$figures]
  puts [format "eco: %-7s setup slow %.1f ps, hold slow %.1f ps, setup fast %.1f ps, hold fast %.1f ps" \
          $label {*}$figures]
  return $figures
}

# -----------------------------------------------------------------------------
# SLVT twins
# -----------------------------------------------------------------------------
set ::db_lib [ord::get_db]

proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc eco_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} { return "" }
  set twin [$::db_lib findMaster $twin_name]
  if {$twin eq "NULL"} { return "" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    eco_fail "$twin_name differs in outline from $name"
  }
  if {[eco_pin_shapes $twin] ne [eco_pin_shapes $master]} {
    eco_fail "$twin_name differs in pin shapes from $name"
  }
  return $twin
}

proc eco_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return "" }
  if {[$master isSequential]} { return "" }
  # Any combinational cell may be swapped; cells that drive a clock net are
  # left alone, so the tree keeps its balance.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return "" }
  }
  return [eco_twin $master]
}

# A buffer or inverter that drives a clock net, for the slew repair
proc eco_clock_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} { return "" }
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} { return "" }
  return [eco_twin $master]
}

# Reads a swap list and applies it; returns the number of cells swapped
proc eco_apply {path} {
  if {![file exists $path]} { eco_fail "no swap list $path" }
  set list_file [open $path]
  set swapped 0
  foreach line [split [string trim [read $list_file]] \n] {
    if {$line eq ""} continue
    lassign $line name twin_name
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { eco_fail "no instance $name" }
    set twin [eco_twin [$inst getMaster]]
    if {$twin eq "" || [$twin getName] ne $twin_name} { eco_fail "$name has no twin $twin_name" }
    $inst swapMaster $twin
    incr swapped
  }
  close $list_file
  return $swapped
}

# The technology LEF has no via resistance, so both sessions take the
# platform's RC table, and the flow's final extraction after this step uses
# it too.
proc eco_via_resistance {} {
  set rc_table $::env(PLATFORM_DIR)/setRC.tcl
  set via_count 0
  set rc_file [open $rc_table]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} { eco_fail "no layer $via in the technology" }
      # setRC gives kilo-ohms per cut; the database holds ohms per cut.
      $layer setResistance [expr {$kohm * 1000.0}]
      incr via_count
    }
  }
  close $rc_file
  if {$via_count == 0} { eco_fail "no via resistance read from $rc_table" }
}

# -----------------------------------------------------------------------------
# Final report session: apply the chosen swaps
# -----------------------------------------------------------------------------
if {![info exists ::env(ECO_SESSION)]} {
  file delete $eco_list $eco_clock_list $eco_spef
  foreach session {slew choose} {
    set ::env(ECO_SESSION) $session
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $eco_script >@ stdout 2>@ stderr}]} {
      eco_fail "the session '$session' of the swaps failed"
    }
  }
  unset ::env(ECO_SESSION)
  set clock_swapped [eco_apply $eco_clock_list]
  set swapped [eco_apply $eco_list]
  eco_via_resistance
  utl::info FLW 901 "eco: $clock_swapped clock drivers and $swapped other cells swapped to SLVT"
  return
}

# -----------------------------------------------------------------------------
# First session: clock-pin slew at the typical corner
# -----------------------------------------------------------------------------
proc eco_clock_pins_over {limit_ps} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew_ps [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew_ps > $limit_ps} { lappend over [list $pin $slew_ps] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc eco_slew_report {label over} {
  set worst [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
  puts $::eco_report [format "%-7s %d clock pins above %.1f ps at TT, worst %.2f ps" \
                        $label [llength $over] $::eco_clock_slew_target_ps $worst]
  foreach entry $over {
    lassign $entry pin slew_ps
    puts $::eco_report [format "        %8.2f ps  %s" $slew_ps [get_full_name $pin]]
  }
  puts [format "eco: %s, %d clock pins above %.1f ps at TT" $label [llength $over] $::eco_clock_slew_target_ps]
}

if {$::env(ECO_SESSION) eq "slew"} {
  # Macro views are read last so that the units stay ps.
  foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  set_propagated_clock [all_clocks]
  set ::eco_report [open $::env(REPORTS_DIR)/6_eco_slew.rpt w]

  eco_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  read_spef $eco_spef

  set over [eco_clock_pins_over $eco_clock_slew_target_ps]
  eco_slew_report before $over
  set chosen [dict create]
  foreach entry $over {
    set iterm [sta::sta_to_db_pin [lindex $entry 0]]
    set driver ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} { set driver [$net_iterm getInst] }
    }
    if {$driver eq "" || [dict exists $chosen [$driver getName]]} continue
    set twin [eco_clock_twin $driver]
    if {$twin eq ""} {
      puts $::eco_report [format "no twin  %-60s %s" [$driver getName] [[$driver getMaster] getName]]
      continue
    }
    dict set chosen [$driver getName] [list $driver $twin]
  }
  set list_file [open $eco_clock_list w]
  dict for {name pair} $chosen {
    lassign $pair inst twin
    puts $::eco_report [format "swap     %-60s %-28s -> %s" $name [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
    puts $list_file [list $name [$twin getName]]
  }
  close $list_file
  set over [eco_clock_pins_over $eco_clock_slew_target_ps]
  eco_slew_report after $over
  set over_limit [eco_clock_pins_over $eco_clock_slew_limit_ps]
  if {[llength $over_limit]} {
    puts $::eco_report [format "%d clock pins stay above the %.1f ps limit" [llength $over_limit] $eco_clock_slew_limit_ps]
    puts [format "eco: WARNING %d clock pins stay above the %.1f ps limit at TT" [llength $over_limit] $eco_clock_slew_limit_ps]
  }
  close $::eco_report
  puts "eco: [dict size $chosen] clock drivers chosen for SLVT, list in $eco_clock_list"
  exit 0
}

# -----------------------------------------------------------------------------
# Second session: load, extract and choose
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set ::eco_report [open $::env(REPORTS_DIR)/6_eco.rpt w]

# -----------------------------------------------------------------------------
# Parasitics extracted by the first session, with the platform's via
# resistances, and its clock swaps
# -----------------------------------------------------------------------------
if {![file exists $eco_spef]} { eco_fail "no parasitics $eco_spef from the first session" }
read_spef $eco_spef

set before [eco_figures start]
set clock_swapped [eco_apply $eco_clock_list]
puts $::eco_report "clock drivers swapped for slew: $clock_swapped"
eco_figures clock

# -----------------------------------------------------------------------------
# Swap loop
# -----------------------------------------------------------------------------
set margin_s [expr {$eco_margin_ps * 1e-12}]
set swapped_total 0
set eco_swaps [dict create]

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max [sta::time_sta_ui $margin_s] -corner slow]
  if {[llength $ends] == 0} { break }
  set chosen [dict create]
  foreach path_end $ends {
    # The path's pins run from the endpoint back through the startpoint into
    # the clock tree; the data path lies on the endpoint's side of the
    # startpoint, whichever way the list is ordered.
    set pins [[$path_end path] pins]
    set start [lsearch -exact $pins [get_property $path_end startpoint]]
    if {$start < 0} { eco_fail "startpoint not on its own path" }
    set data_pins [expr {$start == 0 ? [lrange $pins 1 end] : [lrange $pins 0 [expr {$start - 1}]]}]
    foreach pin $data_pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $chosen [$inst getName]]} continue
      set twin [eco_swappable $inst]
      if {$twin ne ""} { dict set chosen [$inst getName] [list $inst $twin] }
    }
  }
  if {[dict size $chosen] == 0} {
    puts "eco: round $round, [llength $ends] endpoints below [format %.1f $eco_margin_ps] ps, no cell left to swap"
    break
  }
  dict for {name pair} $chosen {
    lassign $pair inst twin
    set from [[$inst getMaster] getName]
    $inst swapMaster $twin
    dict set eco_swaps $name [$twin getName]
    puts $::eco_report [format "round %d  %-60s %-28s -> %s" $round $name $from [$twin getName]]
  }
  incr swapped_total [dict size $chosen]
  puts "eco: round $round, [llength $ends] endpoints below [format %.1f $eco_margin_ps] ps, [dict size $chosen] cells swapped"
}

set after [eco_figures after]
puts $::eco_report "swapped $swapped_total cells, margin $eco_margin_ps ps, rounds up to $eco_rounds"
close $::eco_report

set hold_before [expr {min([lindex $before 1], [lindex $before 3])}]
set hold_after  [expr {min([lindex $after 1], [lindex $after 3])}]
if {$hold_after < 0 && $hold_after < $hold_before} {
  eco_fail [format "hold left at %.1f ps, %.1f ps before the swap" $hold_after $hold_before]
}
set list_file [open $eco_list w]
dict for {name master} $eco_swaps { puts $list_file [list $name $master] }
close $list_file
puts "eco: $swapped_total cells chosen for SLVT, list in $eco_list"
