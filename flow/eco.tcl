# Timing and antenna repair on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

# Run each round in an OpenROAD session of its own, which starts from the last round's database. In one session the
# detailed router carried state from one round's route into the next: round 3 of eco_17, 22 diodes on 16 nets after
# two rounds in the same session, had 2,502 violations after its first iteration and 1,160 after its second; the same
# round in a new session from round 2's database had 591 and 122 (runs/route17.rst). ECO_RESUME=N takes up a stopped
# stage after its round N, from that round's database.
if {![info exists ::env(ECO_AFTER_ROUND)]} {
  set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
  file delete $build/6_eco.odb $build/eco/last_round
  # Keep the figures of the rounds up to the one resumed after, and drop those of any later round of the stopped run.
  if {$resume ne "" && [file exists $reports/eco_rounds.txt]} {
    set kept [lmap line [split [string trimright [read [open $reports/eco_rounds.txt]]] "\n"] {
      expr {[lindex $line 0] eq "round" || ([string is integer -strict [lindex $line 0]] && [lindex $line 0] <= $resume) ? $line : [continue]}
    }]
    set figures [open $reports/eco_rounds.txt w]
    puts $figures [join $kept "\n"]
    close $figures
  }
  set after $resume
  while {1} {
    exec env ECO_AFTER_ROUND=$after ECO_RESUMED=$resume [info nameofexecutable] -no_init -exit -threads $threads \
      [info script] >@ stdout 2>@ stderr
    if {[file exists $build/6_eco.odb]} break
    if {![file exists $build/eco/last_round]} {
      error "eco: the round session after round '$after' ended without a round database or 6_eco.odb"
    }
    set last [string trim [read [open $build/eco/last_round]]]
    if {$after ne "" && $last <= $after} {
      error "eco: the round session after round $after ended at round $last"
    }
    set after $last
  }
  exit
}

set_thread_count $threads
read_corners
set resume $::env(ECO_AFTER_ROUND)
if {$resume ne ""} {
  foreach file [list $build/eco/round$resume.odb $reports/eco_drc_$resume.rpt $reports/eco_rounds.txt] {
    if {![file exists $file]} {
      error "eco: cannot resume after round $resume: $file is missing"
    }
  }
  read_db $build/eco/round$resume.odb
} else {
  read_db $build/6_route.odb
}
set block [ord::get_db_block]
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
source $root/flow/layer_rc.tcl
set_layer_parasitics $corners
set_routing_layers -signal $signal_layers
source $rules_dir/clock_routing.tcl
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]
file mkdir $build/eco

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

# Strengthen the tree cells whose register, gate or macro clock pins are slower than the limit at ss on the
# extracted wires, a master at a time, until none is or none has a stronger master; the timer reads the new master
# on the same extracted wires. The tree stage judged these pins on estimated parasitics, and global routing's
# legalization then moved registers of 12 leaf nets 30 to 95 um (DR44), where a clkbuf_2 of 7 loads read 0.479 ns,
# more than one master step can mend. Return the number of cells strengthened.
proc strengthen_clock_cells {} {
  set strengthened [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach port $::clock_ports {
      foreach inst [dict get [clock_tree $port] order] {
        set slow 0
        foreach pin [[[output_pin $inst] getNet] getITerms] {
          if {![$pin isInputSignal] || [clock_tree_input [$pin getInst]] eq "A"} continue
          if {[get_property [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max] > $::clock_pin_slew} {
            set slow 1
            break
          }
        }
        if {!$slow} continue
        foreach family $::clock_weak_families {
          set index [lsearch -exact $family [[$inst getMaster] getName]]
          if {$index > 0} {
            $inst setPlacementStatus PLACED
            $inst swapMaster [[ord::get_db] findMaster [lindex $family $index-1]]
            dict set strengthened [$inst getName] 1
            incr count
            break
          }
        }
      }
    }
    puts "eco: clock cells, pass [expr {$pass + 1}]: $count strengthened"
    if {!$count} break
  }
  return [dict size $strengthened]
}

# The registers that the clock report keeps apart from the skew, as it finds them: the frame-store port registers,
# clocked early on purpose, which drive an fs_* output or which an fs_* input reaches.
proc port_registers {} {
  set registers [dict create]
  foreach pin [concat \
    [get_fanin -to [get_ports -quiet $::clock_early_ports -filter "direction == output"] -flat -startpoints_only] \
    [get_fanout -from [get_ports -quiet $::clock_early_ports -filter "direction == input"] -flat -endpoints_only]] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    dict set registers [get_full_name $cell] 1
  }
  return $registers
}

# Return the latency at ss of each register clock pin of a clock that the skew counts, as pairs of latency and pin,
# without the SRAMs and the port registers. The constraints' late derate of 1.05 on cells and nets scales every
# clock-path delay alike, so the arrival divided by it is the latency that the clock report reads with the derates
# unset. A pin behind an inverted clock takes its rising edge half a period later.
proc clock_sink_latencies {clock ports} {
  set period [get_property [get_clocks $clock] period]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $ports [get_full_name $cell]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$arrival >= $period / 2.0} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    set latency [expr {$arrival / 1.05}]
    lappend sinks [list $latency $pin]
  }
  return [lsort -real -index 0 $sinks]
}

# Speed up the latest registers of each clock where its skew at ss stands over the limit less a margin: strengthen
# the tree cell nearest each late register that has a stronger master, a master step a pass, for at most three
# passes. The tree stage balanced the trees on estimated wires, within 0.479 ns on clk (route_18's tree), and the
# routed wires of signoff_route17 spread them to 0.624 ns, with the latest registers on the u_sad_array leaves
# clk_leaf_38 to clk_leaf_41. Return the number of cells strengthened.
set eco_skew_margin 0.05
proc speed_late_clock_leaves {} {
  set ports [port_registers]
  set strengthened [dict create]
  foreach clock $::clock_ports {
    for {set pass 0} {$pass < 3} {incr pass} {
      set sinks [clock_sink_latencies $clock $ports]
      if {![llength $sinks]} {
        error "eco: no register clock pin of $clock reached"
      }
      set low [lindex $sinks 0 0]
      set high [lindex $sinks end 0]
      puts [format "eco: %s skew at ss %.3f ns (%.3f to %.3f ns), pass %d" $clock [expr {$high - $low}] $low $high [expr {$pass + 1}]]
      set bound [expr {$low + $::clock_skew_limit - $::eco_skew_margin}]
      if {$high <= $bound} break
      # the tree cells above each register, from its driver up, and the earliest register below each tree cell
      set chains [dict create]
      set earliest [dict create]
      foreach sink $sinks {
        lassign $sink latency pin
        set chain {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
          set driver ""
          foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
              set driver [$term getInst]
            }
          }
          if {$driver eq "" || [clock_tree_input $driver] eq ""} break
          lappend chain $driver
          if {![dict exists $earliest [$driver getName]]} {
            dict set earliest [$driver getName] $latency
          }
          set net [[$driver findITerm [clock_tree_input $driver]] getNet]
        }
        dict set chains $pin $chain
      }
      # For each late register, the nearest tree cell above it with a stronger master, provided that no register
      # below that cell is earlier than 0.1 ns before the bound, so that the early branches, and the delay cells that
      # the tree stage put on them, are left as they are.
      set cells [dict create]
      foreach sink $sinks {
        lassign $sink latency pin
        if {$latency <= $bound} continue
        foreach driver [dict get $chains $pin] {
          set stronger ""
          foreach family $::clock_weak_families {
            set index [lsearch -exact $family [[$driver getMaster] getName]]
            if {$index > 0} {
              set stronger [lindex $family $index-1]
            }
          }
          if {$stronger eq ""} continue
          if {[dict get $earliest [$driver getName]] > $bound - 0.1} {
            dict set cells [$driver getName] [list $driver $stronger]
          }
          break
        }
      }
      if {![dict size $cells]} break
      dict for {name entry} $cells {
        lassign $entry inst stronger
        $inst setPlacementStatus PLACED
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        dict set strengthened $name 1
      }
      puts "eco: $clock: [dict size $cells] tree cells above late registers strengthened"
    }
  }
  return [dict size $strengthened]
}

# Number the antenna diodes ANTENNA_1 to ANTENNA_<count> without gaps. repair_antennas names a new diode from the
# number of diodes already placed, and crashed on a name that stood taken (signal 11 in RepairAntennas::setDiodeLoc,
# the ECO stage of signoff_route18), where the route stage had left 13 of its probe's diodes out. Return the number
# of diodes renamed.
proc number_diodes {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> n]} {
      dict set taken $n $inst
    }
  }
  set count [dict size $taken]
  set free {}
  for {set n 1} {$n <= $count} {incr n} {
    if {![dict exists $taken $n]} {
      lappend free $n
    }
  }
  set renamed 0
  dict for {n inst} $taken {
    if {$n > $count} {
      set free [lassign $free new]
      if {![$inst rename ANTENNA_$new]} {
        error "eco: cannot rename diode [$inst getName] to ANTENNA_$new"
      }
      incr renamed
    }
  }
  return $renamed
}

# Move the buffer that an SRAM output pin over its capacitance limit drives to the free sites beside that pin, and
# take off the antenna diodes of the pin's net, so that the net becomes a short stub and the buffer drives the long
# wire. repair_design left such a pin in each timing round: u_field_1 dout0[8] of signoff_route18 drove 26 fF of met4
# wire up the macro's edge to a buf_4 placed 112 um from the pin, and read 29.3 fF against 27.56 fF after round 3.
# Return the number of buffers moved.
proc pull_macro_output_loads {block} {
  set report $::build/eco/cap_violators.txt
  report_check_types -max_capacitance -violators > $report
  set pins {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name]} {
      error "eco: cannot read the capacitance report line '$line'"
    }
    lappend pins $name
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != [sta::max_capacitance_violation_count]} {
    error "eco: the capacitance report names [llength $pins] pins, the count is [sta::max_capacitance_violation_count]"
  }
  set moved 0
  foreach name $pins {
    set slash [string last / $name]
    set macro [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$macro eq "NULL"} {
      error "eco: no instance for the capacitance report's pin $name"
    }
    if {![[$macro getMaster] isBlock]} continue
    set pin [$macro findITerm [string range $name [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} {
      error "eco: no pin for the capacitance report's pin $name"
    }
    set net [$pin getNet]
    set loads {}
    set diodes {}
    foreach term [$net getITerms] {
      if {$term eq $pin} continue
      set inst [$term getInst]
      if {[string match *diode* [[$inst getMaster] getName]]} {
        lappend diodes $inst
      } else {
        lappend loads $inst
      }
    }
    if {[llength $loads] != 1 || ![string match sky130_fd_sc_hd__*buf_* [[[lindex $loads 0] getMaster] getName]]} {
      puts "eco: $name is over its capacitance limit and drives no single buffer to move"
      continue
    }
    set buffer [lindex $loads 0]
    # Put the buffer just outside the macro edge that holds the pin, level with the pin; the placement that follows
    # takes it to the nearest free site.
    set box [$pin getBBox]
    set edge [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set gap 2000
    if {$x - [$edge xMin] < 1000} {
      set x [expr {[$edge xMin] - $gap - $width}]
    } elseif {[$edge xMax] - $x < 1000} {
      set x [expr {[$edge xMax] + $gap}]
    } elseif {$y - [$edge yMin] < 1000} {
      set y [expr {[$edge yMin] - $gap - $height}]
    } elseif {[$edge yMax] - $y < 1000} {
      set y [expr {[$edge yMax] + $gap}]
    } else {
      error "eco: $name does not lie on an edge of [$macro getName]"
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: moved [$buffer getName] beside $name, [llength $diodes] diodes taken off its net"
    incr moved
  }
  return $moved
}

# Name the cells to spread apart at the markers that a report lists: those whose outline comes within 2 um across
# and 0.3 um up or down of a marker, clock tree cells, taps and diodes left out, and of those only the combinational
# ones where the spot has any. The markers that route_22 left stood through strategies 35 to 38 at clip sizes up to 15
# in the same spots, met1 and met2 shorts and spacing of about one via pad among abutting small cells with no free site
# between them (runs/route22.rst), where no router setting frees a track.
proc marker_cells {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read [open $report]]] {
    lappend boxes [list [expr {round(($x0 - 2.0) * $dbu)}] [expr {round(($y0 - 0.3) * $dbu)}] \
      [expr {round(($x1 + 2.0) * $dbu)}] [expr {round(($y1 + 0.3) * $dbu)}]]
  }
  set markers [regexp -all -line {^\s*violation type:} [read [open $report]]]
  if {[llength $boxes] != $markers} {
    error "eco: $report lists $markers markers and [llength $boxes] boxes"
  }
  set spots [lrepeat [llength $boxes] {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"
        || [regexp {clk|clkbuf|tapvpwrvgnd|diode|dlclkp|fill|decap} $master]} continue
    set box [$inst getBBox]
    set index 0
    foreach spot $boxes {
      lassign $spot x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lset spots $index [linsert [lindex $spots $index] end $inst]
      }
      incr index
    }
  }
  set cells [dict create]
  foreach spot $spots {
    set logic [lmap inst $spot {expr {[regexp {__(s?df|dl|edf|sdf)} [[$inst getMaster] getName]] ? [continue] : $inst}}]
    foreach inst [expr {[llength $logic] ? $logic : $spot}] {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Name the pins of each signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    lappend names {*}[lmap term [$net getBTerms] {$term getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Repair in rounds on the routed database. Each round extracts the wires and mends either the antennas, while any
# are left, or else slew, capacitance, setup and hold; it places the new and resized cells on free sites with every
# other cell locked, and routes only the nets of the changed cells again. Moving neighbours and routing the whole
# design again took 145 minutes and left 13 faults and 178 new antenna nets (eco_13). Diodes alone are cheap for the
# detailed router, since they are small and land beside their nets (incprobe: 1,450 diodes, 480 violations after 6
# iterations in 14 minutes), while a round that also put 1,514 resized and new cells into the routed design left
# 75,442 violations after the router's first iteration (eco_15), as many as a whole route; so the two kinds of
# change go in rounds of their own.
# eco_17 took four antenna rounds, which left no round for slew, so allow six.
set eco_rounds 6
set eco_slew_margin 10
set eco_setup_margin 0.05
# the signal pass's sessions of the router, in the forms of flow/route.tcl
# Round 1 of route_22's ECO stage took 5 to 14 minutes for each of the router's iterations 0 to 8, 33 for iteration 9
# and 13 to 20 for each of iterations 10 to 13 on 12 threads, so the sessions are short and a stop loses less.
set eco_route_sessions {
  {plain 8}
  {steps 10 12}
  {steps 13 16}
  {steps 17 20}
  {steps 21 24}
  {steps 25 28}
  {steps 29 32}
  {steps 33 35 grow}
  {steps 36 38 grow}
}
set db $build/6_route.odb
regexp -line {^router_markers (\d+)} [read [open $reports/route_metrics.txt]] -> markers
set marker_report $reports/route_drc.rpt
set first_round 1

# A later round's session adds its figures to eco_rounds.txt. A stage resumed by ECO_RESUME says so in its log and in
# eco_metrics.txt.
if {$resume ne ""} {
  set first_round [expr {$resume + 1}]
  set db $build/eco/round$resume.odb
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc_$resume.rpt]]]
  set marker_report $reports/eco_drc_$resume.rpt
  puts "eco: round $first_round from [file tail $db], with $markers router violations left"
  set round_figures [open $reports/eco_rounds.txt a]
} else {
  set round_figures [open $reports/eco_rounds.txt w]
  puts $round_figures [format "%-6s %9s %9s %6s %6s %8s %8s %7s %7s %8s %7s" round setup_ns hold_ns slew cap antennas diodes cells changed markers minutes]
}
for {set round $first_round} {$round <= $eco_rounds + 1} {incr round} {
  set start [clock seconds]

  # figures on the extracted wires
  extract_corners $db round$round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set antennas [check_antennas -report_file $reports/eco_antennas_$round.txt]
  report_worst_slack -max > $reports/eco_round_$round.txt
  report_worst_slack -min >> $reports/eco_round_$round.txt
  report_tns >> $reports/eco_round_$round.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_round_$round.txt
  puts "eco: round $round starts with setup $setup ns, hold $hold ns, $slew slew and $cap capacitance pins, $antennas antenna nets"
  if {$round > $eco_rounds || ($setup >= 0 && $hold >= 0 && !$slew && !$cap && !$antennas && !$markers)} {
    puts $round_figures [format "%-6s %9.3f %9.3f %6d %6d %8d" $round $setup $hold $slew $cap $antennas]
    break
  }

  # Name the cells at the markers that the last ECO round's route left, with the nets of each routed anew, to be
  # placed with a free site on each side.
  set spread {}
  if {$markers && [string match eco_drc_* [file tail $marker_report]]} {
    set spread [marker_cells $block $marker_report]
  }
  set spread_names [dict create]
  foreach inst $spread {
    dict set spread_names [$inst getName] [$inst getLocation]
  }

  # Note each cell's master and place, and each net's pins, to find the changed nets after the repair.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins $block]

  # Mend the antennas with diodes, the port nets opened for it.
  set antenna_round [expr {$antennas > 0}]
  if {$antenna_round} {
    set kept_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
    foreach net $kept_nets {
      $net setDoNotTouch 0
    }
    puts "eco: round $round: [number_diodes $block] diodes renamed to close gaps in their numbers"
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin -diode_only
    foreach net $kept_nets {
      $net setDoNotTouch 1
    }
  }

  # Strengthen the tree cells that drive slow clock pins, and those above the latest registers where the skew stands
  # near its limit.
  set strengthened [expr {$antenna_round ? 0 : [strengthen_clock_cells] + [speed_late_clock_leaves]}]

  # Open the global router, which takes the routed wires as its routes, and connect the diodes and the strengthened
  # cells again so that it routes their nets anew. Cells changed with the router open stopped the estimates below on
  # EST-0104.
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $pin disconnect
        $pin connect $net
        $net setDoNotTouch $kept
      }
    }
  }

  # Estimate every net from its placement and read the extraction over it again, so that the nets that repair
  # creates or changes are estimated from their placement: with wire-load estimates, slew repair let a clkbuf_1 drive
  # a new 1.2 mm net at a 4.5 ns slew (eco_13). Estimated before the global router opened, repair stopped on EST-0104.
  if {!$antenna_round} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/eco/round$round.$corner.spef
    }

    # slew, capacitance, setup and hold
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -sequence unbuffer,sizeup,swap,buffer -max_passes $setup_repair_passes
    repair_timing -hold -hold_margin $hold_margin
  }

  # Bring the buffers of SRAM output pins over their capacitance limit to the pins.
  set pulled [expr {$antenna_round ? 0 : [pull_macro_output_loads $block]}]

  # Place the new and resized cells on free sites, every other cell locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spread_names $name] && [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_padding
  if {[llength $spread]} {
    set_placement_padding -instances [lmap inst $spread {sta::find_instance [$inst getName]}] -left 1 -right 1
  }
  detailed_placement
  set dbu [$block getDbUnitsPerMicron]
  dict for {name location} $spread_names {
    set inst [$block findInst $name]
    lassign $location x y
    lassign [$inst getLocation] nx ny
    puts [format "eco: round %d: spread %s (%s) by %.2f um, %.2f um" $round $name [[$inst getMaster] getName] \
      [expr {($nx - $x) / double($dbu)}] [expr {($ny - $y) / double($dbu)}]]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off the nets of new, resized or moved cells.
  set changed [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr cells
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }

  # Take the wires off the nets whose pins changed too. Removing a buffer joins its two nets, and the wire that the
  # joined net keeps does not reach the pins that it gained.
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  # Take the wires off the signal nets that a marker of the last route names, so that they are routed anew: a short
  # between two signal nets that route_19's route stage left stood through its ECO round 1, whose router mended
  # around it.
  set marked 0
  if {$markers && [file exists $marker_report]} {
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} [read [open $marker_report]]] {
      foreach item [lrange [split [string trim $line]] 1 end] {
        if {![string match net:* $item]} continue
        # The report names a net as the database does, bus brackets escaped.
        set net [$block findNet [string range $item 4 end]]
        if {$net eq "NULL"} {
          error "eco: round $round: $marker_report names net [string range $item 4 end], which is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
        dict set changed [$net getName] $net
        incr marked
      }
    }
  }
  puts "eco: round $round: $marked nets that the last route's markers name routed anew"
  # Take the wires off the clock trunks that have a met1 or met2 piece longer than rule a's via stack pad, two pitches
  # of the layer, as scripts/check_rules.py counts it, so that they are routed again on the clock layers. The route
  # stage left 31 trunks with pieces over 5 um in route_17, where its router mended markers; eco_17, which routed
  # trunks with the other nets, left 37, 3 of them over 50 um (182 um of met1 on ring_clk_level_3_1_repeat_1_net).
  # With pieces over 5 um alone taken, signoff_route18 ended with 172 shorter pieces on 74 trunks; the trunk pass
  # routed all 74 again on round 6's database with none left (runs/route18.rst).
  set stray 0
  set trunks [clock_trunks $block]
  set tech [[ord::get_db] getTech]
  dict for {name net} $trunks {
    set longest [longest_segments $net {met1 met2}]
    foreach layer {met1 met2} {
      set metal [$tech findLayer $layer]
      # The decoder gives centre lines; a piece's shape is one width longer.
      if {[dict get $longest $layer] + [$metal getWidth] > 2 * [$metal getPitch]} {
        dict set changed $name $net
        incr stray
        break
      }
    }
  }
  puts "eco: round $round: $stray clock trunks with a met1 or met2 piece longer than two pitches"

  # Take the wires off the changed trunks now, and list the other changed nets, whose wires the route's first pass
  # takes off (see below).
  set later [open $build/eco/round${round}_later.txt w]
  dict for {name net} $changed {
    if {[dict exists $trunks $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } else {
      puts $later $name
    }
  }
  close $later
  set diodes [llength [lmap inst [$block getInsts] {expr {[string match ANTENNA_* [$inst getName]] && ![dict exists $before [$inst getName]] ? $inst : [continue]}}]]
  puts "eco: round $round ([expr {$antenna_round ? "antennas" : "timing"}]) changed $cells cells ($diodes diodes, $strengthened clock cells strengthened, $pulled SRAM output buffers moved, [dict size $spread_names] cells at markers spread) on [dict size $changed] nets"

  # Route the changed nets, each pass in a session of its own (see the top of this script). The first pass routes
  # the changed trunks on the clock layers alone for three iterations, with the wires taken off the other changed
  # nets and their pins disconnected meanwhile; the signal pass routes on every layer in the sessions described below.
  # With every changed net open in the first pass, 301 nets on met3 and met4 alone stood at 20,676 violations 40% into
  # the router's first iteration (eco_17).
  global_route -end_incremental
  global_connect
  set pre $build/eco/round${round}_pre.odb
  set trunks_db $build/eco/round${round}_trunks.odb
  set db $build/eco/round$round.odb
  write_db $pre
  file delete $reports/eco_drc_$round.rpt $reports/eco_trunks_drc_$round.rpt
  # Where the trunk pass fails, say so and route every changed net in the signal pass alone.
  set route_in $trunks_db
  if {[catch {
    exec env ECO_ROUTE_MODE=trunks ECO_ROUTE_IN=$pre ECO_ROUTE_OUT=$trunks_db ECO_ROUND=$round \
      ECO_ROUTE_LATER=$build/eco/round${round}_later.txt [info nameofexecutable] -no_init -exit -threads $threads \
      $root/flow/eco_route.tcl >@ stdout 2>@ stderr
  } message]} {
    puts "eco: round $round: the trunk pass failed ($message); the signal pass routes every changed net"
    set route_in $pre
  }
  # The signal pass holds the routed clock trunks as special wiring (flow/hold_trunks.py), as the route stage does, so
  # that the router cannot take them onto met1 and met2 where it mends its markers. A trunk that a marker left by the
  # last route names is given back before the route, so that the router can mend that marker by moving it.
  set held_db $build/eco/round${round}_held.odb
  set held $build/eco/round${round}_held.txt
  set marker_file [expr {$markers && [file exists $marker_report] ? $marker_report : ""}]
  exec [info nameofexecutable] -python -no_splash -no_init -exit $root/flow/hold_trunks.py $route_in $held_db $held \
    >@ stdout 2>@ stderr
  # The signal pass runs in sessions of the router, as the route stage does (flow/route.tcl): the first runs the
  # router's iterations 0 to 8 on the held database, and each later one goes on down the router's strategy list in
  # single-step mode from that session's database, until one leaves no marker or the list is spent; a last session
  # gives the held trunks back. A plain pass of 30 iterations in one session went from 11,486 violations after
  # iteration 0 to 1,865 after iteration 7 in round 1 of route_22's ECO stage, each iteration 7 to 10 minutes on 12
  # threads, and a stop lost the whole round. Each session's database is kept as eco/roundR_chunkN.odb with a key
  # that names the content hash of the held database, or the key of the session before, the session's form and the
  # thread count; a round run again from the same inputs takes up the sessions whose keys match.
  set chunk_in $held_db
  set key "round $round held [lindex [exec sha256sum $held_db] 0] layers $signal_layers seed $route_seed"
  set chunk 0
  set chunk_report ""
  foreach form $eco_route_sessions {
    incr chunk
    set key "after [lindex [exec sha256sum << $key] 0] threads $threads form $form"
    set chunk_out $build/eco/round${round}_chunk$chunk.odb
    set chunk_report $reports/eco_drc_${round}_$chunk.rpt
    if {[file exists $chunk_out] && [file exists $chunk_report] && [file exists $chunk_out.key]
        && [string trim [read [open $chunk_out.key]]] eq $key} {
      puts "eco: round $round: route session $chunk ($form) taken from an earlier run of the same inputs"
    } else {
      file delete $chunk_out $chunk_out.key $chunk_out.growth $chunk_report
      set session_start [clock seconds]
      if {[lindex $form 0] eq "plain"} {
        exec env ECO_ROUTE_MODE=signals ECO_ROUTE_IN=$chunk_in ECO_ROUTE_HELD=$held ECO_ROUTE_MARKERS=$marker_file \
          ECO_ROUTE_OUT=$chunk_out ECO_ROUND=$round ECO_ROUTE_REPORT=$chunk_report \
          ECO_ROUTE_ITERATIONS=[lindex $form 1] ECO_ROUTE_LATER=$build/eco/round${round}_later.txt \
          [info nameofexecutable] -no_init -exit -threads $threads $root/flow/eco_route.tcl >@ stdout 2>@ stderr
      } else {
        set growth [expr {[file exists $chunk_in.growth] ? [string trim [read [open $chunk_in.growth]]] : 0}]
        exec env ROUTE_PART=chunk ROUTE_FORM=$form ROUTE_GROWTH=$growth ROUTE_IN=$chunk_in ROUTE_OUT=$chunk_out \
          ROUTE_REPORT=$chunk_report [info nameofexecutable] -no_init -exit -threads $threads $root/flow/route.tcl \
          >@ stdout 2>@ stderr
      }
      if {![file exists $chunk_out] || ![file exists $chunk_report]} {
        error "eco: round $round: route session $chunk ($form) wrote no database or no marker report"
      }
      set key_channel [open $chunk_out.key w]
      puts $key_channel $key
      close $key_channel
      puts "eco: round $round: route session $chunk ($form) took [expr {([clock seconds] - $session_start) / 60}] minutes"
    }
    set markers [regexp -all -line {^\s*violation type:} [read [open $chunk_report]]]
    puts "eco: round $round: route session $chunk left $markers router markers"
    set chunk_in $chunk_out
    if {$markers == 0} break
  }
  file copy -force $chunk_report $reports/eco_drc_$round.rpt
  exec env ECO_ROUTE_MODE=release ECO_ROUTE_IN=$chunk_in ECO_ROUTE_HELD=$held ECO_ROUTE_MARKERS=$marker_file \
    ECO_ROUTE_OUT=$db ECO_ROUND=$round [info nameofexecutable] -no_init -exit -threads $threads \
    $root/flow/eco_route.tcl >@ stdout 2>@ stderr
  if {![file exists $db]} {
    error "eco: round $round: the release session wrote no [file tail $db]"
  }
  file delete $pre $trunks_db $held_db $held $held.guides $held.free $held.free.guides $held.rest $held.rest.guides \
    $build/eco/round${round}_later.txt
  foreach file [glob -nocomplain $build/eco/round${round}_chunk*] {
    file delete $file
  }
  puts $round_figures [format "%-6s %9.3f %9.3f %6d %6d %8d %8d %7d %7d %8d %7.1f" $round $setup $hold $slew $cap $antennas \
    $diodes $cells [dict size $changed] $markers [expr {([clock seconds] - $start) / 60.0}]]
  close $round_figures
  set last [open $build/eco/last_round w]
  puts $last $round
  close $last
  exit
}
close $round_figures
puts [read [open $reports/eco_rounds.txt]]

# timing at both corners on the last extraction
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count $timing_paths -sort_by_slack -format full_clock_expanded -digits 3 > $reports/eco_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
write_stage_metrics eco_timing

# router markers and antennas left
set metrics [open $reports/eco_metrics.txt w]
puts $metrics "rounds [expr {$round - 1}]"
if {$::env(ECO_RESUMED) ne ""} {
  puts $metrics "resumed_after_round $::env(ECO_RESUMED)"
}
puts $metrics "router_markers $markers"
puts $metrics "antenna_nets $antennas"
close $metrics
puts [read [open $reports/eco_metrics.txt]]
write_db $build/6_eco.odb
