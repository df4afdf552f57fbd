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
close $metrics
puts "route: $markers router markers, $antenna_nets nets with antenna violations"
