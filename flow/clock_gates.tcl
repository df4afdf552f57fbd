# Clock gates and clock tree

# Split clock loads into groups of at most size loads that each fit in a square of the given side, cutting the
# longer extent each time. A load is a list of its pin and its x and y in microns.
proc split_clock_loads {loads size side} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width <= $side && $height <= $side} {
    return [list $loads]
  }

  # Cut at the middle of the longer extent where the loads spread wider than the side. Otherwise cut at the median,
  # so that the groups, and the delays of their drivers, come out alike.
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set low [lindex $sorted 0 $axis]
  set high [lindex $sorted end $axis]
  set cut [expr {[llength $sorted] / 2}]
  if {$high - $low > $side} {
    set middle [expr {($low + $high) / 2.0}]
    set cut [llength [lmap load $sorted {expr {[lindex $load $axis] < $middle ? 1 : [continue]}}]]
  }
  return [concat \
    [split_clock_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $side] \
    [split_clock_loads [lrange $sorted $cut end] $size $side]]
}

# Return the output pin of an instance.
proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] has no output"
}

# Give each group of a clock driver's loads its own copy of the driver, placed at the centre of the group. Every
# copy takes the input nets of the original, so that a gate copy keeps its clock, enable and scan enable. Return
# the number of copies.
proc copy_clock_driver {driver size side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$driver getMaster]
  set output [output_pin $driver]
  set output_name [[$output getMTerm] getName]
  set net [$output getNet]

  # collect the loads with their centres
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set box [[$pin getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {![llength $loads]} {
    return 0
  }

  # The original keeps the first group, and each further group gets a copy on a net of its own.
  set drivers {}
  set index 0
  foreach group [split_clock_loads $loads $size $side] {
    if {$index == 0} {
      set copy $driver
    } else {
      set copy [odb::dbInst_create $block $master "[$driver getName]_copy_$index"]
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set group_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
      $group_net setSigType CLOCK
      [$copy findITerm $output_name] connect $group_net
      foreach load $group {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $group_net
      }
    }

    # place the driver at the centre of its loads
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] * $dbu - [$master getWidth] / 2)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] * $dbu - [$master getHeight] / 2)}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend drivers $copy
    incr index
  }

  # Check that every load of the original hangs on exactly one driver of its family.
  set reached 0
  foreach copy $drivers {
    incr reached [expr {[llength [[[$copy findITerm $output_name] getNet] getITerms]] - 1}]
  }
  if {$reached != [llength $loads]} {
    error "[$driver getName]: [llength $loads] loads before copying, $reached after"
  }
  return [expr {[llength $drivers] - 1}]
}

# Copy every clock gate into one gate per local group of its registers, on the given master. A gate then drives
# its group directly, as a leaf buffer of the tree would.
proc copy_clock_gates {pattern master_name size side} {
  set master [[ord::get_db] findMaster $master_name]
  set copies 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$gate getMaster] getName]]} continue
    $gate swapMaster $master
    incr copies [copy_clock_driver $gate $size $side]
  }
  puts "clock gates: $copies copies added"
}

# List the register and latch clock pins that no clock reaches.
proc unclocked_pins {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock
  set report [utl::teeStringEnd]
  return [lsort [regexp -all -inline -line {^  \S+$} $report]]
}

# Return a load pin with its centre in microns.
proc load_at {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$pin getBBox]
  return [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Drive each group of loads from a new buffer at the centre of the group, with its input on the net that the loads
# leave. The strengths list pairs a number of loads with the master for groups of up to that many, so that a small
# group gets a weak buffer and arrives no sooner than a full one. Return the input pins of the new buffers with
# their centres.
proc drive_clock_groups {net loads strengths side prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [lindex $strengths end-1]
  set inputs {}
  set index 0
  foreach group [split_clock_loads $loads $size $side] {
    foreach {most master_name} $strengths {
      if {[llength $group] <= $most} break
    }
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set group_net [odb::dbNet_create $block ${prefix}_${index}_net]
    $group_net setSigType CLOCK
    [output_pin $buffer] connect $group_net
    foreach load $group {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $group_net
    }
    set input [$buffer findITerm A]
    $input connect $net

    # place the buffer at the centre of its group
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list $input $x $y]
    incr index
  }
  return $inputs
}

# Build the clock tree of a port. A leaf buffer of about a gate's delay drives each local group of ungated registers,
# so that they sit one cell below level 1, as the gated registers do. Each level-1 net drives one kind of load alone:
# leaf buffers, clock gates, the inverters of falling-edge registers, SRAM clock pins or early registers. A net above
# the final stage then reaches no clock pin, and each kind can be delayed apart from the others. Each further level
# groups the buffers of the level below, and the top level stands at the given point, where the branches part. The
# early registers get a level 2 of their own that stays on the port, so that their branch leaves the trunk at the pin
# instead of running down to the parting point and back. Return the number of buffers.
proc build_clock_tree {port leaf levels early top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]

  # Sort the loads into ungated registers, gates, inverters of falling-edge registers, SRAMs and early registers.
  set kinds [dict create leaf {} gate {} inverter {} macro {} early {}]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match $::clock_gate_cells [[$inst getMaster] getName]]} {
      dict lappend kinds gate [load_at $pin]
    } elseif {[regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
      dict lappend kinds inverter [load_at $pin]
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend kinds macro [load_at $pin]
    } elseif {[$inst getName] in $early} {
      dict lappend kinds early [load_at $pin]
    } else {
      dict lappend kinds leaf [load_at $pin]
    }
  }

  # leaf buffers for the ungated registers
  lassign $leaf strengths side
  set count 0
  if {[llength [dict get $kinds leaf]]} {
    dict set kinds leaf [drive_clock_groups $net [dict get $kinds leaf] $strengths $side ${port}_leaf]
    set count [llength [dict get $kinds leaf]]
  }

  # level 1, one kind of load to a net
  lassign [lindex $levels 0] strengths side
  set loads {}
  foreach kind {leaf gate inverter macro early} {
    if {![llength [dict get $kinds $kind]]} continue
    set inputs [drive_clock_groups $net [dict get $kinds $kind] $strengths $side ${port}_level_1_$kind]
    incr count [llength $inputs]
    if {$kind eq "early"} {
      set early_loads $inputs
    } else {
      lappend loads {*}$inputs
    }
  }

  # level 2 of the early registers, left on the port
  lassign [lindex $levels 1] strengths side
  if {[info exists early_loads]} {
    incr count [llength [drive_clock_groups $net $early_loads $strengths $side ${port}_level_2_early]]
  }

  # levels above
  set depth 2
  foreach level [lrange $levels 1 end] {
    lassign $level strengths side
    set loads [drive_clock_groups $net $loads $strengths $side ${port}_level_$depth]
    incr count [llength $loads]
    incr depth
  }

  # Move the top level to the point where the branches part, so that the port drives one short trunk.
  lassign $top x y
  foreach load $loads {
    set buffer [[lindex $load 0] getInst]
    set master [$buffer getMaster]
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  }
  return $count
}

# Repeat the long tree nets of levels 2 and above with repeaters spaced along the line from the driver to the centre
# of its loads, so that no long net slows the clock's slew. Level-1 nets, whose names carry their kind of load, and the
# early level 2 are left out. Every net of a level gets as many repeaters as its longest net needs, one for each
# started length beyond the first, so that the branches stay the same number of cells deep.
# Return the number of repeaters.
proc repeat_clock_nets {ports length master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]

  # Find each level's nets with their drivers, loads and farthest load.
  set levels [dict create]
  foreach net [$block getNets] {
    if {![regexp "^(([join $ports |])_level_\\d+)_\\d+_net\$" [$net getName] -> level]} continue
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [load_at $pin]
      } elseif {[$pin isInputSignal]} {
        lappend loads [load_at $pin]
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign $driver pin x0 y0
    set far [tcl::mathfunc::max {*}[lmap load $loads { expr {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0)} }]]
    dict lappend levels $level [list $net $x0 $y0 $loads $far]
  }

  set count 0
  dict for {level nets} $levels {
    set far [tcl::mathfunc::max {*}[lmap entry $nets { lindex $entry 4 }]]
    set repeats [expr {int(ceil($far / double($length))) - 1}]
    if {$repeats <= 0} continue
    foreach entry $nets {
      lassign $entry net x0 y0 loads
      set name [regsub {_net$} [$net getName] ""]
      set x1 [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
      set y1 [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]

      # chain the repeaters from the driver, each taking over the loads
      set current $net
      for {set index 1} {$index <= $repeats} {incr index} {
        set buffer [odb::dbInst_create $block $master ${name}_repeat_$index]
        set output [odb::dbNet_create $block ${name}_repeat_${index}_net]
        $output setSigType CLOCK
        [output_pin $buffer] connect $output
        foreach load $loads {
          set load_pin [lindex $load 0]
          $load_pin disconnect
          $load_pin connect $output
        }
        [$buffer findITerm A] connect $current
        set x [expr {$x0 + ($x1 - $x0) * $index / ($repeats + 1.0)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / ($repeats + 1.0)}]
        $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
        $buffer setPlacementStatus PLACED
        set current $output
        incr count
      }
    }
  }
  return $count
}

# Return the clock arrival at an instance pin at the slow corner, in ns.
proc clock_arrival {inst pin_name} {
  return [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
}

# Return the clock input pin of a tree cell, or nothing for a register or macro.
proc clock_tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match $::clock_gate_cells $master]} {
    return CLK
  }
  if {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkdlybuf4s* $master]} {
    return A
  }
  return ""
}

# Walk the clock tree of a port from its pin. Return a dict with the tree cells in order from the pin down, the
# child cells of each, and the clock pins below each as pairs of instance and pin name.
proc clock_tree {port} {
  set block [ord::get_db_block]
  set order {}
  set children [dict create]
  set sinks [dict create]
  set queue [list [list "" [[$block findBTerm $port] getNet]]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry parent net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set input [clock_tree_input $inst]
      if {$input eq [[$pin getMTerm] getName]} {
        lappend order $inst
        dict lappend children $parent $inst
        lappend queue [list $inst [[output_pin $inst] getNet]]
      } else {
        dict lappend sinks $parent [list $inst [[$pin getMTerm] getName]]
      }
    }
  }
  return [dict create order $order children $children sinks $sinks]
}

# Return for each tree cell how much later its clock may come: the least margin between the target and the arrival
# at any clock pin below it. The macros aim one final stage early, and the early registers at their own target.
proc clock_margins {tree target stage early_target early} {
  set margins [dict create]
  foreach inst [lreverse [dict get $tree order]] {
    set margin 1e9
    foreach sink [expr {[dict exists $tree sinks $inst] ? [dict get $tree sinks $inst] : {}}] {
      lassign $sink load pin_name
      set goal $target
      if {[[$load getMaster] isBlock]} {
        set goal [expr {$target - $stage}]
      } elseif {[$load getName] in $early} {
        set goal $early_target
      }
      set margin [expr {min($margin, $goal - [clock_arrival $load $pin_name])}]
    }
    foreach child [expr {[dict exists $tree children $inst] ? [dict get $tree children $inst] : {}}] {
      set margin [expr {min($margin, [dict get $margins $child])}]
    }
    dict set margins $inst $margin
  }
  return $margins
}

# Put a delay cell ahead of a pin, beside its instance, and return the new cell.
proc insert_clock_delay {inst pin_name master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  set delay [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $net
  [output_pin $delay] connect $delayed
  $pin disconnect
  $pin connect $delayed
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

# Choose delay cells whose estimated delays add up to a margin without passing it by more than the tolerance.
# Return pairs of master and delay.
proc choose_clock_delays {margin cells step tolerance} {
  set chosen {}
  while {$margin >= $step} {
    set pick ""
    foreach {master delay} $cells {
      if {$delay <= $margin + $tolerance} {
        set pick [list $master $delay]
      }
    }
    if {$pick eq ""} break
    lappend chosen $pick
    set margin [expr {$margin - [lindex $pick 1]}]
  }
  return $chosen
}

# Return the tree cells of a port whose names match a pattern, in order from the pin down.
proc clock_tree_cells {tree pattern} {
  return [lmap inst [dict get $tree order] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}

# Return the parent of each tree cell.
proc clock_tree_parents {tree} {
  set parents [dict create]
  dict for {parent kids} [dict get $tree children] {
    foreach kid $kids {
      dict set parents $kid $parent
    }
  }
  return $parents
}

# Swap cells to the next weaker master of their family where the branch below is early enough, so that the branch
# arrives later without another cell. Each entry pairs the cell with the tree cell that heads the branch. Undo every
# swap that left the branch late or its clock slow. Return the number of cells kept on a weaker master.
proc weaken_clock_cells {tree entries families target stage early_target early tolerance slew_limit} {
  set margins [clock_margins $tree $target $stage $early_target $early]
  set swapped {}
  foreach entry $entries {
    lassign $entry inst head
    if {[dict get $margins $head] < $tolerance} continue
    foreach family $families {
      set index [lsearch -exact $family [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $family] - 1} {
        lappend swapped [list $inst $head [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $family $index+1]]
        break
      }
    }
  }
  estimate_parasitics -placement

  # Undo the swaps that went too far.
  set margins [clock_margins $tree $target $stage $early_target $early]
  set kept 0
  foreach entry $swapped {
    lassign $entry inst head master
    set slew [get_property [sta::find_pin "[$inst getName]/[[[output_pin $inst] getMTerm] getName]"] slew_max]
    if {[dict get $margins $head] < -$tolerance || $slew > $slew_limit} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
      incr kept
    }
  }
  if {$kept < [llength $swapped]} {
    estimate_parasitics -placement
  }
  return $kept
}

# Move each tree cell to the next stronger master of its family while a register, gate or macro clock pin that it
# drives is slower than the limit at ss. A cell that is already on the strongest master gets a copy that takes half
# its loads. The inputs of clock buffers are left out, since copying the root buffer for them loaded the clock pin
# with four copies. Return the number of cells moved or copied.
proc strengthen_clock_cells {port families slew_limit} {
  set moved 0
  set copied [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set slow {}
    foreach inst [dict get [clock_tree $port] order] {
      foreach pin [[[output_pin $inst] getNet] getITerms] {
        if {![$pin isInputSignal] || [clock_tree_input [$pin getInst]] eq "A"} continue
        if {[get_property [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max] > $slew_limit} {
          lappend slow $inst
          break
        }
      }
    }
    set count 0
    foreach inst $slow {
      foreach family $families {
        set index [lsearch -exact $family [[$inst getMaster] getName]]
        if {$index > 0} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $family $index-1]]
          incr count
          break
        }
        set loads [expr {[llength [[[output_pin $inst] getNet] getITerms]] - 1}]
        if {$index == 0 && $loads > 2 && ![dict exists $copied [$inst getName]]} {
          dict set copied [$inst getName] 1
          incr count [copy_clock_driver $inst [expr {($loads + 1) / 2}] 10000]
          break
        }
      }
    }
    if {!$count} break
    incr moved $count
    estimate_parasitics -placement
  }
  return $moved
}

# Delay the early branches of a port's tree so that every register clock arrives with the latest one at the slow
# corner, each macro one final stage earlier, and the early registers at the early target or with the macros when
# that is earlier. Delay cells go ahead of level buffers, a level at a time from the top, each sized by the margin
# measured after the level above, so that a branch gets its delay in one place. Weaker masters on the delay cells
# next to level 1, on level 1 and on the leaf buffers then take up what is left. Return the number of delay cells.
proc balance_clock_tree {port early early_limit cells families step tolerance slew_limit} {
  set tree [clock_tree $port]
  set parents [clock_tree_parents $tree]

  # latest arrival, and the mean final stage
  set latest 0.0
  set stages {}
  dict for {inst loads} [dict get $tree sinks] {
    if {$inst eq ""} continue
    set input [clock_arrival $inst [clock_tree_input $inst]]
    foreach sink $loads {
      lassign $sink load pin_name
      if {[$load getName] in $early} continue
      set arrival [clock_arrival $load $pin_name]
      set latest [expr {max($latest, $arrival)}]
      lappend stages [expr {$arrival - $input}]
    }
  }
  set stage [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
  set early_target [expr {min($latest - $stage, $early_limit)}]
  puts [format "%s: latest clock %.3f ns, final stage %.3f ns, early target %.3f ns" $port $latest $stage $early_target]

  # delay cells, a level at a time
  set levels [lsort -integer -decreasing -unique [lmap inst [dict get $tree order] {
    expr {[regexp "^${port}_level_(\\d+)_" [$inst getName] -> level] ? $level : [continue]}
  }]]
  set count 0
  set nearest [dict create]
  foreach level [concat $levels 1] {
    set margins [clock_margins $tree $latest $stage $early_target $early]
    set added [dict create]
    foreach inst [clock_tree_cells $tree ${port}_level_${level}_*] {

      # Count what a repeater's driver on this level already takes.
      set parent [dict get $parents $inst]
      set before [expr {[dict exists $added $parent] ? [dict get $added $parent] : 0.0}]
      set delay 0.0
      set allowed [expr {$level == 1 ? 0.0 : $tolerance}]
      foreach pick [choose_clock_delays [expr {[dict get $margins $inst] - $before}] $cells $step $allowed] {
        lassign $pick master estimate
        set cell [insert_clock_delay $inst [clock_tree_input $inst] $master [$inst getName]_delay_[incr count]]
        if {$level == 1} {
          dict set nearest $inst $cell
        }
        set delay [expr {$delay + $estimate}]
      }
      dict set added $inst [expr {$before + $delay}]
    }
    estimate_parasitics -placement
  }

  # Give each macro that is still early delay cells of its own, since its level-1 buffer was delayed only as far as
  # the latest macro below it allowed.
  foreach inst [dict get $tree order] {
    foreach sink [expr {[dict exists $tree sinks $inst] ? [dict get $tree sinks $inst] : {}}] {
      lassign $sink load pin_name
      if {![[$load getMaster] isBlock]} continue
      set margin [expr {$latest - $stage - [clock_arrival $load $pin_name]}]
      foreach pick [choose_clock_delays $margin $cells $step 0.0] {
        insert_clock_delay $load $pin_name [lindex $pick 0] [$load getName]_clock_delay_[incr count]
      }
    }
  }
  estimate_parasitics -placement

  # Weaken the delay cells next to level 1 first, then the tree cells of each group.
  set groups [list [lmap {inst cell} $nearest {list $cell $inst}]]
  foreach name {level_1 leaf} {
    lappend groups [lmap inst [clock_tree_cells $tree ${port}_${name}_*] {list $inst $inst}]
  }
  foreach group $groups {
    for {set round 0} {$round < 4} {incr round} {
      set kept [weaken_clock_cells $tree $group $families $latest $stage $early_target $early $tolerance $slew_limit]
      puts "$port: $kept cells on weaker masters"
      if {!$kept} break
    }
  }
  return $count
}
