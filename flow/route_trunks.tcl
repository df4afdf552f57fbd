# Clock trunk routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set_thread_count $threads
read_db $build/6_1_groute.odb
set block [ord::get_db_block]

# Trace the clock nets from the clock pins of flops, gates and SRAMs back to the ports, as scripts/check_rules.py does.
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

# Keep the trunks, the clock nets that drive a pin other than a clock pin or an antenna diode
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

# Hide the other signal nets from the router and set their guides aside. The router reads the guides of special nets
# too, and stops on those whose met1 and met2 parts lie below the layers (DRT-0218).
set hidden {}
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} continue
  $net setSpecial
  lappend hidden $net
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
}
puts "route_trunks: [dict size $trunks] of [dict size $clock_nets] clock nets routed alone on $clock_layers"

# Route the trunks alone on met3 and met4, with via stacks down to their pins (rule a). Routed with the other nets,
# they reached their pins and the tracks of their global route by met1 and met2 jogs, since the detailed router
# has no layer range of its own for a net, and the global router moves an edge below a net's layers where met4 is
# full (runs/rule_a_trunks.rst).
set_routing_layers -signal $clock_layers
detailed_route -droute_end_iter $route_iterations -or_seed $route_seed \
  -output_drc $reports/route_trunks_drc.rpt -drc_report_iter_step 1 -verbose 1

# Give the other nets back with their guides. The full route runs in a session of its own, because the router keeps
# its copy of the design between runs and would see the restored nets as special still.
foreach net $hidden {
  $net clearSpecial
}
foreach entry $guides {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested jumper to_term
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
write_db $build/6_1_trunks.odb

# Count the markers left, which the full route mends
set markers 0
if {[file exists $reports/route_trunks_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/route_trunks_drc.rpt]]]
}
puts "route_trunks: $markers router markers"
