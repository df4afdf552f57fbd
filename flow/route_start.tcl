# Detailed routing, in two sessions so that a stopped run keeps what the first one routed. ROUTE_PART=start holds the
# clock trunks, runs the router's iterations 0 to $route_start_iterations and writes 6_route_start.odb with the trunks
# still held. ROUTE_PART=finish reads that database, whose wires the router keeps and mends, runs iterations 0 to
# $route_iterations on it, gives the trunks back, and writes 6_route.odb.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_corners
# The first session ends after iteration 5, about two hours on 12 threads on the machine of route_20, where route_20
# stood at 10,505 violations.
set route_start_iterations 5
# Hold the clock trunks, which the stage before routed alone on met3 and met4, as special wiring while the signals
# route: the router rips up a regular net wherever it mends a marker, and route_18's route took 81 of the 267 trunks
# onto met1 and met2 so, in 256 pieces (rule a), where the trunk stage had left none (runs/route18.rst).
set part $::env(ROUTE_PART)
if {$part eq "start"} {
  exec [info nameofexecutable] -python -no_splash -no_init -exit $root/flow/hold_trunks.py $build/6_1_trunks.odb \
    $build/6_1_held.odb $build/route_held.txt >@ stdout 2>@ stderr
  read_db $build/6_1_held.odb
  file delete $build/6_1_held.odb
  set end_iteration $route_start_iterations
  set drc_report $reports/route_start_drc.rpt
} elseif {$part eq "finish"} {
  read_db $build/6_route_start.odb
  set end_iteration $route_iterations
  set drc_report $reports/route_drc.rpt
} else {
  error "route: ROUTE_PART is $part, not start or finish"
}
set block [ord::get_db_block]
source $root/flow/clock_trunks.tcl
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
source $root/flow/layer_rc.tcl
set_layer_parasitics $corners

# Route signals on met1 to met4 along the global guides, around the held trunks. The reserved met4 tracks are
# obstructions in the database, so the router leaves them empty.
set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter $end_iteration -or_seed $route_seed \
  -output_drc $drc_report -drc_report_iter_step 1 -verbose 1

if {$part eq "start"} {
  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  }
  write_db $build/6_route_start.odb
  puts "route: first session ended after iteration $end_iteration with $markers router markers"
  exit
}

# Give the trunks their routed wires back.
puts "route: [release_trunks $block $build/route_held.txt] clock trunks released"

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
close $metrics
puts "route: $markers router markers, $antenna_nets nets with antenna violations"
