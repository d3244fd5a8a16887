# Writes a small picture of a layout for the README and the run records
# QT_QPA_PLATFORM=offscreen ODB=<database> PNG=<picture> openroad -no_init -no_splash -exit scripts/layout_picture.tcl
# MARK can name a file whose lines begin with instance names, such as an ECO's list of added cells.
# The other standard cells are then hidden, so that the marked ones, a few pixels each, stand out
# in their highlight colour beside the macros.
read_db $::env(ODB)
set ::picture $::env(PNG)
set ::marked {}
if { [info exists ::env(MARK)] } {
  set file [open $::env(MARK)]
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] != "" && ![string match "#*" $line] } {
      lappend ::marked [lindex $line 0]
    }
  }
  close $file
}
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  foreach name $::marked {
    select -type Inst -name $name -highlight 0
  }
  if { $::marked != {} } {
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
  save_image -width 1200 $::picture
} false
