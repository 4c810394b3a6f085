# =============================================================================
# handoff_liberty.tcl
# Timing model of the block at one corner, func mode
# =============================================================================

set corner   $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)/6_final.odb
set views    $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
if {$corner ni {slow fast}} {
  error "handoff_liberty: HANDOFF_CORNER must be slow or fast, not '$corner'"
}
if {![file isfile $database]} {
  error "handoff_liberty: no database $database"
}
set parasitics $views/pcie_rp_txn_$corner.spef
if {![file isfile $parasitics]} {
  error "handoff_liberty: no parasitics $parasitics (handoff_layout.tcl writes them first)"
}

source scripts/view_timing.tcl

# -----------------------------------------------------------------------------
# Port timing with and without derates and uncertainty
# -----------------------------------------------------------------------------

# write_timing_model leaves out the derates and the clock uncertainty, so
# every figure of the model is corrected afterwards by the difference that
# they make here (handoff_liberty.py).
set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    continue
  } elseif {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}

set measured [open $work/pcie_rp_txn_$corner.timing w]

# Liberty names a clock by its pin, so clocks are named by their port here.
foreach clock [all_clocks] {
  puts $measured [join [list period [get_full_name [lindex [$clock sources] 0]] [get_property $clock period]] \t]
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $measured [join [list die [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]] \t]

# Ports whose paths end or start at a register file, with the typical-only
# views under their figures. Inputs that also reach an output (the resets,
# through the port enables) take their setup and hold from register paths.
# Hold is false from them, so an output's early arrival is a clocked one.
set through {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set far [get_fanout -from $port -endpoints_only -flat]
  } elseif {$direction eq "output"} {
    set far [get_fanin -to $port -startpoints_only -flat]
  } else {
    continue
  }
  foreach pin $far {
    if {[$pin is_top_level_port]} {
      if {$direction eq "input" && $pin ne [sta::get_port_pin $port]} {
        dict lappend through [get_full_name $port] [get_full_name $pin]
      }
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      puts $measured [join [list macro [get_full_name $port] [get_full_name $pin]] \t]
    }
  }
}

proc worst_to_registers {port edge side} {
  set ends [find_timing_paths -${edge}_from $port -to [all_registers] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return {inf inf}
  }
  return [list [sta::time_sta_ui [[lindex $ends 0] slack]] \
    [get_property [sta::get_port_pin $port] arrival_${side}_$edge]]
}

proc measure {state} {
  global measured inputs outputs through
  foreach port $inputs {
    set name [get_full_name $port]
    set pin  [sta::get_port_pin $port]
    set row  [list input $name $state]
    foreach side {max min} {
      foreach edge {rise fall} {
        if {[dict exists $through $name]} {
          lassign [worst_to_registers $port $edge $side] slack arrival
        } else {
          set slack   [get_property $pin slack_${side}_$edge]
          set arrival [get_property $pin arrival_${side}_$edge]
        }
        lappend row $slack $arrival
      }
    }
    puts $measured [join $row \t]
  }
  foreach port $outputs {
    set pin [sta::get_port_pin $port]
    set row [list output [get_full_name $port] $state]
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend row [get_property $pin arrival_${side}_$edge]
      }
    }
    puts $measured [join $row \t]
  }
  # Sign-off bounds only the longest of these paths, since hold is false
  # from an asynchronous reset.
  dict for {name reached} $through {
    foreach output $reached {
      set row [list through $name $output $state]
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_ports $name] -${edge}_to [get_ports $output] \
          -path_delay max -group_path_count 1]
        if {![llength $ends]} {
          error "handoff_liberty: no path from $name to $edge at $output"
        }
        set path [[lindex $ends 0] path]
        lappend row [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
      }
      puts $measured [join $row \t]
    }
  }
  foreach clock [all_clocks] {
    set pins [all_registers -clock [get_name $clock] -clock_pins]
    set row [list clock [get_full_name [lindex [$clock sources] 0]] $state]
    foreach {side pick} {min min max max} {
      foreach edge {rise fall} {
        set times {}
        foreach pin $pins {
          set time [get_property $pin arrival_${side}_$edge]
          if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
          }
        }
        if {![llength $times]} {
          error "handoff_liberty: no clock arrival at the registers of [get_name $clock]"
        }
        lappend row [tcl::mathfunc::$pick {*}$times]
      }
    }
    puts $measured [join $row \t]
  }
}

measure signoff

unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
measure nominal

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# Slews take no derate, so one measurement serves both states.
foreach port $outputs {
  set pin [sta::get_port_pin $port]
  set row [list slew [get_full_name $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend row [get_property $pin slew_${side}_$edge]
    }
  }
  puts $measured [join $row \t]
}

# The model's output tables are indexed by the load outside the block, so the
# SDC's port load is taken off first, or it would count twice. The parasitics
# are read again because the timer keeps each net's reduced model from the
# SDC's arrival queries, which the new load would not reach.
foreach port $outputs {
  puts $measured [join [list load [get_full_name $port] \
    [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]] \t]
}
close $measured
set_load 0 $outputs
read_spef $parasitics

write_timing_model -library_name pcie_rp_txn_$corner -cell_name pcie_rp_txn \
  $work/pcie_rp_txn_$corner.model

puts "handoff_liberty: $corner model and its measured port timing in $work"
