# =============================================================================
# layout_image.tcl
# Picture of the placed block, units in colour
# =============================================================================

# Run in 'openroad -gui' with QT_QPA_PLATFORM=offscreen; LAYOUT_DB names the
# database and LAYOUT_IMAGE the picture.
read_db $::env(LAYOUT_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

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

save_image -resolution 0.25 $::env(LAYOUT_IMAGE)
