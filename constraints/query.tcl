# =============================================================================
# query.tcl
# Object lookups that stop on an empty match
# =============================================================================

# A pattern that matches nothing is an error here, not a warning, so a
# renamed port or cell cannot silently drop a constraint.

proc must_ports {args} {
  set filter {}
  if {[lindex $args 0] eq "-filter"} {
    set filter [lrange $args 0 1]
    set args [lrange $args 2 end]
  }
  set found [get_ports -quiet {*}$filter $args]
  if {![llength $found]} { error "SDC: no port matches {$args}" }
  return $found
}

proc must_clocks {args} {
  set found [get_clocks -quiet $args]
  if {![llength $found]} { error "SDC: no clock matches {$args}" }
  return $found
}

proc must_lib_cells {args} {
  set found [get_lib_cells -quiet $args]
  if {![llength $found]} { error "SDC: no library cell matches {$args}" }
  return $found
}
