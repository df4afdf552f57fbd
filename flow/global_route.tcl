# Global routing and antenna repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_corners
read_db $build/5_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
source $root/flow/layer_rc.tcl
set_layer_parasitics $corners

# Route signals on met1 to met4, and clock nets on met3 and met4 only (rule a).
set_routing_layers -signal $signal_layers
source $rules_dir/clock_routing.tcl

# Block met4 in a strip beside each long SRAM edge. Where a free met4 track ran just outside the edge, the detailed
# router reached the SRAM's met4 edge pins by a met4 jog that broke the 0.4 um spacing to the SRAM's own shapes,
# and 226 such markers stayed through the last eight iterations of a trial route. Where a blocked track ran there, it
# put a via on the pin, which is clean. The strip keeps that via's met4 pad the spacing clear.
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set near [expr {round($macro_edge_strip_clearance * $dbu)}]
set far [expr {$near + round($macro_edge_strip_width * $dbu)}]
set edge_strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $met4 [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]
  odb::dbObstruction_create $block $met4 [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]
  incr edge_strips 2
}
puts "groute: $edge_strips met4 strips beside SRAM edges"

# Hold back 25% of met1, 15% of met2 and 5% of met4 for pin access and detours. With 5% on met1 and met2, global
# routing had no overflow but filled met1 where the cells' pins left no room, and detailed routing ended its first
# iteration with 105,918 violations, most of them met1 shorts. With 30% and 20%, overflow stayed in the spine beside
# the gap between band 0 and band 1. Met3 keeps all its tracks: with 5% held back, route_20 ended 50 rounds with two
# spine gcells at x = 1194 um one horizontal track over, stuck there from round 30.
set layer_adjustments {met1 0.25 met2 0.15 met3 0.0 met4 0.05}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the tree's non-default rules off the clock nets. With overflow left after its rounds, the router drops them a
# few nets at a time and starts all its rounds again, which kept a congested trial going past 100 rounds.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route, and stop on any overflow that remains. A congestion report every ten rounds shows whether it converges.
set congestion_rounds 50
global_route -congestion_iterations $congestion_rounds -congestion_report_file $reports/groute_congestion.rpt \
  -congestion_report_iter_step 10 -verbose
write_db $build/6_1_groute_first.odb

# timing with the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.txt
report_worst_slack -min >> $reports/groute_before_repair.txt
report_tns >> $reports/groute_before_repair.txt
puts [read [open $reports/groute_before_repair.txt]]

# Repair what the routed wires broke, and route the changed nets again. Let legalization move a cell far: repair
# puts buffers of long nets along their straight line, which may cross an SRAM. Repair setup to 0.3 ns, about three
# standard deviations of the estimate's optimism against the extraction of route_13 above its mean; the via
# capacitance that an estimate lacks made the worst endpoint 0.53 ns optimistic even so (runs/rc_calibration.rst).
set groute_setup_margin 0.3
# Repair slew to a margin of 20%. On the 578 pins of route_15 over the slew limit at sign-off, the extracted slew
# stood 1.13 times the global route's estimate at the median and 1.21 times at the upper quartile, and 504 of them
# were estimated over 0.6 ns (trial ant16).
set groute_slew_margin 20
proc repair_routed {round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::groute_slew_margin
  repair_timing -setup -setup_margin $::groute_setup_margin -sequence unbuffer,sizeup,swap,buffer -max_passes $::setup_repair_passes
  repair_timing -hold -hold_margin $::hold_margin
  set_padding
  detailed_placement -max_displacement {1000 160}
  global_route -end_incremental -congestion_report_file $::reports/groute_incremental_congestion_$round.rpt
}

# Repair antennas with diodes, the SRAM inputs too, whose run-time LEF gives each an antenna gate area. Diodes beside
# the SRAM pins stand on the row strips inside the halos. The port nets are opened for the repair and kept again after
# it, so that their buffers stay. Jumpers are left out: in groute_25 the repair put in 720 jumpers and its check then
# read 2 nets, while the routed wires of route_16 broke the rule on 169, because the detailed router only weighs a
# jumper's guide as a cost and may take the span on the lower layer again. A diode stands beside its gate whatever
# route the detailed router takes.
proc repair_routed_antennas {} {
  set kept_nets [lmap net [[ord::get_db_block] getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  repair_antennas $::diode_cell -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin -diode_only
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }

  # Legalize again with the padding of rule b, which the repair's own placement of the diodes leaves out.
  set_padding
  detailed_placement
}

# Repair, then repair the antennas. The diodes load long nets, and broke the slew limit on 720 pins in a trial, so
# repair once more and mend the antennas that this leaves. The diodes of that last antenna repair left 111 pins over
# the slew limit in route_15, 65 of them diodes' own pins, so repair slew and capacitance once more after it.
repair_routed 1
repair_routed_antennas
repair_routed 2
repair_routed_antennas
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $groute_slew_margin
set_padding
detailed_placement -max_displacement {1000 160}
global_route -end_incremental -congestion_report_file $reports/groute_incremental_congestion_3.rpt
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.txt

# Connect the supplies of the new cells.
global_connect
write_db $build/6_1_groute.odb

# timing at both corners with the global routes
estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/groute_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -digits 3 > $reports/groute_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
write_stage_metrics groute
