# Flow settings after placement

# corners for repair: setup at ss, hold at ss and ff
set corners {ss_100C_1v60 ff_n40C_1v95}
set corner_libraries [dict create ss_100C_1v60 $lib_slow ff_n40C_1v95 $lib_fast]

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_ports {clk ring_clk}
set clock_root_inset 12.0
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_group_size 10
set clock_gate_group_side 50
set clock_leaf_level {{1 sky130_fd_sc_hd__clkdlybuf4s15_1 12 sky130_fd_sc_hd__clkbuf_4} 50}
set clock_early_ports {fs_*}
# Give each top-level buffer a branch at most 700 um across, always a clkbuf_16, since every branch runs out from the
# parting point. With groups of 1,500 um, the six top buffers of cts_19 drove stars of up to 1,780 um at 0.65 ns of
# slew at ss.
set clock_levels {
  {{1 sky130_fd_sc_hd__clkdlybuf4s15_1 6 sky130_fd_sc_hd__clkbuf_8 16 sky130_fd_sc_hd__clkbuf_16} 120}
  {{1 sky130_fd_sc_hd__clkdlybuf4s15_1 3 sky130_fd_sc_hd__clkbuf_8 8 sky130_fd_sc_hd__clkbuf_16} 400}
  {{6 sky130_fd_sc_hd__clkbuf_16} 700}
}
# Repeat a tree level whose longest net passes 1,200 um from its driver to its farthest load. Unrepeated, clk's
# longest top net, 1,545 um, left up to 0.903 ns of slew at ss at its loads on the extracted wires of route_16
# (signoff_route16), against the 0.75 ns limit, while ring_clk's repeated top nets, at most about 1,100 um, kept
# within it. At 1,100 um ring_clk's top nets took a second repeater each and its latest register came 0.21 ns later
# (cts_23); at 1,200 um clk's top nets get one repeater each and ring_clk's keep one.
set clock_repeat_length 1200
set clock_skew_limit 0.6
set port_latency_limit 2.5

# Balance the trees at ss against the latest register. The frame-store port registers aim at 2.1 ns, because at
# 2.45 ns the fs_req_addr outputs missed setup by up to 0.278 ns after global routing. Delay cells are listed with
# their delay at ss in ns, and a branch takes cells only for a margin of at least the step.
set clock_early_target 2.10
set clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_16 0.15 sky130_fd_sc_hd__clkbuf_4 0.19 sky130_fd_sc_hd__clkbuf_1 0.26
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.42 sky130_fd_sc_hd__clkdlybuf4s25_1 0.57 sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
}
set clock_weak_families {
  {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
}
set clock_balance_step 0.1
set clock_balance_tolerance 0.03
# Keep a weaker master only while its output slew at ss stays within 0.20 ns. Clock pin slew at tt, limited to
# 150 ps, runs 1.47 to 1.78 times faster than at ss, and with 0.45 ns here 2,099 clock pins broke it at tt.
set clock_balance_slew 0.20

# Strengthen a tree cell while a clock pin that it drives is slower than 0.21 ns at ss, which keeps the pin within
# 150 ps at tt.
set clock_pin_slew 0.21

# timing repair after the tree
set hold_margin 0.10
set setup_repair_passes 10

# met4 strips beside the long SRAM edges for global and detailed routing, from 0.45 um out: a via's 0.33 um met4 pad on
# an edge pin reaches 0.045 um past the edge, and the router keeps 0.4 um from an obstruction
set macro_edge_strip_clearance 0.45
set macro_edge_strip_width 0.5

# antenna repair
set antenna_iterations 5
set antenna_ratio_margin 30
set diode_cell sky130_fd_sc_hd__diode_2

# detailed routing
set route_seed 42
# Stop the detailed router after 30 iterations. A trial fell from 65,418 violations to 244 in 15, then lost about
# 10% an iteration, and the ECO rounds mend what is left.
set route_iterations 30

# fill
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Load both corners, with the SRAM's typical view in each, since the SRAM has no other.
proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner [dict get $::corner_libraries $corner]
    read_liberty -corner $corner $::sram_lib
  }
}

# Read the functional constraints, and stop on any name in them that matches nothing.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "[file tail $path]: [llength $unmatched] names match nothing, such as [lindex $unmatched 0]"
  }
}

# Read the functional constraints as the flow times them. The flow leaves scan_en free, so that repair sees the shift
# paths through the scan inputs. Paths from scan_en itself are false here, because both sign-off modes hold it
# constant, and hold repair would otherwise load it with delay cells up to the crossing limit.
proc read_flow_constraints {} {
  read_constraints $::root/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0.0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Pad the cells of rule b and the tie cells before each legalization.
proc set_padding {} {
  source $::rules_dir/padding.tcl
  set_placement_padding -masters $::tie_cell -left 1 -right 1
}

# Legalize the diodes that antenna repair placed on a routed database, with every cell that stood before it locked.
# Repair places them without the padding of rule b, and 23 padded cells had a diode beside them in a trial.
proc legalize_diodes {standing} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Write the timing figures of a stage: worst setup and hold slack at each corner.
proc write_stage_metrics {stage} {
  set metrics [open $::reports/${stage}_metrics.txt w]
  foreach corner $::corners {
    puts $metrics [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -corner $corner -max]]
    puts $metrics [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -corner $corner -min]]
  }
  puts $metrics [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $metrics [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match $::tap_cell [$master getName]]} continue
    if {[string match sky130_fd_sc_hd__decap_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr count
  }
  puts $metrics [format "cell_area_um2 %.0f" $area]
  puts $metrics "cells $count"
  close $metrics
  puts [read [open $::reports/${stage}_metrics.txt]]
}
