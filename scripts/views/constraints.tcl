# Constraints of one mode as OpenSTA reads them on the final database, written raw into WORK

foreach name {ODB SPEF SDC SLOW_LIB_FILES FAST_LIB_FILES OUT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if { ![file readable $file] } {
    puts "FAIL: $file not found"
    exit 1
  }
}

# Both corners are loaded, so that each reference register is the one nearest the mean
# arrival of its clock at the slow and the fast corner alike.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
source $::env(SDC)

write_sdc -no_timestamp $::env(OUT)
