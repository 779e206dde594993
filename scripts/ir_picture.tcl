# IR drop pictures of the top's rails

# Draw each rail's drop over the die from the estimate's solution, and
# write a small copy of each to doc/images/kantele_acl_ir_NET.png, which
# the documents show. VDD is drawn at its cells' M1 rails, the slice rail
# and VSS at M7, where the slices' current enters the top's grid. Each
# picture has its own scale, which its legend gives.
proc draw_ir_pictures {} {
  set images [file normalize [file join $::env(FLOW_SCRIPTS) .. doc images]]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop GridX 4
  gui::set_heatmap IRDrop GridY 4
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop Alpha 230
  gui::fit
  foreach {net layer} {VDD M1 VSS M7 VDD_SLICE M7} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    set full $::env(REPORTS_DIR)/ir_$net.png
    save_image -width 1600 $full
    set small [file join $images kantele_acl_ir_$net.png]
    exec convert $full -resize 640x -colors 64 $small
    puts "IR picture of $net at $layer: $small"
  }
}
gui::show draw_ir_pictures false
