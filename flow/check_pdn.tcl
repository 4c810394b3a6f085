# =============================================================================
# check_pdn.tcl
# Stop on a supply pin or grid piece left unconnected
# =============================================================================

# Supply pins on their nets
set floating {}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net, first [lrange $floating 0 4]"
}

# Grid connectivity. Before placement only the grid, taps and macros can be
# judged, so unplaced cells are skipped then.
set scope [expr {$unplaced ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {![check_power_grid -net $net {*}$scope]} {
    error "check_power_grid failed on $net"
  }
}
puts "check_pdn: VDD and VSS connected, $unplaced instances not yet placed"
