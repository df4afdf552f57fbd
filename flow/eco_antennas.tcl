# Antenna repair on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Repair the antennas that the router's wires break, with diodes beside the gates. The port nets are opened for the
# repair and kept again after it, and the cells that stood before are locked while the diodes are legalized.
set kept_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
set violations [check_antennas]
if {$violations} {
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  set standing [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  legalize_diodes $standing
  check_placement -verbose
}

# database and count
write_db $::env(ANTENNA_OUT)
set count [open $::env(ANTENNA_COUNT) w]
puts $count $violations
close $count
puts "eco_antennas: $violations nets repaired"
