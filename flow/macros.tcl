# =============================================================================
# macros.tcl
# Register file rows, channels and checks
# =============================================================================

# One line per macro: queue instance, bank, row, orientation, the planned x
# of its pair's west edge (um from the core's west edge at a 270 um core) and
# its slot in the pair. Pairs stand back to back, so the pin edges face out
# into 5 um channels. North macros are R0 or MY and south macros MX or R180,
# which turns the read data pins (the lowest 9 um in R0) towards the band.
set macro_plan {
  {u_mbx_q    0 south MX    40.00 0}
  {u_pdata_q  0 south R180  40.00 1}
  {u_pdata_q  1 south MX    66.72 0}
  {u_pdata_q  2 south R180  66.72 1}
  {u_pdata_q  3 south MX    93.44 0}
  {u_pdata_q  4 south R180  93.44 1}
  {u_phdr_q   0 south MX   150.00 0}
  {u_phdr_q   1 south R180 150.00 1}
  {u_phdr_q   2 south MX   181.64 0}
  {u_nphdr_q  0 south R180 181.64 1}
  {u_nphdr_q  1 south MX   213.28 0}
  {u_nphdr_q  2 south R180 213.28 1}
  {u_ohdr_q   0 north R0    40.00 0}
  {u_ohdr_q   1 north MY    40.00 1}
  {u_ohdr_q   2 north R0    66.72 0}
  {u_cdata_q  0 north R0   125.00 0}
  {u_cdata_q  1 north MY   125.00 1}
  {u_cdata_q  2 north R0   151.72 0}
  {u_cdata_q  3 north MY   151.72 1}
  {u_cdata_q  4 north R0   178.44 0}
  {u_cplhdr_q 0 north MY   178.44 1}
  {u_cplhdr_q 1 north R0   213.28 0}
  {u_cplhdr_q 2 north MY   213.28 1}
}

set queue_masters {
  u_mbx_q    fakeregfile_128x64
  u_pdata_q  fakeregfile_128x64
  u_cdata_q  fakeregfile_128x64
  u_phdr_q   fakeregfile_64x64
  u_nphdr_q  fakeregfile_64x64
  u_cplhdr_q fakeregfile_64x64
  u_ohdr_q   fakeregfile_64x64
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set row     [lindex [$block getRows] 0]
set site    [$row getSite]
set site_x  [$site getWidth]
set site_y  [$site getHeight]
set x_scale [expr {double($::env(CORE_WIDTH)) / 270.0}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# -----------------------------------------------------------------------------
# Macros by queue and bank, found by master and instance path
# -----------------------------------------------------------------------------
set found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set owner {}
  dict for {queue master_name} $queue_masters {
    if {[string first $queue $name] >= 0} { lappend owner $queue }
  }
  if {[llength $owner] != 1} {
    error "macros: $name belongs to [llength $owner] queues ($owner)"
  }
  set queue [lindex $owner 0]
  if {[$master getName] ne [dict get $queue_masters $queue]} {
    error "macros: $name is a [$master getName], $queue holds [dict get $queue_masters $queue]"
  }
  # the mailbox queue is one macro without a bank loop
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    if {$queue ne "u_mbx_q"} {
      error "macros: no bank index in $name"
    }
    set bank 0
  }
  if {[dict exists $found $queue,$bank]} {
    error "macros: $queue bank $bank appears twice"
  }
  dict set found $queue,$bank $inst
}
if {[dict size $found] != [llength $macro_plan]} {
  error "macros: found [dict size $found] macros, the plan places [llength $macro_plan]"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# x snaps to the site grid. The macro width (8.36 um) is no multiple of the
# site, so the second macro of a pair stands up to one site clear of the first.
# y starts on the row grid, flush with the south edge or as high as the rows
# allow in the north. place_macro then moves it by less than one M4 pitch so
# the pins land on M4 tracks, which mirrored macros otherwise miss by half a
# pitch.
set track_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
foreach entry $macro_plan {
  lassign $entry queue bank side orient anchor slot
  if {![dict exists $found $queue,$bank]} { error "macros: $queue bank $bank not found" }
  set inst   [dict get $found $queue,$bank]
  set master [$inst getMaster]
  set pair_x [expr {round($anchor * $x_scale * $dbu / $site_x) * $site_x}]
  set slot_x [expr {$slot * (([$master getWidth] + $site_x - 1) / $site_x) * $site_x}]
  set x [expr {[$core xMin] + $pair_x + $slot_x}]
  if {$side eq "south"} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMin] + (([$core dy] - [$master getHeight]) / $site_y) * $site_y}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {abs([[$inst getBBox] yMin] - $y) >= $track_pitch} {
    error "macros: [$inst getName] moved [expr {[[$inst getBBox] yMin] - $y}] dbu off its row"
  }
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Legality: inside the core, on the grid, apart, channels clear
# -----------------------------------------------------------------------------
set problems {}
set boxes {}
dict for {key inst} $found {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] lies outside the core"
  }
  set row_offset [expr {([$box yMin] - [$core yMin]) % $site_y}]
  if {([$box xMin] - [$core xMin]) % $site_x ||
      min($row_offset, $site_y - $row_offset) >= $track_pitch} {
    lappend problems "[$inst getName] is off the placement grid"
  }
  lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The pin edge is west in R0 and MX, east in MY and R180.
proc pin_channel {inst channel} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

foreach first $boxes {
  set inst [lindex $first 0]
  set lane [pin_channel $inst $channel]
  foreach second $boxes {
    set other [lindex $second 0]
    if {$inst eq $other} continue
    if {[overlaps [lrange $first 1 4] [lrange $second 1 4]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
    if {[overlaps $lane [lrange $second 1 4]]} {
      lappend problems "[$other getName] lies in the pin channel of [$inst getName]"
    }
  }
}
if {[llength $problems]} {
  error "macros: illegal placement\n  [join [lsort -unique $problems] "\n  "]"
}

# -----------------------------------------------------------------------------
# Soft blockages over the pin channels
# -----------------------------------------------------------------------------

# The global placer would fill the channels with logic and choke their
# mouths. Soft blockages keep it out, while repair and hold buffers can
# still be legalized there.
foreach entry $boxes {
  set inst [lindex $entry 0]
  lassign [pin_channel $inst $channel] x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
puts "macros: placed [dict size $found] macros with [dict size $found] pin channels"
