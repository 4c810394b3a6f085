# =============================================================================
# layout_image.tcl
# Picture of the block, units in colour
# =============================================================================

# Run in 'openroad -gui' with QT_QPA_PLATFORM=offscreen; LAYOUT_DB names the
# database and LAYOUT_IMAGE the picture.
read_db $::env(LAYOUT_DB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# A routed database is drawn with its signal wires above the cells.
if {[info exists ::env(LAYOUT_ROUTING)] && $::env(LAYOUT_ROUTING)} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
}

# units by highlight group, macros stay in their own colour
set units {
  u_rx_port    0
  u_rx_parse   0
  u_tx_build   1
  u_order_point 2
  u_axi_write_port 2
  u_read_issue 3
  u_axi_read_port 3
  u_cpl_build  4
  u_mmio       5
  u_reg_file   6
  u_reg_port   6
  u_mbx_port   7
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name ./] 0]
  if {[dict exists $units $unit]} {
    gui::highlight_inst $name [dict get $units $unit]
    dict incr counts $unit
  }
}
dict for {unit count} $counts {
  puts "layout_image: $unit $count cells"
}

# the whole die, 1,000 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} {
  error "layout_image: no picture written"
}
