# Abstract LEF and pin shapes of the final database, written raw into WORK for assemble.py

foreach name {ODB WORK} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL: $::env(ODB) holds no design"
  exit 1
}
set work $::env(WORK)

# Abstracts
# The occupied-layer abstract gives the pins and a full-outline blockage on every layer that
# holds a shape. The plain one keeps every shape, and only its M8 power straps are used.
write_abstract_lef -bloat_occupied_layers $work/abstract_occupied.lef
write_abstract_lef $work/abstract_shapes.lef

# Pin shapes
set out [open $work/pins.tsv w]
set die [$block getDieArea]
puts $out [join [list die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] "\t"]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] "\t"]
    }
  }
}
close $out
