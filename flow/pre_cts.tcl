# =============================================================================
# pre_cts.tcl
# Clock wire parasitics and macro clock pins for the tree builder
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree's trunks
# run on M5 at about 19, so the builder would over-buffer the 1 GHz tree.
set_wire_rc -clock -layer M5

# The tree builder puts the register files (all clocked by clk) on a macro tree of their own,
# balanced apart from the registers that they exchange data with. Their clock
# pins leave the clock net here and join a leaf of the register tree in
# post_cts.tcl.
set macro_clock_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "pre_cts: macro [$inst getName] has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"
        || [lsearch -exact [lmap port [$net getBTerms] {$port getName}] clk] < 0} {
      error "pre_cts: [$inst getName]/$pin_name is not on the net of port clk"
    }
    $iterm disconnect
    incr macro_clock_count
  }
}
if {$macro_clock_count == 0} {
  error "pre_cts: no macro clock pins found"
}
puts "pre_cts: $macro_clock_count macro clock pins taken off the tree builder's net"
