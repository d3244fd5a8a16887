# Writes a small picture of a layout for the README and the run records
# QT_QPA_PLATFORM=offscreen ODB=<database> PNG=<picture> openroad -no_init -no_splash -exit scripts/layout_picture.tcl
read_db $::env(ODB)
set ::picture $::env(PNG)
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  save_image -width 1200 $::picture
} false
