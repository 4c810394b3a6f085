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

# The D pins of the registers on a clock, which leaves out SI and SE of the
# scan flops.
proc must_register_d_pins {clock} {
  set found {}
  foreach pin [all_registers -clock [must_clocks $clock] -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend found $pin
    }
  }
  if {![llength $found]} { error "SDC: no register D pin on clock $clock" }
  return $found
}
