# =============================================================================
# handoff_layout.tcl
# Netlist, parasitics and LEF abstract for the chip top
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set database $::env(HANDOFF_DB)/6_final.odb
set views    $::env(HANDOFF_DIR)
set origin   "$::env(HANDOFF_RUN)'s final database ([file normalize $database])"
if {![file isfile $database]} {
  error "handoff_layout: no database $database"
}

proc copy_with_header {from to comment lines} {
  set output [open $to w]
  foreach line $lines {
    puts $output "$comment $line"
  }
  set input [open $from r]
  fcopy $input $output
  close $input
  close $output
}

# find_physical_only_masters tells fill, tap and decap from logic by their
# Liberty views, so one corner is read.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
write_verilog $views/pcie_rp_txn.v.written -remove_cells [find_physical_only_masters]
copy_with_header $views/pcie_rp_txn.v.written $views/pcie_rp_txn.v // [list \
  "pcie_rp_txn netlist with scan chains, written by scripts/handoff_layout.tcl" \
  "from $origin, without fill, tap and decap cells."]
file delete $views/pcie_rp_txn.v.written

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Extraction as in the flow's final report, which wrote 6_final.spef.
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $views/pcie_rp_txn.spef.extracted
write_spef $extracted

# ASAP7 ships one set of extraction rules, so the three corners that sign-off
# times get copies of the same extraction. Each copy says so in its header.
foreach corner {slow typical fast} {
  copy_with_header $extracted $views/pcie_rp_txn_$corner.spef // [list \
    "pcie_rp_txn parasitics for the $corner corner, written by scripts/handoff_layout.tcl" \
    "from $origin." \
    "ASAP7 has one set of extraction rules ([file tail $::env(RCX_RULES)]), so the slow," \
    "typical and fast files hold the same extraction."]
}
file delete $extracted

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
set written $views/pcie_rp_txn.lef.written
write_abstract_lef -bloat_occupied_layers $written
set input [open $written r]
set lef [read $input]
close $input
file delete $written

# write_abstract_lef covers the die on every metal and implant layer that
# holds a shape, but on no cut layer. The grid's via stacks run from M1 to M9,
# so every cut layer between two covered metal layers is covered as well.
set obstruction_start [string first "\n  OBS\n" $lef]
set obstruction_end   [string last "\n  END\nEND pcie_rp_txn" $lef]
if {$obstruction_start < 0 || $obstruction_end < $obstruction_start} {
  error "handoff_layout: the written LEF has no obstruction group"
}
set covered [regexp -all -inline {LAYER (\S+) ;} [string range $lef $obstruction_start $obstruction_end]]
set covered [lmap {match layer} $covered {set layer}]

set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below eq "NULL" || $above eq "NULL"} continue
  if {[$below getName] in $covered && [$above getName] in $covered} {
    lappend cuts [$layer getName]
  }
}
if {![llength $cuts]} {
  error "handoff_layout: no cut layer lies between the covered layers {$covered}"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  format %g [expr {double($value) / $micron}]
}]
set cover ""
foreach cut $cuts {
  append cover "\n    LAYER $cut ;\n     RECT  $outline ;"
}
set lef [string range $lef 0 $obstruction_end-1]$cover[string range $lef $obstruction_end end]

set output [open $views/pcie_rp_txn.lef w]
puts $output "# pcie_rp_txn abstract, written by scripts/handoff_layout.tcl (make handoff)"
puts $output "# from $::env(HANDOFF_RUN)'s final database."
puts -nonewline $output $lef
close $output

puts "handoff_layout: netlist, three parasitics files and the LEF abstract in $views"
puts "handoff_layout: cut layers added to the obstructions: $cuts"
