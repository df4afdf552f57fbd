# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_corners
read_db $build/4_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use

# constraints with ideal clocks, and the wire models
read_flow_constraints
source $platform_dir/setRC.tcl
source $root/flow/layer_rc.tcl
set_layer_parasitics $corners

# Buffer every data port at its pin, so that each port that switches meets a buffer, and keep repair off the port
# nets so that no later step removes those buffers. The clock ports get their root buffers below.
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
set port_nets {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
  lappend port_nets [[$term getNet] getName]
}
set_dont_touch [get_nets $port_nets]
puts "port nets kept from repair: [llength $port_nets]"

# Copy each wide clock gate into one gate per local group of its registers, so that a gate adds one stage at the
# leaves instead of a tree of its own that the rest of the clock must wait for.
source [file join [file dirname [info script]] clock_gates.tcl]
set unclocked [unclocked_pins]
copy_clock_gates $clock_gate_cells $clock_gate_master $clock_gate_group_size $clock_gate_group_side
set_padding
detailed_placement

# Stop if a register lost its clock. The SRAMs' second ports are unclocked from the start.
if {[unclocked_pins] ne $unclocked} {
  error "clock gate copies left [expr {[llength [unclocked_pins]] - [llength $unclocked]}] clock pins without a clock"
}

# Find the frame-store port registers, those that drive an fs_* output and those that an fs_* input reaches. They take
# their clock early, because the 8.1 ns output budget leaves about 4 ns for the clock, the register and the pin.
set early {}
set early_ports [get_ports $clock_early_ports]
foreach pin [concat \
  [get_fanin -to [get_ports -quiet $early_ports -filter "direction == output"] -flat -startpoints_only] \
  [get_fanout -from [get_ports -quiet $early_ports -filter "direction == input"] -flat -endpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  # Keep the database's name, which escapes the brackets of a bus index, as the tree builder compares against it.
  if {[llength $cell] && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
    lappend early [[sta::sta_to_db_inst $cell] getName]
  }
}

# The SRAMs take their clock early too, because their read data leaves on the falling edge and crosses the halo to
# its registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend early [$inst getName]
  }
}
set early [lsort -unique $early]
puts "early registers and SRAMs: [llength $early]"

# The branches part where the column crosses the spine, under the clock pin and midway between the SRAM rows.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south 0
set north [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set south [expr {max($south, [$box yMax])}]
  } else {
    set north [expr {min($north, [$box yMin])}]
  }
}

# Build each clock tree level by level from the registers up.
foreach port $clock_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $clock_root_inset), [$die xMax] / double($dbu) - $clock_root_inset)}]
  set top [list $x [expr {($south + $north) / 2.0 / $dbu}]]
  puts "$port: [build_clock_tree $port $clock_leaf_level $clock_levels $early $top] clock buffers"
}

# Repeat the long nets of the upper levels, with as many repeaters on every net of a level. ring_clk's top point lies
# at its pin on the west edge, and in cts_10 its top nets ran 2,189 um east and broke the 0.75 ns slew limit at ss.
puts "clock repeaters: [repeat_clock_nets $clock_ports $clock_repeat_length $clock_root_buffer]"

# Buffer each clock at its pin once the tree stands, so that the port drives one short stub and the root buffer
# drives the trunk to the top level.
foreach port $clock_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $clock_root_inset), [$die xMax] / double($dbu) - $clock_root_inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $clock_root_inset), [$die yMax] / double($dbu) - $clock_root_inset)}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets $port] -location [list $x $y] -buffer_name ${port}_root_buffer -net_name ${port}_root
}

# Stop on an instance that shares its name with a net, since Yosys refuses such a netlist.
set clashes [lmap inst [$block getInsts] {expr {[$block findNet [$inst getName]] ne "NULL" ? [$inst getName] : [continue]}}]
if {[llength $clashes]} {
  error "[llength $clashes] instances share their names with nets, such as [lrange $clashes 0 4]"
}

# legalize the clock buffers
set_padding
detailed_placement

# Time the clocks as built: the constraints propagate them once clock_tree_built is set.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Delay the early branches of each tree to the latest register at ss, and legalize the delay cells. Strengthen the
# cells that drive slow clock pins before the delays as well, because a cell strengthened or copied after them moves
# the arrivals that they were set for.
foreach port $clock_ports {
  puts "$port: [strengthen_clock_cells $port $clock_weak_families $clock_pin_slew] cells on stronger masters"
  puts "$port: [balance_clock_tree $port $early $clock_early_target $clock_delay_cells $clock_weak_families $clock_balance_step $clock_balance_tolerance $clock_balance_slew] delay cells"
  puts "$port: [strengthen_clock_cells $port $clock_weak_families $clock_pin_slew] cells on stronger masters"
}
set_padding
detailed_placement

# Fix the clock cells where they stand, because the weak ones slow by up to 0.2 ns at ss when the legalization after
# repair moves them 25 um.
foreach port $clock_ports {
  foreach inst [dict get [clock_tree $port] order] {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew_before_repair.txt
report_checks -corner [lindex $corners 0] -to [get_ports fs_req_valid] -format full_clock_expanded -digits 3 > $reports/cts_port_path_before_repair.txt
report_worst_slack -max > $reports/cts_before_repair.txt
report_worst_slack -min >> $reports/cts_before_repair.txt
report_tns >> $reports/cts_before_repair.txt
puts [read [open $reports/cts_before_repair.txt]]

# Repair slew and capacitance, then setup, then hold at both corners with a margin.
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin

# place the repair cells
set_padding
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Connect the supplies of the new cells, and fail on any supply pin off the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/5_cts.odb

# timing at both corners with OCV and uncertainty
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -digits 3 > $reports/cts_hold_$corner.txt
}
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
write_stage_metrics cts
