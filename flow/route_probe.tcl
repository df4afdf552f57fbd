# Antenna probe of the route stage, in an OpenROAD session of its own: route the signals for the router's first
# iterations, read the antennas on those wires, place diodes for them as the ECO stage does, and list the diodes, which
# flow/route.tcl then puts into the unrouted database before the real route. The probe writes no database.
#
# The antenna nets of the routed wires are not in the global routes: in route_17, 80 of the 106 nets that broke the
# rule on met3 had no met4 in their guides, because the detailed router took part of a met3 run on met4 and the gate's
# met3 piece lost the driver's diffusion credit (runs/route17.rst). The early iterations of the router show where it
# does so, and a diode placed before the route costs the router nothing more, while each ECO round that adds diodes
# to routed nets reroutes them whole and took 12 to 84 minutes in signoff_route17.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
# Route for iterations 0 to 3. In route_9 the violations fell from 48,723 to 19,431 in iteration 3, where the router
# starts to take detours around its markers.
set route_probe_iterations 3

set_thread_count $threads
read_corners
read_db $build/6_1_trunks.odb
set block [ord::get_db_block]
set_dont_use $dont_use

set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}

set start [clock seconds]
set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter $route_probe_iterations -or_seed $route_seed \
  -output_drc $reports/route_probe_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/route_probe_antennas.txt]

# Place diodes for them, the port nets opened for it, and legalize the diodes with every other cell locked.
set kept_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $kept_nets {
  $net setDoNotTouch 0
}
repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin -diode_only
foreach net $kept_nets {
  $net setDoNotTouch 1
}
legalize_diodes $standing
check_placement -verbose

# List each new diode with its master, place, orientation and net.
set list [open $build/route_probe_diodes.txt w]
set diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} continue
  if {[$inst getMaster] ne [[ord::get_db] findMaster $diode_cell]} {
    error "route probe: repair added [$inst getName], a [[$inst getMaster] getName], which is no diode"
  }
  set nets [lmap pin [$inst getITerms] {
    expr {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" ? [[$pin getNet] getName] : [continue]}
  }]
  if {[llength $nets] != 1} {
    error "route probe: diode [$inst getName] is on [llength $nets] signal nets"
  }
  lassign [$inst getLocation] x y
  puts $list [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [lindex $nets 0]]
  incr diodes
}
close $list

set metrics [open $reports/route_probe_metrics.txt w]
puts $metrics "probe_iterations [expr {$route_probe_iterations + 1}]"
puts $metrics "probe_antenna_nets $antenna_nets"
puts $metrics "probe_diodes $diodes"
puts $metrics [format "probe_minutes %.1f" [expr {([clock seconds] - $start) / 60.0}]]
close $metrics
puts "route probe: $antenna_nets antenna nets after iterations 0 to $route_probe_iterations, $diodes diodes"
