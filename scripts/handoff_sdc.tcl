# =============================================================================
# handoff_sdc.tcl
# Constraints of one mode, resolved for the chip top
# =============================================================================

set mode     $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)/6_final.odb
set views    $::env(HANDOFF_DIR)
if {$mode ni {func shift}} {
  error "handoff_sdc: HANDOFF_MODE must be func or shift, not '$mode'"
}
if {![file isfile $database]} {
  error "handoff_sdc: no database $database"
}

# -----------------------------------------------------------------------------
# Design at the three sign-off corners
# -----------------------------------------------------------------------------

# at_mean_arrival picks the register nearest the mean clock arrival at every
# corner that is loaded, so the chip top gets one reference pin for all three.
define_corners slow typical fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $database

# The three corners share one extraction, so one read serves them all.
set parasitics $views/pcie_rp_txn_typical.spef
if {![file isfile $parasitics]} {
  error "handoff_sdc: no parasitics $parasitics (handoff_layout.tcl writes them first)"
}
read_spef $parasitics

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# As after the tree in the flow: clocks propagated and port budgets counted
# from the mean clock arrival, at a reference pin that write_sdc keeps.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "handoff_sdc: [get_name $clock] is not propagated after reading $mode.sdc"
  }
}

set written $views/pcie_rp_txn_$mode.sdc.written
write_sdc -no_timestamp -digits 4 $written
set output [open $views/pcie_rp_txn_$mode.sdc w]
puts $output "# pcie_rp_txn $mode mode, resolved by scripts/handoff_sdc.tcl from constraints/$mode.sdc"
puts $output "# on $::env(HANDOFF_RUN)'s final database ([file normalize $database])."
set input [open $written r]
fcopy $input $output
close $input
close $output
file delete $written

foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "handoff_sdc: $mode budgets of [lindex [split $key ,] 0] count from [join [lrange [split $key ,] 1 end] ,]"
}
puts "handoff_sdc: $views/pcie_rp_txn_$mode.sdc"
