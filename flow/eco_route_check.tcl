# =============================================================================
# eco_route_check.tcl
# Scratch session that checks the routed design's rules around the change
# =============================================================================
#
# The router of the scratch session sees held nets as special wiring and
# does not report corner spacing or end-of-line rules against them, so that
# its clean result left 152 such violations between routed and held nets in
# the sign-off routing check of run 020. This session reads the ECO stage's
# database, where every net is regular wiring again, and runs the detailed
# router's rule check in a box around the change. Route guides are dropped
# and the check's grid is 7 rows (1.89 um) a cell: with the flow's guides and
# grid the check reached 20 GB, without them 12 GB on 4 threads.

proc check_fail {message} {
  puts "eco_route_check: FAIL $message"
  exit 1
}

foreach name {ECO_CHECK_DB ECO_CHECK_BOX ECO_CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
}
set check_start [clock milliseconds]
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

foreach net [$block getNets] { $net clearGuides }
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
set die  [$block getDieArea]
set step [expr {7 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

file delete $::env(ECO_CHECK_REPORT)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
set category [$block findMarkerCategory eco_check]
if {$category eq "NULL"} { check_fail "the check wrote no marker category" }
set count [$category getMarkerCount]
if {![file exists $::env(ECO_CHECK_REPORT)]} {
  if {$count > 0} { check_fail "$count markers but no report $::env(ECO_CHECK_REPORT)" }
  close [open $::env(ECO_CHECK_REPORT) w]
}
set channel [open $::env(ECO_CHECK_REPORT).count w]
puts $channel $count
close $channel
puts [format "eco_route_check: %d markers in %s, %.1f s" $count $::env(ECO_CHECK_BOX) \
        [expr {([clock milliseconds] - $check_start) / 1000.0}]]
