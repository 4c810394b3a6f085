# =============================================================================
# layout_image.tcl
# Picture of the block, units in colour
# =============================================================================

# Run in 'openroad -gui' with QT_QPA_PLATFORM=offscreen; LAYOUT_DB names the
# database and LAYOUT_IMAGE the picture. LAYOUT_ROUTING=1 adds the signal
# wires, and LAYOUT_FLOORPLAN=1 shows the macros and the pins by edge instead.
# LAYOUT_ECO=1 draws the cells of a netlist ECO (prefix eco_, and the
# registers that LAYOUT_ECO_REGISTERS names by pattern) in red over the rest
# of u_reg_file, around the change only.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set floorplan [expr {[info exists ::env(LAYOUT_FLOORPLAN)] && $::env(LAYOUT_FLOORPLAN)}]

# -----------------------------------------------------------------------------
# Display controls
# -----------------------------------------------------------------------------

# Pin markers and macro obstructions stay hidden once every control has been
# switched off, so the floorplan starts from the GUI's defaults and removes
# wires, grid, tracks, blockages and physical cells. Of the macro layers only
# M4 is kept, which draws the obstructions in one neutral colour, and the
# pins lie on M4 to M7.
if {$floorplan} {
  foreach control {"Shape Types/Routing/*" "Shape Types/Special Routing/*" "Nets/Power" "Nets/Ground"
                   "Tracks/*" "Blockages/*" "Instances/Physical/*"} {
    gui::set_display_controls $control visible false
  }
  foreach layer {M1 M2 M3 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}

# A routed database is drawn with its signal wires above the cells.
if {[info exists ::env(LAYOUT_ROUTING)] && $::env(LAYOUT_ROUTING)} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
}

# -----------------------------------------------------------------------------
# Units by highlight group, macros in their own colour
# -----------------------------------------------------------------------------
set units {
  u_rx_port        0
  u_rx_parse       0
  u_tx_build       1
  u_order_point    2
  u_axi_write_port 2
  u_read_issue     3
  u_axi_read_port  3
  u_cpl_build      4
  u_mmio           5
  u_reg_file       6
  u_reg_port       6
  u_mbx_port       7
}
set eco [expr {[info exists ::env(LAYOUT_ECO)] && $::env(LAYOUT_ECO)}]
set eco_registers [expr {[info exists ::env(LAYOUT_ECO_REGISTERS)] ? $::env(LAYOUT_ECO_REGISTERS) : ""}]
set eco_box {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [lindex [split $name ./] 0]
  if {$eco} {
    set changed [string match eco_* $name]
    foreach pattern $eco_registers {
      if {[string match $pattern $name]} { set changed 1 }
    }
    if {$changed} {
      gui::highlight_inst $name 4
      dict incr counts eco
      set box [$inst getBBox]
      if {$eco_box eq ""} {
        set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $eco_box x0 y0 x1 y1
        set eco_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    } elseif {$unit eq "u_reg_file"} {
      gui::highlight_inst $name 5
      dict incr counts $unit
    }
  } elseif {[dict exists $units $unit]} {
    gui::highlight_inst $name [dict get $units $unit]
    dict incr counts $unit
  }
}
dict for {unit count} $counts {
  puts "layout_image: $unit $count cells"
}
if {$eco && $eco_box eq ""} {
  error "layout_image: no ECO cell in the database"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
lassign $die_box die_x0 die_y0 die_x1 die_y1

# -----------------------------------------------------------------------------
# Pin groups, named outside their edge
# -----------------------------------------------------------------------------
if {$floorplan} {
  set pin_groups {
    rx          {rx_*}
    tx          {tx_*}
    "AXI write" {m_axi_aw* m_axi_w* m_axi_b*}
    "AXI read"  {m_axi_ar* m_axi_r*}
    mbx         {mbx_*}
    scan        {scan_*}
    s_axi       {s_axi_*}
    clocks      {cfg_rst_n cfg_clk rst_n clk}
    reg         {reg_*}
  }

  # Labels stand clear of the pin markers, which reach about 7 um out.
  set label_gap 9.0
  dict for {label patterns} $pin_groups {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          break
        }
      }
    }
    if {![llength $xs]} {
      error "layout_image: no port matches {$patterns}"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    if {[lindex $xs end] < $die_x0 + 1} {
      gui::add_label [expr {$die_x0 - $label_gap}] $y $label "right center" white 11
    } elseif {[lindex $xs 0] > $die_x1 - 1} {
      gui::add_label [expr {$die_x1 + $label_gap}] $y $label "left center" white 11
    } elseif {[lindex $ys 0] > $die_y1 - 1} {
      gui::add_label $x [expr {$die_y1 + $label_gap}] $label "bottom center" white 11
    } else {
      gui::add_label $x [expr {$die_y0 - $label_gap}] $label "top center" white 11
    }
  }
}

# -----------------------------------------------------------------------------
# Legend of the units under the die
# -----------------------------------------------------------------------------

# The colours are the GUI's highlight colours in group order. Entries are
# spaced by an estimate of 2.4 um a character at this scale, and 10 um apart.
if {$floorplan} {
  set colors {green yellow cyan magenta red dark_green dark_magenta blue}
  set x $die_x0
  foreach group {0 1 2 3 4 5 6 7} {
    set names {}
    dict for {unit index} $units {
      if {$index == $group} { lappend names [string range $unit 2 end] }
    }
    set text [join $names ", "]
    gui::add_label $x [expr {$die_y0 - 26}] $text "left center" [lindex $colors $group] 10
    set x [expr {$x + 2.4 * [string length $text] + 10}]
  }
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The whole die, 1,000 pixels wide, or 1,200 with room for the pin labels
if {$floorplan} {
  set area [list [expr {$die_x0 - 40}] [expr {$die_y0 - 32}] [expr {$die_x1 + 40}] [expr {$die_y1 + 18}]]
  set width 1200
} elseif {$eco} {
  lassign $eco_box x0 y0 x1 y1
  set area [list [expr {max($die_x0, double($x0) / $dbu - 10)}] [expr {max($die_y0, double($y0) / $dbu - 10)}] \
                 [expr {min($die_x1, double($x1) / $dbu + 10)}] [expr {min($die_y1, double($y1) / $dbu + 10)}]]
  set width 600
} else {
  set area $die_box
  set width 1000
}
save_image -area $area -width $width $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} {
  error "layout_image: no picture written"
}
