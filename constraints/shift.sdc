# Ifrane-BVE scan shift mode

# main clock, slowed to the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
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

# Hold scan_en high, which opens every clock gate, selects the scan inputs and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]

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

# Bound the functional inputs to one shift period, since the tester holds them still while the chains shift.
set functional_inputs [get_ports {fs_req_ready fs_rsp_valid fs_rsp_tag[*] fs_rsp_data[*] fld_ready frame_start ring_in_data[*] ring_in_frame}]
set_max_delay -ignore_clock_latency 50.0 -from $functional_inputs
# Check no hold on the held functional inputs, which do not move during shift.
set_false_path -hold -from $functional_inputs

# Bound the functional outputs to one shift period, since the tester ignores them while the chains shift.
set functional_outputs [get_ports {fs_req_valid fs_req_addr[*] fs_req_tag[*] fs_rsp_ready fld_valid fld_data[*] ring_out_data[*] ring_out_frame}]
set_max_delay -ignore_clock_latency 50.0 -to $functional_outputs
# Check no hold on the ignored functional outputs either.
set_false_path -hold -to $functional_outputs

# Bound the reset inputs to one shift period, since the reset synchronizers sample them and the bypass takes them to the reset pins.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {rst_n ring_rst_n}]
# Check no hold on the reset inputs, which have no clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the crossings between the unrelated clocks to one shift period, so that the synchronizers see settled data.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the crossings from the ring the same way.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Check no hold across the crossings, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Check no hold across the crossings from the ring either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Time each scan port on the clock of its chain, at 40% of the shift period. Count the budgets from the mean clock
# arrival at the registers, as sign-off measures the ports that the limits do not list.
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
