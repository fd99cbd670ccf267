# =====================================================================
# picture.tcl   layout pictures from a DEF
# =====================================================================

source $::env(KIT_TCL)
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The views are drawn by the viewer's own event loop, which runs the
# proc once the window exists; outside it every display setting is lost.
proc save_views {} {
  set base  [file rootname $::env(PICTURE_PNG)]
  set width 600

  # Placement
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width ${base}.png

  # Power grid
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -width $width ${base}_grid.png

  # Placement density
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $width ${base}_density.png

  # Small copy for the documents. Cells are too small to be drawn at
  # this width, so the copy shows the density map.
  save_image -width 300 ${base}_small.png
}

gui::show save_views false
