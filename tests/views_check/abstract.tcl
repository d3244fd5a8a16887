# Read-back of the abstract LEF: outline, pins against the netlist ports, obstructions

foreach name {TECH_LEF LEF PORTS FACTS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set failures 0
proc fail { text } {
  puts "FAIL: $text"
  incr ::failures
}

read_lef $::env(TECH_LEF)
read_lef -library $::env(LEF)
set master [[ord::get_db] findMaster vashka_src]
if { $master == "NULL" } {
  puts "FAIL: $::env(LEF) holds no macro vashka_src"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set facts [open $::env(FACTS) w]
puts $facts "size $width $height"
puts "info: macro vashka_src, class [$master getType], $width x $height um"

# Pins
set routing {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set expected {}
set fd [open $::env(PORTS)]
foreach line [split [string trim [read $fd]] "\n"] {
  lassign $line name direction
  dict set expected $name [string toupper $direction]
}
close $fd
dict set expected VDD INOUT
dict set expected VSS INOUT
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { ![dict exists $expected $name] } {
    fail "pin $name is not a port of the netlist"
    continue
  }
  if { [$mterm getIoType] != [dict get $expected $name] } {
    fail "pin $name is [$mterm getIoType], the netlist has [dict get $expected $name]"
  }
  if { $name in {VDD VSS} } {
    lappend supplies "$name [$mterm getSigType]"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $routing } {
        fail "pin $name has a shape on $layer"
      }
      puts $facts [join [list shape $name $layer [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] " "]
      incr shapes
    }
  }
  if { $shapes == 0 } {
    fail "pin $name has no shape"
  }
  dict unset expected $name
}
close $facts
foreach name [dict keys $expected] {
  fail "port $name has no pin in the LEF"
}
if { [lsort $supplies] != {{VDD POWER} {VSS GROUND}} } {
  fail "supply pins are [lsort $supplies], not VDD POWER and VSS GROUND"
}
puts "info: [llength [$master getMTerms]] pins, supplies: [lsort $supplies]"

# Obstructions
# M1 to M7 must be blocked over the whole outline.
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight] } {
    lappend blocked $layer
  }
  dict incr obstructions $layer
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { $layer ni $blocked } {
    fail "$layer is not blocked over the whole outline"
  }
}
puts "info: obstruction shapes by layer: $obstructions"

puts "result [expr { $failures ? "FAIL" : "PASS" }]"
