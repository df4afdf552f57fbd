# Timing and antenna repair on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_corners

# Repair the antennas on the routed wires first, in a session of its own, so that this session's global router
# starts from the database alone.
file mkdir $build/eco
exec env ANTENNA_DB=$build/6_route.odb ANTENNA_OUT=$build/eco/antennas.odb ANTENNA_COUNT=$reports/eco_antennas_before.txt \
  [info nameofexecutable] -no_init -exit -threads $threads $root/flow/eco_antennas.tcl >@ stdout 2>@ stderr
set antenna_before [string trim [read [open $reports/eco_antennas_before.txt]]]
read_db $build/eco/antennas.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
source $rules_dir/clock_routing.tcl

# Extract each corner of a database in a session of its own, with the kit's rules for it, and read the result. An
# extraction in this session left the routed wires in a form that the detailed router then stopped on (DRT-1010,
# non-orthogonal wires), on nets that the repair had not touched.
proc extract_corners {db name} {
  foreach corner $::corners {
    set spef $::build/eco/$name.$corner.spef
    exec env EXTRACT_CORNER=$corner EXTRACT_DB=$db EXTRACT_SPEF=$spef [info nameofexecutable] -no_init -exit \
      -threads $::threads $::root/flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}

# time both corners on the routed wires
extract_corners $build/eco/antennas.odb route
report_worst_slack -max > $reports/eco_before.txt
report_worst_slack -min >> $reports/eco_before.txt
report_tns >> $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.txt
puts [read [open $reports/eco_before.txt]]

# Note each cell's master and place, so that the nets of new, resized or moved cells can be counted after the repair.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Strengthen the tree cells whose register, gate or macro clock pins are slower than the limit at ss on the
# extracted wires. The tree stage judged them on estimated parasitics, which read the clock nets lighter than global
# routing: 0 clock pins over 150 ps at tt there against 308 on the global routes. The cells leave their fixed places
# for legalization.
source [file join [file dirname [info script]] clock_gates.tcl]
set strengthened {}
for {set round 0} {$round < 3} {incr round} {
  set count 0
  foreach port $clock_ports {
    foreach inst [dict get [clock_tree $port] order] {
      set slow 0
      foreach pin [[[output_pin $inst] getNet] getITerms] {
        if {![$pin isInputSignal] || [clock_tree_input [$pin getInst]] eq "A"} continue
        if {[get_property [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max] > $clock_pin_slew} {
          set slow 1
          break
        }
      }
      if {!$slow} continue
      foreach family $clock_weak_families {
        set index [lsearch -exact $family [[$inst getMaster] getName]]
        if {$index > 0} {
          $inst setPlacementStatus PLACED
          $inst swapMaster [[ord::get_db] findMaster [lindex $family $index-1]]
          lappend strengthened [$inst getName]
          incr count
          break
        }
      }
    }
  }
  if {!$count} break
}
puts "eco: [llength [lsort -unique $strengthened]] clock tree cells strengthened"

# Take the wires off every signal net, so that the whole design is routed again along its guides after the repair.
# Routing only the changed nets into the routed design converged far more slowly than a whole route: 42,054
# violations fell to 12,045 in 8 iterations for 1,148 nets, and 40,434 to 276 in 23 for the 288 nets of an antenna
# round, against 65,814 to 0 in 22 for the whole design. With the wires still in place, the global router's
# incremental update ran for over 15 minutes without an end. The extracted parasitics stay with the timer.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Repair slew, setup and hold on the extracted wires, with the global router open for the changed nets. Every net is
# estimated from its placement and the extraction is read over it again, so that the nets that repair creates or
# changes are estimated from their placement while the others keep their extracted parasitics. With wire-load
# estimates for the new nets, slew repair let a clkbuf_1 drive a new 1.2 mm net at a 4.5 ns slew (eco_13). Estimated
# before the tree cells were strengthened and the global router opened, repair stopped on EST-0104.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/eco/route.$corner.spef
}
set eco_slew_margin 10
repair_design -slew_margin $eco_slew_margin
set eco_setup_margin 0.05
repair_timing -setup -setup_margin $eco_setup_margin -sequence unbuffer,sizeup,swap,buffer -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells, and let their neighbours give way, since every net is routed again below. With
# the other cells locked, one new buffer landed 214 um from where repair had put it.
set_padding
detailed_placement
check_placement -verbose

# Count the nets with a new, resized or moved cell.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed] nets with new, resized or moved cells"

# global routes of the changed nets, then every net in detail
set start [clock seconds]
global_route -end_incremental
puts "eco: global routing of the changed nets in [expr {[clock seconds] - $start}] s"
global_connect
detailed_route -droute_end_iter $route_iterations -or_seed $route_seed -output_drc $reports/eco_drc.rpt -verbose 1

# antennas on the new wires
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
write_db $build/6_eco.odb

# Extract the routed wires again, and report timing at both corners on them.
extract_corners $build/6_eco.odb eco
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -digits 3 > $reports/eco_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
write_stage_metrics eco_timing

# router markers and antennas left
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]
}
set metrics [open $reports/eco_metrics.txt w]
puts $metrics "antenna_nets_before $antenna_before"
puts $metrics "changed_nets [dict size $changed]"
puts $metrics "router_markers $markers"
puts $metrics "antenna_nets $antenna_nets"
close $metrics
puts [read [open $reports/eco_metrics.txt]]
