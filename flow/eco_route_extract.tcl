# =============================================================================
# eco_route_extract.tcl
# Extraction session for the ECO stage
# =============================================================================

set extract_start [clock milliseconds]

# RCX reorders the wires of every net it extracts, so it runs on a copy of
# the database in this session and never in the one that writes the result.
read_db $::env(ECO_EXTRACT_DB)

# Via resistance
# The technology LEF has none, so the platform's RC table gives it in
# kilo-ohms per cut, as in the flow's own ECO step.
set via_count 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      puts "eco_route_extract: FAIL no layer $via in the technology"
      exit 1
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr via_count
  }
}
close $rc_file
if {$via_count == 0} {
  puts "eco_route_extract: FAIL no via resistance in the platform's RC table"
  exit 1
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)

set status_file [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status_file] -> peak_kb
close $status_file
puts [format "eco_route_extract: %.1f s, peak memory %.2f GB" \
        [expr {([clock milliseconds] - $extract_start) / 1000.0}] [expr {$peak_kb / 1048576.0}]]
