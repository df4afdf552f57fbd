# Placement with scan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads
read_liberty $lib_slow
read_liberty $sram_lib
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use

# Read the constraints, and stop on any name in them that matches nothing.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "[file tail $path]: [llength $unmatched] names match nothing, such as [lindex $unmatched 0]"
  }
}

# scan flops and ports
set domains [replace_scan_flops $scan_exclude]
set scan_ports [create_scan_ports $domains $scan_chain_limit]

# scan pins on the lower half of the spine's west edge
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set middle [expr {$spine_top / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
place_edge_pins [lsort -dictionary $scan_ports] west $spine_bottom [expr {($spine_bottom + $spine_top) / 2}]

# constraints, wire models and the manufacturability padding
read_constraints $root/constraints/func.sdc
# Leave scan_en free in the flow, so that repair buffers the enable and sees the shift paths, and time it as a clk input.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
source $platform_dir/setRC.tcl
source $root/flow/layer_rc.tcl
set_layer_parasitics {}
source $rules_dir/padding.tcl
# Pad tie cells too, which break npc.2 beside some cells.
set_placement_padding -masters $tie_cell -left 1 -right 1

# utilization at the start of placement
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $tap_cell [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
# Utilization counts the rows outside the SRAM halos only, and the cells on them, which at this point are all cells:
# global placement keeps out of the row strips inside the halos.
set row_area 0
foreach row [$block getRows] {
  if {[string match STRIP_* [$row getName]]} continue
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]

# Place at a target density of 0.50. At 0.60 the window engine filled the spine to that density, and detailed
# routing left about 100,000 met1 and met2 shorts there.
set place_density 0.50
global_placement -timing_driven -density $place_density

# stitch the chains by location, each with its own scan enable buffer
set chains [stitch_scan_chains $domains $scan_chain_limit [expr {round($scan_band * $dbu)}] $scan_out_buffer]
set scan_enable_buffer sky130_fd_sc_hd__buf_8
buffer_scan_enable [$block findNet scan_en] $chains $scan_enable_buffer

write_db $build/4_1_global.odb

# Read the constraints again, which times the scan ports on their chains' clocks once stitched.
read_constraints $root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]

# ties near their loads
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

# The SRAM inputs and the antenna rule. The run-time SRAM view gives each input 0.06 um2 of gate, so one diode
# (sky130_fd_sc_hd__diode_2) lets about 95 um of met3 or met4 reach a pin, and no number of diodes lets 200 um:
# the rule's diffusion allowance grows slowly past one diode. In route_15, 46 SRAM pins broke the rule after
# detailed routing, up to 51 times over: write-data buffers that had been moved along the strip to the SRAM's far
# end, and tie cells that stood 760 um from port 1's pins on the die-facing edge. Global routing's antenna check read
# 0 on such nets, with global routes that matched the routed wires' layers and lengths (trial ant16), so its repair
# does not mend them. The flow shapes these nets here instead: a driver beside each pin, a diode on each net, and
# the constant pins of one SRAM edge on one tie cell.
set sram_input_buffer sky130_fd_sc_hd__buf_4
set sram_input_diode sky130_fd_sc_hd__diode_2
set sram_input_reach [expr {round(40 * $dbu)}]
set strip_middle [expr {round(($strip_clearance + $strip_width / 2) * $dbu)}]
set halo_edge [expr {round(($macro_halo + 2) * $dbu)}]
set core [$block getCoreArea]
# cells that stand beside SRAM pins on purpose, which move_cells_off_macros leaves alone
set ::sram_pin_cells [dict create]

# The spot for a cell that serves pins at (x, y) on an edge of the SRAM whose box is given: the middle of the strip
# beside a long edge, or the halo's outer edge in front of a control edge. A control edge that faces the die's edge
# has no rows in front of it, so its cells go to the end of the nearer strip.
proc sram_pin_spot {box x y} {
  set edges [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}]
  set strip_x [expr {$side eq "west" ? [$box xMin] - $::strip_middle : [$box xMax] + $::strip_middle}]
  set end_margin [expr {round(3 * $::dbu)}]
  switch $edge {
    west - east { return [list $edge $strip_x $y] }
    south {
      if {[$box yMin] - $::halo_edge > [$::core yMin]} { return [list $edge $x [expr {[$box yMin] - $::halo_edge}]] }
      return [list $edge $strip_x [expr {[$box yMin] + $end_margin}]]
    }
    north {
      if {[$box yMax] + $::halo_edge < [$::core yMax]} { return [list $edge $x [expr {[$box yMax] + $::halo_edge}]] }
      return [list $edge $strip_x [expr {[$box yMax] - $end_margin}]]
    }
  }
}

proc place_pin_cell {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  dict set ::sram_pin_cells [$inst getName] 1
}

# one diode on the net, at the given spot
set sram_diodes 0
proc add_sram_diode {net x y} {
  incr ::sram_diodes
  set diode [odb::dbInst_create $::block [[ord::get_db] findMaster $::sram_input_diode] sram_diode_$::sram_diodes]
  [$diode findITerm DIODE] connect $net
  place_pin_cell $diode $x $y
}

# Gather the constant SRAM inputs by SRAM, level and edge, and the driven ones that need a buffer.
set tie_groups [dict create]
set driven {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    set net [$pin getNet]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {$driver eq ""} continue
    set tied [expr {[[$driver getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]}]
    # the clock tree drives the clock pins in use
    if {!$tied && [string match clk* [$mterm getName]]} continue
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$tied} {
      set edge [lindex [sram_pin_spot $box $x $y] 0]
      dict lappend tie_groups [list [$inst getName] [[$driver getMTerm] getName] $edge] [list $pin $x $y]
    } else {
      lappend driven [list $inst $pin $driver $x $y]
    }
  }
}

# One tie cell for each group, with a diode, at the spot of the pins' middle. The other ties go.
set sram_ties 0
set ties_removed 0
dict for {key members} $tie_groups {
  lassign $key name level edge
  set box [[$block findInst $name] getBBox]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [sram_pin_spot $box $x $y] edge spot_x spot_y
  set keep_net [[lindex $members 0 0] getNet]
  set keep_tie [lindex [lmap term [$keep_net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
  foreach member [lrange $members 1 end] {
    set pin [lindex $member 0]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $keep_net
    if {[llength [$old_net getITerms]] == 1} {
      set old_tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $old_net
      incr ties_removed
    }
  }
  place_pin_cell $keep_tie $spot_x $spot_y
  add_sram_diode $keep_net $spot_x $spot_y
  incr sram_ties
}
puts "placement: [dict size $tie_groups] groups of constant SRAM inputs on $sram_ties tie cells, $ties_removed tie cells removed"

# Drive each other SRAM input whose driver stands more than 40 um from the pin from a buffer at the pin's spot.
set sram_inputs 0
foreach item $driven {
  lassign $item inst pin driver x y
  set net [$pin getNet]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [sram_pin_spot [$inst getBBox] $x $y] edge spot_x spot_y
  if {abs($driver_x - $x) + abs($driver_y - $y) > $sram_input_reach} {
    incr sram_inputs
    set buffer_name sram_input_$sram_inputs
    insert_buffer -buffer_cell $sram_input_buffer -load_pins [list [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]] \
      -location [list [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]] -buffer_name $buffer_name \
      -net_name $buffer_name
    # insert_buffer may append a number to the names that it is given: take the buffer as the pin's new driver
    set net [$pin getNet]
    set buffer [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    place_pin_cell $buffer $spot_x $spot_y
  } else {
    lassign [[$driver getInst] getLocation] spot_x spot_y
  }
  add_sram_diode $net $spot_x $spot_y
}
puts "placement: $sram_inputs SRAM inputs buffered beside their pins, $sram_diodes diodes on SRAM input nets"

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair with the ideal clock
set setup_repair_passes 10
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -max_passes $setup_repair_passes

# Move every cell that global placement left over an SRAM, or in the gap beside it up to the given reach, to the
# SRAM's edge that faces the spine. Wide scan flops do not fit beside a strip row's tap, and from the far end of an
# SRAM or of a gap the legalizer finds no other row in reach: two current 1 read-data flops in the gap failed to
# legalize once. Cells in a halo beside the column stay, since the column's rows lie within reach.
proc move_cells_off_macros {reach} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set zones {}
  foreach macro $macros {
    set west [$macro xMin]
    set east [$macro xMax]
    foreach other $macros {
      if {[$other yMin] != [$macro yMin]} continue
      if {[$other xMax] <= [$macro xMin] && [$macro xMin] - [$other xMax] <= 2 * $reach} {
        set west [expr {([$other xMax] + [$macro xMin]) / 2}]
      }
      if {[$other xMin] >= [$macro xMax] && [$other xMin] - [$macro xMax] <= 2 * $reach} {
        set east [expr {([$macro xMax] + [$other xMin]) / 2}]
      }
    }
    lappend zones [list $macro $west $east]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $::sram_pin_cells [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach zone $zones {
      lassign $zone macro west east
      if {$x <= $west || $x >= $east || $y <= [$macro yMin] || $y >= [$macro yMax]} continue
      if {[$macro yMax] < $middle} {
        $inst setLocation [$box xMin] [$macro yMax]
      } else {
        $inst setLocation [$box xMin] [expr {[$macro yMin] - [$box getDY]}]
      }
      incr moved
      break
    }
  }
  puts "placement: $moved cells moved off the SRAMs"
}

# Legalize, with the cells in the gaps moved as well. The repair buffers placed later stay in the gaps, where the
# strips take them.
move_cells_off_macros $macro_halo
detailed_placement

# Repair the slews that legalization lengthened, then place the new buffers.
estimate_parasitics -placement
repair_design
move_cells_off_macros 0
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells, and fail on any supply pin off the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_place.odb

# timing at ss_100C_1v60 with OCV and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_timing.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $reports/place_endpoints.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

# Fail on an unconstrained endpoint, a loop or a clock fault. Pins tied to a constant, such as the SRAMs' port 1, have
# nothing to time, and check_setup also lists synchronizer inputs that only a set_max_delay from a reset pin times.
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $reports/place_unconstrained.txt
set faults {}
foreach line [split [read [open $reports/place_unconstrained.txt]] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [string match $tie_cell [get_property [get_cells -of_objects $driver] ref_name]]} continue
  }
  lappend faults $name
}
if {[llength $faults]} {
  error "check_setup found [llength $faults] unconstrained endpoints or clock faults, such as [lrange $faults 0 4]"
}

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match $tap_cell [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set metrics [open $reports/place_metrics.txt w]
puts $metrics [format "wns_ns %.3f" [expr {$wns * 1e9}]]
puts $metrics [format "tns_ns %.3f" [expr {$tns * 1e9}]]
puts $metrics [format "hold_ns %.3f" [expr {$hold * 1e9}]]
puts $metrics [format "cell_area_um2 %.0f" $area]
puts $metrics [format "utilization_pct %.1f" $utilization]
close $metrics
puts [read [open $reports/place_metrics.txt]]
