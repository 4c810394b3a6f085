# =============================================================================
# eco_timing.tcl
# Worst setup and hold of one mode and corner
# =============================================================================

# Timed as sign-off times the block: one corner's libraries in the session,
# the mode's own SDC from constraints/, extracted parasitics, propagated
# clocks and 5% OCV. The flow's SDC (constraints/flow.sdc) is not used,
# because it times the scan inputs 25 ps early and leaves scan_en free, so its
# hold figure is not the one that sign-off judges.

foreach name {ECO_TIMING_DB ECO_TIMING_SPEF ECO_TIMING_MODE ECO_TIMING_CORNER ECO_TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_timing: FAIL $name is not set"
    exit 1
  }
}
set mode   $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
# Mode flow reads the flow's SDC, to compare the stage's figures with the
# flow's own.
if {$mode ni {func shift flow} || $corner ni {slow fast}} {
  puts "eco_timing: FAIL no mode $mode or corner $corner"
  exit 1
}
foreach file [list $::env(ECO_TIMING_DB) $::env(ECO_TIMING_SPEF) constraints/$mode.sdc] {
  if {![file isfile $file]} {
    puts "eco_timing: FAIL no file $file"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_TIMING_DB)
read_spef $::env(ECO_TIMING_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set figures {}
foreach {check kind} {setup max hold min} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "eco_timing: FAIL no $check path in $mode at $corner"
    exit 1
  }
  set worst [lindex $ends 0]
  set slack [expr {[$worst slack] * 1e12}]
  set endpoint [get_full_name [$worst pin]]
  lappend figures $check $slack $endpoint
}

set report [open $::env(ECO_TIMING_REPORT) a]
foreach {check slack endpoint} $figures {
  set line [format "%-6s %-5s %-5s %9.1f ps  %s" $mode $corner $check $slack $endpoint]
  puts $report $line
  puts "eco_timing: $line"
}
close $report

foreach {check slack endpoint} $figures {
  if {$slack < 0} {
    puts [format "eco_timing: FAIL %s slack %.1f ps in %s at %s, at %s" $check $slack $mode $corner $endpoint]
    exit 1
  }
}
