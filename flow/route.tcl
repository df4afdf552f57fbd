# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_corners
read_db $build/6_1_trunks.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
source $root/flow/layer_rc.tcl
set_layer_parasitics $corners

# Put in the diodes of the antenna probe (flow/route_probe.tcl), which routes the signals for the router's first
# iterations in a session of its own and places diodes for the antennas of those wires. A diode on a net that stands
# routed here, a clock trunk, is left out, since the router would take the trunk whole onto the signal layers again.
file delete $build/route_probe_diodes.txt
exec [info nameofexecutable] -no_init -exit -threads $threads $root/flow/route_probe.tcl >@ stdout 2>@ stderr
set placed 0
set left_out {}
foreach line [split [string trim [read [open $build/route_probe_diodes.txt]]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master x y orient net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "route: the probe's diode $name names net $net_name, which is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    lappend left_out $net_name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "route: cannot create the probe's diode $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set pins [lmap pin [$inst getITerms] {expr {[[$pin getMTerm] getSigType] eq "SIGNAL" ? $pin : [continue]}}]
  if {[llength $pins] != 1} {
    error "route: $master has [llength $pins] signal pins, not one"
  }
  # Port nets are kept from repair (the tree stage); open one for the connection and keep it again.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [lindex $pins 0] connect $net
  $net setDoNotTouch $kept
  incr placed
}
puts "route: $placed probe diodes placed, [llength $left_out] left out on routed nets ([lsort -unique $left_out])"
# The probe legalized its diodes on the same placement; stop if they do not stand legal here.
check_placement -verbose
global_connect

# Route signals on met1 to met4 along the global guides. The clock trunks stand routed on met3 and met4 from the
# stage before, and the router keeps their wires but where it must mend a marker. The reserved met4 tracks are
# obstructions in the database, so the router leaves them empty.
set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter $route_iterations -or_seed $route_seed \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Count the antenna violations on the routed wires. The ECO stage repairs them together with timing, because each
# repair that changes nets costs the router about a whole route on this design.
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
write_db $build/6_route.odb

# router markers left
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/route_drc.rpt]]]
}
set metrics [open $reports/route_metrics.txt w]
puts $metrics "router_markers $markers"
puts $metrics "antenna_nets $antenna_nets"
puts $metrics "probe_diodes_placed $placed"
puts $metrics "probe_diodes_left_out [llength $left_out]"
close $metrics
puts "route: $markers router markers, $antenna_nets nets with antenna violations"
