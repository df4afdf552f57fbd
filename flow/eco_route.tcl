# Detailed routing of one ECO round, each pass in a session of its own: ECO_ROUTE_MODE=trunks routes the changed clock
# trunks on the clock layers alone for three iterations, with the other changed nets, which ECO_ROUTE_LATER lists,
# taken off and hidden; ECO_ROUTE_MODE=signals routes on every layer for the router's iterations 0 to
# ECO_ROUTE_ITERATIONS, with the clock trunks held as special wiring, those in the table ECO_ROUTE_HELD
# (flow/hold_trunks.py) that ECO_ROUTE_MARKERS names given back before the route, and writes its database with the
# other trunks still held; later sessions of the router go on from that database (flow/route.tcl, ROUTE_PART=chunk),
# and ECO_ROUTE_MODE=release gives the held trunks back at the end. ECO_ROUTE_IN and ECO_ROUTE_OUT name the
# databases, ECO_ROUND the round.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]
set_thread_count $threads
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set mode $::env(ECO_ROUTE_MODE)
set round $::env(ECO_ROUND)

# Route, and where the router stops on DRT-1231 (a pin without an access point, seen in eco_16 on an SRAM pin whose
# net the round had not changed), take the wires off the nets of the pins that it names and route again, at most
# three times. Any other error stops the stage.
proc route_with_retry {report iterations} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $iterations -or_seed $::route_seed -output_drc $report -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {-> name} $pins {
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names $name, which is no connected pin"
      }
      set net [$iterm getNet]
      puts "eco: round $::round, attempt $attempt: no access point at $name, wires taken off [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: round $::round: the detailed router found no access point after three attempts"
}

# the changed nets other than trunks, whose old wires stand until the trunks are routed
proc take_off_later_wires {} {
  set names [split [string trim [read [open $::env(ECO_ROUTE_LATER)]]] "\n"]
  set taken 0
  foreach name $names {
    if {$name eq ""} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: round $::round: the changed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco: round $::round: wires taken off $taken changed nets"
}

# Split the table of held trunks ECO_ROUTE_HELD into those that a marker of the last route names (ECO_ROUTE_MARKERS,
# empty where that route left none), written to <table>.free, and the others, written to <table>.rest, each with its
# guides. Return the two counts.
proc split_held {round} {
  set named {}
  if {$::env(ECO_ROUTE_MARKERS) ne ""} {
    set text [read [open $::env(ECO_ROUTE_MARKERS)]]
    set sources [regexp -all -inline -line {^\s*srcs:.*$} $text]
    if {[llength $sources] != [regexp -all -line {^\s*violation type:} $text]} {
      error "eco: round $round: $::env(ECO_ROUTE_MARKERS) does not give one source line for each marker"
    }
    foreach line $sources {
      foreach item [lrange [split [string trim $line]] 1 end] {
        # The report names a net as the database does, bus brackets escaped.
        if {[string match net:* $item]} {
          dict set named [string range $item 4 end] 1
        }
      }
    }
  }
  set held $::env(ECO_ROUTE_HELD)
  foreach part {free rest} {
    set table($part) [open $held.$part w]
    set guides($part) [open $held.$part.guides w]
  }
  set count(free) 0
  set count(rest) 0
  foreach line [split [string trim [read [open $held]]] "\n"] {
    set part [expr {[dict exists $named [lindex $line 0]] ? "free" : "rest"}]
    puts $table($part) $line
    incr count($part)
  }
  foreach line [split [string trim [read [open $held.guides]]] "\n"] {
    if {$line eq ""} continue
    puts $guides([expr {[dict exists $named [lindex $line 0]] ? "free" : "rest"}]) $line
  }
  foreach part {free rest} {
    close $table($part)
    close $guides($part)
  }
  return [list $count(free) $count(rest)]
}

if {$mode eq "trunks"} {
  # Route the changed clock trunks, and any net that repair created, on the clock layers alone for the router's
  # iterations 0 to 2 (-droute_end_iter 2), which leave routed nets as they stand. The other changed nets lose their
  # wires first and are hidden from the router by disconnecting their pins, and the signal pass routes them on every
  # layer. Clock trunks rerouted with the other nets on every layer took met1 and met2 (eco_17: 182 um of met1 on
  # ring_clk_level_3_1_repeat_1_net, whose loads then read 0.89 ns of slew at ss). Hiding the other nets as special
  # nets made the router crash on writing its access points back (signal 11 in dbITerm::setAccessPoint). With their
  # old wires kept, the router, held to met3 and met4, moved unchanged nets by the markers of those wires onto met3 and
  # met4 too, and the pass stood at 17,161 violations after iteration 2 (runs/signoff_route17.rst).
  set trunks [clock_trunks $block]
  set open_trunks [lmap name [dict keys $trunks] {expr {[[dict get $trunks $name] getWire] eq "NULL" ? $name : [continue]}}]
  puts "eco: round $round: [llength $open_trunks] clock trunks to route on $clock_layers"
  take_off_later_wires
  set hidden {}
  set ports_in_view 0
  foreach name [split [string trim [read [open $::env(ECO_ROUTE_LATER)]]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    # A port net stays in view: with its cell pins disconnected and its port left, the router stopped on DRT-0222
    # (fs_rsp_data[79], signoff_route18's round 1), and with the port disconnected too it crashed on reading the
    # design (signal 11 in TopLayerBTermHandler::processBTermsAboveTopLayer).
    if {[llength [$net getBTerms]]} {
      incr ports_in_view
      continue
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach pin [$net getITerms] {
      lappend hidden [list $pin $net $kept]
      $pin disconnect
    }
  }
  puts "eco: round $round: [llength $hidden] pins of the other changed nets hidden from the trunk pass, $ports_in_view port nets left in view"
  if {[llength $open_trunks]} {
    set_routing_layers -signal $clock_layers
    route_with_retry $reports/eco_trunks_drc_$round.rpt 2
  }
  foreach entry $hidden {
    lassign $entry pin net kept
    $pin connect $net
    $net setDoNotTouch $kept
  }
} elseif {$mode eq "signals"} {
  # Give back before the route the held trunks that a marker of the last route names, so that the router can move
  # them to mend it; the others stand held until the release.
  lassign [split_held $round] free rest
  if {$free} {
    release_trunks $block $::env(ECO_ROUTE_HELD).free
  }
  puts "eco: round $round: $free clock trunks that markers name given back before the route"
  take_off_later_wires
  set_routing_layers -signal $signal_layers
  route_with_retry $::env(ECO_ROUTE_REPORT) $::env(ECO_ROUTE_ITERATIONS)
} elseif {$mode eq "release"} {
  lassign [split_held $round] free rest
  if {$rest} {
    release_trunks $block $::env(ECO_ROUTE_HELD).rest
  }
  puts "eco: round $round: $rest clock trunks released after the route"
} else {
  error "eco: ECO_ROUTE_MODE is '$mode', not trunks, signals or release"
}
write_db $::env(ECO_ROUTE_OUT)
