# Clock trunks of a database, for the ECO stage: the clock nets traced from the clock pins of flops, gates and SRAMs
# back to the ports, as scripts/check_rules.py and flow/route_trunks.tcl trace them, and of these the nets that drive
# a pin other than a clock pin or an antenna diode. Returns a dictionary of net names to nets.
proc clock_trunks {block} {
  set sinks {CLK clk0 clk1}
  set pending {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in $sinks && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
  set clock_nets [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    dict set clock_nets [$net getName] $net
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set source [$inst findITerm CLK]
      if {$source eq "NULL"} {
        set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}]
        set source [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
      }
      if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        lappend pending [$source getNet]
      }
    }
  }
  set trunks [dict create]
  dict for {name net} $clock_nets {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni $sinks
          && [[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        dict set trunks $name $net
        break
      }
    }
  }
  return $trunks
}

# The longest straight wire segment of a net on each of the given layers, in database units
proc longest_segments {net layers} {
  set longest [dict create]
  foreach layer $layers {
    dict set longest $layer 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $longest
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $previous] && [dict exists $longest $layer]} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        if {$length > [dict get $longest $layer]} {
          dict set longest $layer $length
        }
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous {}
    }
  }
  return $longest
}

# Give the nets that flow/hold_trunks.py held as special wiring their routed wires, pins and guides back, from its
# table.
# Returns the number of nets released.
proc release_trunks {block table} {
  set tech [[ord::get_db] getTech]
  set count 0
  foreach line [split [string trim [read [open $table]]] "\n"] {
    set pins [lassign $line name id boxes kept]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "release_trunks: $name is not a held net"
    }
    set wire [odb::dbWire_getWire $block $id]
    if {$wire eq "NULL" || [$wire getNet] ne "NULL"} {
      error "release_trunks: wire $id of $name is missing or attached to a net"
    }
    set found [llength [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]]
    if {$found != $boxes} {
      error "release_trunks: $name holds $found special boxes, not the $boxes that its wire gave"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach pin_name $pins {
      set pin [$block findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
        error "release_trunks: pin $pin_name of $name is missing or connected"
      }
      $pin connect $net
    }
    $net setDoNotTouch $kept
    incr count
  }
  foreach line [split [string trim [read [open $table.guides]]] "\n"] {
    if {$line eq ""} continue
    lassign $line name layer via_layer x0 y0 x1 y1 congested jumper to_term
    set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  return $count
}
