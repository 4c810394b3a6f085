# =============================================================================
# clock_report.tcl
# Utilization and clk insertion delay at port registers and macros
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "clock_report: REPORT_CORNER must be slow or fast, not '$corner'"
}

set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
if {![file isfile $database]} {
  error "clock_report: no database $database"
}

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------

# One corner per session keeps every arrival below tied to that corner's libraries.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# A database taken before the tree is read with ideal clocks.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $::env(FLOW_SDC_FILE)

# A routed database is read with its extracted parasitics.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  if {![file isfile $::env(REPORT_SPEF)]} {
    error "clock_report: no parasitics $::env(REPORT_SPEF)"
  }
  read_spef $::env(REPORT_SPEF)
  set parasitics [file tail $::env(REPORT_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set clock [get_clocks clk]
set propagated [get_property $clock is_propagated]
if {$::clock_tree_built && !$propagated} {
  error "clock_report: clk is not propagated after reading the SDC"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set area [dict create cells 0.0 taps 0.0 macros 0.0]
set fill 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isFiller] || [string match FILLER* [$master getName]]} {
    incr fill
  } elseif {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]

puts ""
puts "clock_report: [file tail $database], corner $corner, parasitics $parasitics"
puts [format "%-10s %12s" "area" "um2"]
foreach group {cells taps macros} {
  puts [format "%-10s %12.1f" $group [dict get $area $group]]
}
puts [format "%-10s %12.1f" core $core_area]
puts [format "utilization %.1f%% (fill cells left out: %d)" [expr {100.0 * $used / $core_area}] $fill]

# -----------------------------------------------------------------------------
# Registers on clk
# -----------------------------------------------------------------------------

# The database escapes brackets in instance names and the timer does not,
# so both sides are compared without backslashes.
set clock_pin [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  dict set clock_pin [string range $name 0 [string last / $name]-1] $pin
}
if {![dict size $clock_pin]} {
  error "clock_report: no register on clk"
}

# -----------------------------------------------------------------------------
# Port tracing through buffers
# -----------------------------------------------------------------------------

# ASAP7 has no enable flop, so a held register sits behind one mux gate. The
# trace passes any number of buffers and inverters and one other cell, forward
# from an input to D or SI, and backward from an output to a driving register.
# Scan enable and reset pins are not data, so scan_en and rst_n capture nothing.
set capture [dict create]
set launch  [dict create]
set untraced {}

foreach port [$block getBTerms] {
  set port_name [$port getName]
  if {$port_name in {clk cfg_clk} || [$port getNet] eq "NULL"} continue
  set forward [expr {[$port getIoType] eq "INPUT"}]
  set queue [list [$port getNet] 0]
  set seen [dict create]
  set found 0

  while {[llength $queue]} {
    set queue [lassign $queue net level]
    if {[dict exists $seen $net] || [dict size $seen] > 64} continue
    dict set seen $net 1

    foreach term [$net getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      set instance [$term getInst]
      set name [string map {\\ {}} [$instance getName]]
      if {[dict exists $clock_pin $name]} {
        if {!$forward} {
          dict set launch $name 1
          set found 1
        } elseif {[[$term getMTerm] getName] in {D SI}} {
          dict set capture $name 1
          set found 1
        }
        continue
      }
      if {[[$instance getMaster] isBlock]} continue
      set buffer [regexp {^(BUF|INV|HB)\w*_ASAP7} [[$instance getMaster] getName]]
      set next_level [expr {$buffer ? $level : $level + 1}]
      if {$next_level > 1} continue
      foreach other [$instance getITerms] {
        set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} { lappend queue [$other getNet] $next_level }
      }
    }
  }

  if {!$found} { lappend untraced $port_name }
}

if {![dict size $capture] || ![dict size $launch]} {
  error "clock_report: tracing found [dict size $capture] capture and [dict size $launch] launch registers"
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

set macro_pins {}
foreach instance [$block getInsts] {
  if {![string match fakeregfile_* [[$instance getMaster] getName]]} continue
  foreach pin_name {rclk wclk} {
    set pin [get_pins -quiet "[$instance getName]/$pin_name"]
    if {![llength $pin]} {
      error "clock_report: [$instance getName] has no pin $pin_name"
    }
    lappend macro_pins $pin
  }
}
if {![llength $macro_pins]} {
  error "clock_report: no fakeregfile macro"
}

# -----------------------------------------------------------------------------
# Insertion delay per group
# -----------------------------------------------------------------------------

set groups [list \
  "port capture" [lmap name [dict keys $capture] {dict get $clock_pin $name}] \
  "port launch"  [lmap name [dict keys $launch]  {dict get $clock_pin $name}] \
  "macro clocks" $macro_pins]

puts ""
if {$propagated} {
  puts "clk insertion delay, late rising arrival at the clock pin (ps)"
} else {
  puts "clk is ideal here, so only the pins are counted"
}
puts [format "%-14s %6s %9s %9s %9s %9s" group pins min max mean skew]
foreach {group pins} $groups {
  if {!$propagated} {
    puts [format "%-14s %6d %9s %9s %9s %9s" $group [llength $pins] - - - -]
    continue
  }
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] $low $high $mean [expr {$high - $low}]]
}

puts ""
puts "ports with no clk register within buffers and one gate: [llength $untraced]"
if {[llength $untraced]} {
  puts "  [lrange [lsort -dictionary $untraced] 0 11][expr {[llength $untraced] > 12 ? " ..." : ""}]"
}
puts "clock_report: done"
