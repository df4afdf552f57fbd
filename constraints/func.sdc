# Ifrane-BVE functional mode

# main clock, shared with the memory fabric
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# clocks as built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, which closes the scan path and the raw-reset bypass.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their only timing view is typical.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Limit every slew to 0.75 ns, which also holds the SRAM inputs, whose view's 0.04 ns limit no cell meets at ss.
set_max_transition 0.75 [current_design]

# Count every port budget from the clock at the block's pin, as the specification's limits do, so that the delays
# take no reference pin and the clock tree's insertion delay to the port registers is spent from them.

# frame-store port on clk, budgets from the clock pin
set fs_inputs [get_ports {fs_req_ready fs_rsp_valid fs_rsp_tag[*] fs_rsp_data[*]}]
set fs_outputs [get_ports {fs_req_valid fs_req_addr[*] fs_req_tag[*] fs_rsp_ready}]
set_input_delay -clock clk -max 8.1 $fs_inputs
set_input_delay -clock clk -min 0.0 $fs_inputs
set_output_delay -clock clk -max 8.1 $fs_outputs
set_output_delay -clock clk -min 0.0 $fs_outputs

# field output on clk
set_input_delay -clock clk -max 5.6 [get_ports fld_ready]
set_input_delay -clock clk -min 0.0 [get_ports fld_ready]
set_output_delay -clock clk -max 5.6 [get_ports {fld_valid fld_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {fld_valid fld_data[*]}]

# frame start on clk
set_input_delay -clock clk -max 5.0 [get_ports frame_start]
set_input_delay -clock clk -min 0.0 [get_ports frame_start]

# register ring on ring_clk
set_input_delay -clock ring_clk -max 25.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay -clock ring_clk -max 25.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Bound the reset inputs to one clk period, since the reset synchronizers sample them at clock edges.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {rst_n ring_rst_n}]
# Check no hold on the reset inputs, which have no clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the crossings between the unrelated clocks to one clk period, so that the synchronizers see settled data.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings from the ring the same way.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks ring_clk] -to [get_clocks clk]
# Check no hold across the crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Check no hold across the crossings from the ring either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Time each scan port on the clock of its chain, at 40% of the period, since the last flop of a chain also drives
# its scan output here. Count the budgets from the mean clock arrival at the registers, as sign-off measures the
# ports that the limits do not list.
source /opt/signoff/sdc.tcl
set references [dict create]
foreach output [get_ports -quiet scan_out_*] {
  set launch [lindex [get_fanin -to $output -flat -startpoints_only] 0]
  set clock [lindex [get_property $launch clocks] 0]
  if {$clock eq ""} continue
  set clock_name [get_name $clock]
  if {![dict exists $references $clock_name]} {
    dict set references $clock_name [at_mean_arrival $clock_name]
  }
  set outside [dict get $references $clock_name]
  set budget [expr {0.4 * [get_property $clock period]}]
  set input [get_ports [string map {scan_out scan_in} [get_name $output]]]
  set_input_delay {*}$outside -max $budget $input
  set_input_delay {*}$outside -min 0.0 $input
  set_output_delay {*}$outside -max $budget $output
  set_output_delay {*}$outside -min 0.0 $output
}
