# =============================================================================
# pins.tcl
# Port placement by interface and edge
# =============================================================================

# Spans are in um along the edge, measured from the die's south-west corner,
# as planned for the 270 x 108 um core. They scale with CORE_WIDTH and
# CORE_HEIGHT. Pins alternate between the two layers of their edge, each on
# its own tracks, in the port order of the bus (bit 0 first).
set pin_plan {
  {west  4.0   54.0   {rx_*}}
  {west  58.3  108.3  {tx_*}}
  {east  4.0   54.0   {m_axi_aw* m_axi_w* m_axi_b*}}
  {east  58.3  108.3  {m_axi_ar* m_axi_r*}}
  {south 4.0   36.0   {mbx_*}}
  {north 60.0  74.0   {scan_*}}
  {north 78.0  114.0  {s_axi_*}}
  {north 126.0 137.2  {cfg_rst_n cfg_clk rst_n clk}}
  {north 140.0 165.0  {reg_*}}
}

set edge_layers {
  west  {M4 M6}
  east  {M4 M6}
  north {M5 M7}
  south {M5 M7}
}

# Pin length into the die. It stays inside the die margin, clear of the
# core grid's straps.
set pin_depth 0.4

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set x_scale [expr {double($::env(CORE_WIDTH))  / 270.0}]
set y_scale [expr {double($::env(CORE_HEIGHT)) / 108.0}]

# -----------------------------------------------------------------------------
# Ports of each group, in bus order
# -----------------------------------------------------------------------------
proc group_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} { error "pins: no port matches {$patterns}" }
  return [lsort -dictionary $names]
}

# Track positions (um) of a layer across the edge, inside a span.
proc tracks_in_span {block layer edge from to} {
  set grid [$block findTrackGrid $layer]
  set dbu  [$block getDbUnitsPerMicron]
  if {$edge in {west east}} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set found {}
  foreach position $positions {
    set um [expr {double($position) / $dbu}]
    if {$um >= $from && $um <= $to} { lappend found $um }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set placed {}
foreach group $pin_plan {
  lassign $group edge from to patterns
  set scale [expr {$edge in {west east} ? $y_scale : $x_scale}]
  set from  [expr {$from * $scale}]
  set to    [expr {$to * $scale}]
  set names [group_ports $block $patterns]
  set layers [dict get $edge_layers $edge]

  # Split the group between the two layers and spread each share evenly.
  set first  {}
  set second {}
  set index  0
  foreach name $names {
    if {$index % 2 == 0} { lappend first $name } else { lappend second $name }
    incr index
  }

  foreach share [list $first $second] layer_name $layers {
    if {![llength $share]} continue
    set layer  [$tech findLayer $layer_name]
    set width  [expr {double([$layer getWidth]) / $dbu}]
    set tracks [tracks_in_span $block $layer $edge $from $to]
    set step   [expr {[llength $tracks] / [llength $share]}]
    if {$step < 2} {
      error "pins: [llength $share] pins of {$patterns} need two $layer_name tracks each, the span holds [llength $tracks]"
    }
    set offset [expr {$step / 2}]
    foreach name $share {
      set along [lindex $tracks $offset]
      incr offset $step
      switch $edge {
        west  { set location [list [expr {$pin_depth / 2}] $along]
                set size [list $pin_depth $width] }
        east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]
                set size [list $pin_depth $width] }
        south { set location [list $along [expr {$pin_depth / 2}]]
                set size [list $width $pin_depth] }
        north { set location [list $along [expr {$die_height - $pin_depth / 2}]]
                set size [list $width $pin_depth] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary
      lappend placed $name
    }
  }
}

# -----------------------------------------------------------------------------
# Every signal port placed exactly once
# -----------------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set count [llength [lsearch -all -exact $placed [$bterm getName]]]
  if {$count != 1} { lappend missing "[$bterm getName] ($count)" }
}
if {[llength $missing]} {
  error "pins: ports not placed exactly once: [lrange $missing 0 9]"
}
puts "pins: placed [llength $placed] ports"
