# =============================================================================
# check_handoff.tcl
# Block timing and pins that the abstracts are held to
# =============================================================================

set corner   $::env(CHECK_CORNER)
set database $::env(HANDOFF_DB)/6_final.odb
set views    $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
if {$corner ni {slow fast}} {
  error "check_handoff: CHECK_CORNER must be slow or fast, not '$corner'"
}
set parasitics $views/pcie_rp_txn_$corner.spef
foreach file [list $database $parasitics] {
  if {![file isfile $file]} {
    error "check_handoff: no $file"
  }
}

source scripts/view_timing.tcl

# -----------------------------------------------------------------------------
# Port paths of each interface
# -----------------------------------------------------------------------------

# A few ports of each interface, inputs then outputs.
set sampled {
  link        {rx_data[0] rx_data[255] rx_valid tx_ready}
              {tx_data[5] tx_data[200] tx_valid rx_ready}
  manager     {m_axi_rdata[0] m_axi_rdata[255] m_axi_bvalid m_axi_awready}
              {m_axi_wdata[78] m_axi_awaddr[40] m_axi_awvalid m_axi_rready}
  subordinate {s_axi_wdata[0] s_axi_araddr[20] s_axi_awvalid s_axi_rready}
              {s_axi_rdata[1] s_axi_rdata[48] s_axi_bvalid s_axi_awready}
  mailbox     {mbx_ready}
              {mbx_data[0] mbx_data[63] mbx_valid}
  register    {reg_wdata[0] reg_addr[5] reg_req reg_write}
              {reg_rdata[0] reg_rdata[31] reg_ack reg_err}
  scan        {scan_in[0] scan_in[2] scan_in[7]}
              {scan_out[0] scan_out[4] scan_out[7]}
}

set figures [open $work/check_$corner.timing w]
set report  $work/check_$corner.rpt
file delete $report

# Setup and hold against the edge at the clock pin, as Liberty gives them:
# the block's slack with the port's own arrival and the capture edge taken out.
foreach {interface inputs outputs} $sampled {
  foreach name $inputs {
    set port [get_ports $name]
    set row [list input $interface $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
          error "check_handoff: no $side path from a $edge at $name"
        }
        set end [lindex $ends 0]
        set path [$end path]
        set start [[$path start_path] arrival]
        set slack [$end slack]
        if {$side eq "max"} {
          set edge_time [[$end target_clk_edge] time]
          set period [[$end target_clk] period]
          lappend row [sta::time_sta_ui [expr {$edge_time + $period - $slack - $start}]]
        } else {
          lappend row [sta::time_sta_ui [expr {$start - $slack}]]
        }
        lappend row [get_full_name [$end pin]]
      }
    }
    puts $figures [join $row \t]
    report_checks -from $port -path_delay min_max -format full_clock_expanded -digits 2 >> $report
  }
  foreach name $outputs {
    set port [get_ports $name]
    # The resets reach some outputs too. Their paths are timed apart from the
    # clocked ones, which are the ones the Liberty arc from the clock gives.
    set row [list output $interface $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 10 \
          -endpoint_path_count 10]
        set clocked [lmap end $ends {
          if {[[[[$end path] start_path] pin] is_top_level_port]} continue
          set end
        }]
        if {![llength $clocked]} {
          error "check_handoff: no $side path from a register to a $edge at $name"
        }
        set end [lindex $clocked 0]
        lappend row [sta::time_sta_ui [$end data_arrival_time]] \
          [get_full_name [[[$end path] start_path] pin]]
      }
    }
    lappend row [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    puts $figures [join $row \t]
    report_checks -to $port -path_delay min_max -format full_clock_expanded -digits 2 >> $report
  }
}
close $figures

# -----------------------------------------------------------------------------
# Pins and outline of the routed database
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set output [open $work/check_pins.tsv w]
  set die [$block getDieArea]
  puts $output [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $micron] \t]
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $output [join [list pin [$port getName] [$port getSigType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
  # Layers of the grid and of the cells. Signal wires are not decoded, since
  # they lie on M2 to M7 inside the grid's span.
  set layers {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            dict set layers [$layer getName] 1
          }
          set cut [[$via getBottomLayer] getUpperLayer]
          dict set layers [$cut getName] 1
        } else {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[dict exists $layers master:[$master getName]]} continue
    dict set layers master:[$master getName] 1
    foreach box [$master getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    foreach terminal [$master getMTerms] {
      foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {![string match master:* $layer]} {
      puts $output [join [list layer $layer] \t]
    }
  }
  close $output
}

puts "check_handoff: $corner figures in $work"
