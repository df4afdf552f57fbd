# Detailed routing after the first session (flow/route_start.tcl), in sessions of the router of their own, each
# taking up the last one's database, so that a stopped run starts again after the last whole session.
#
# The router keeps the wires of a routed database and mends their markers. Its schedule is a list of strategies, one
# an iteration, whose costs rise and whose rip-up regions grow along the list. A plain detailed_route starts that list
# again in every session: on a routed database its iterations 0 to 2 keep the wires, and iterations 3 to 9 repeat the
# base costs. route_21's sessions of that form took 10,505 markers to 3,194 and then 1,810, and a third stalled at
# 2% to 4% an iteration (runs/route21.rst). The sessions below therefore run the two plain sessions, then go on down
# the list in single-step mode: each such session first runs one step that keeps the wires and finds their markers,
# then the strategies from where the last session stopped. A session ends early when no marker is left, and the
# sessions end when one leaves no marker or the list is spent. A last session gives the clock trunks their routed
# wires back, counts the antenna violations and writes 6_route.odb.
#
# Each session's database is kept as route/chunkN.odb with a key file. The key names the session's form and thread
# count and, for the first session, the content hash of 6_route_start.odb and the layer and seed settings, for each
# later one the key of the session before it. A run whose key matches takes that session's database instead of
# running it again; the router gives the same result at the same thread count. Changing the form of a session runs
# that session and the ones after it again. ROUTE_PART=keys prints the keys and runs nothing.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

# The sessions: "plain E" runs detailed_route's iterations 0 to E; "steps A B" runs the router's strategies A to B;
# "steps A B grow" leaves out the strategies that rip up every region and grows the clip size.
#
# In a plain detailed_route the router grows the clip size of its later strategies by 2 after each iteration in which
# a region stayed congested, up to 18 more, and single-step mode takes each size as given. In route_22, strategies 10
# to 32 at clip size 7 took 1,810 markers to 39, but strategy 33, which rips up every region, raised them to 573, and
# strategies 34 to 40 left 43, of them 29 met4 shorts with obstructions at x = 990.5 um, beside the east edge of two
# SRAMs, which session 5's database did not have (runs/route22.rst). From session 6 on, the driver leaves out the strategies that rip up
# every region, and grows the clip size by 2 after each step that takes off less than a tenth of the
# markers, up to $route_growth_limit more, the router's own limit; the growth carries on into the next session
# (route/chunkN.odb.growth). The router's congestion flag is not visible from a script, so a step that leaves most
# markers stands in for it. At clip size 9 a step took over 30 minutes on 12 threads, so these sessions hold two or
# three strategies each, and a stop loses less work.
#
# The list ends at strategy 38. The markers stood at 35 through strategies 35 to 38, at clip sizes 9 to 15, in the
# same spots, each among abutting small cells (mostly met1 and met2 shorts of about one via pad between two signal
# nets). The ECO stage's first round takes the wires off every net that a
# marker of the route names and routes those nets anew.
set route_sessions {
  {plain 9}
  {plain 9}
  {steps 10 16}
  {steps 17 24}
  {steps 25 32}
  {steps 33 35 grow}
  {steps 36 38 grow}
}

# The router's strategies 10 to 64 (OpenROAD drt, FlexDR strategy list), as size, offset, maze end iteration, costs of
# a DRC, a marker and a fixed shape, marker decay and rip-up mode (0 DRC, 1 ALL, 2 NEARDRC). The costs are given as
# multiples of the router's shape cost (8) and marker cost (32); guides are not followed from strategy 3 on.
set route_growth_limit 18
set route_shape_cost 8
set route_marker_cost 32
set route_strategies {
  10 {7  0  8  2 1   3 0.95  0}  11 {7 -1  8  2 1   3 0.95  0}  12 {7 -2  8  2 1   3 0.95  0}
  13 {7 -3  8  2 1   3 0.95  0}  14 {7 -4  8  2 1   3 0.95  0}  15 {7 -5  8  2 1   4 0.95  0}
  16 {7 -6  8  2 1   4 0.95  0}  17 {7 -3  8  1 1   4 0.95  1}  18 {7  0  8  4 1   4 0.95  0}
  19 {7 -1  8  4 1   4 0.95  0}  20 {7 -2  8  4 1  10 0.95  0}  21 {7 -3  8  4 1  10 0.95  0}
  22 {7 -4  8  4 1  10 0.95  0}  23 {7 -5  8  1 1  10 0.95  2}  24 {7 -6  8  4 1  10 0.95  0}
  25 {5 -2  8  1 1  10 0.95  1}  26 {7  0  8  8 2  10 0.95  0}  27 {7 -1  8  8 2  10 0.95  0}
  28 {7 -2  8  8 2  10 0.95  0}  29 {7 -3  8  8 2  10 0.95  0}  30 {7 -4  8  1 1  50 0.95  2}
  31 {7 -5  8  8 2  50 0.95  0}  32 {7 -6  8  8 2  50 0.95  0}  33 {3 -1  8  1 1  50 0.95  1}
  34 {7  0  8 16 4  50 0.95  0}  35 {7 -1  8 16 4  50 0.95  0}  36 {7 -2  8 16 4  50 0.95  0}
  37 {7 -3  8  1 1  50 0.95  2}  38 {7 -4  8 16 4  50 0.95  0}  39 {7 -5  8 16 4  50 0.95  0}
  40 {7 -6  8 16 4 100 0.99  0}  41 {3 -2  8  1 1 100 0.99  1}  42 {7  0 16 16 4 100 0.99  0}
  43 {7 -1 16 16 4 100 0.99  0}  44 {7 -2 16  1 1 100 0.99  2}  45 {7 -3 16 16 4 100 0.99  0}
  46 {7 -4 16 16 4 100 0.99  0}  47 {7 -5 16 16 4 100 0.99  0}  48 {7 -6 16 16 4 100 0.99  0}
  49 {3  0  8  1 1 100 0.99  1}  50 {7  0 32 32 8 100 0.999 0}  51 {7 -1 32  1 1 100 0.999 2}
  52 {7 -2 32 32 8 100 0.999 0}  53 {7 -3 32 32 8 100 0.999 0}  54 {7 -4 32 32 8 100 0.999 0}
  55 {7 -5 32 32 8 100 0.999 0}  56 {7 -6 32 32 8 100 0.999 0}  57 {3 -1  8  1 1 100 0.999 1}
  58 {7  0 64  1 1 100 0.999 2}  59 {7 -1 64 64 16 100 0.999 0} 60 {7 -2 64 64 16 100 0.999 0}
  61 {7 -3 64 64 16 100 0.999 0} 62 {7 -4 64 64 16 100 0.999 0} 63 {7 -5 64 64 16 100 0.999 0}
  64 {7 -6 64 64 16 100 0.999 0}
}

# The first step of a single-step session: the router's iteration 0 in its incremental form (rip-up mode 3), which
# keeps the routed wires and finds their markers, so that the strategies after it know where to rip up.
set route_seed_step {7 0 3 8 0 8 0.95 3 1}

proc count_markers {report} {
  if {![file exists $report]} {
    error "route: $report is missing"
  }
  return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}

set part [expr {[info exists ::env(ROUTE_PART)] ? $::env(ROUTE_PART) : "driver"}]

if {$part eq "chunk"} {
  # one session of the router
  set form $::env(ROUTE_FORM)
  set_thread_count $threads
  read_db $::env(ROUTE_IN)
  set_routing_layers -signal $signal_layers
  if {[lindex $form 0] eq "plain"} {
    detailed_route -droute_end_iter [lindex $form 1] -or_seed $route_seed \
      -output_drc $::env(ROUTE_REPORT) -drc_report_iter_step 1 -verbose 1
  } elseif {[lindex $form 0] eq "steps"} {
    detailed_route -single_step_dr -or_seed $route_seed -output_drc $::env(ROUTE_REPORT) -verbose 1
    ::drt::step_dr {*}$route_seed_step
    set markers [::drt::detailed_route_num_drvs]
    puts "route: seed step left $markers markers"
    set grow [expr {[lindex $form 3] eq "grow"}]
    set growth [expr {$grow ? $::env(ROUTE_GROWTH) : 0}]
    for {set index [lindex $form 1]} {$markers > 0 && $index <= [lindex $form 2]} {incr index} {
      if {![dict exists $route_strategies $index]} {
        error "route: no strategy $index"
      }
      lassign [dict get $route_strategies $index] size offset maze drc marker fixed decay mode
      if {$grow && $mode == 1} {
        puts "route: strategy $index (rip-up of every region) left out"
        continue
      }
      set size [expr {$size + $growth}]
      set start [clock seconds]
      set before $markers
      ::drt::step_dr $size $offset $maze [expr {$drc * $route_shape_cost}] [expr {$marker * $route_marker_cost}] \
        [expr {$fixed * $route_shape_cost}] $decay $mode 0
      set markers [::drt::detailed_route_num_drvs]
      puts "route: strategy $index at clip size $size left $markers markers in [expr {[clock seconds] - $start}] s"
      if {$grow && $markers > 0.9 * $before} {
        set growth [expr {min($growth + 2, $route_growth_limit)}]
      }
    }
    ::drt::step_end
    set growth_channel [open $::env(ROUTE_OUT).growth w]
    puts $growth_channel $growth
    close $growth_channel
  } else {
    error "route: session form $form is neither plain nor steps"
  }
  write_db $::env(ROUTE_OUT)
  exit
}

if {$part eq "release"} {
  # Give the trunks their routed wires back, and count the antenna violations on the routed wires. The ECO stage
  # repairs them together with timing, because each repair that changes nets costs the router about a whole route on
  # this design.
  read_db $::env(ROUTE_IN)
  set block [ord::get_db_block]
  source $root/flow/clock_trunks.tcl
  puts "route: [release_trunks $block $build/route_held.txt] clock trunks released"
  set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
  write_db $build/6_route.odb
  set markers [count_markers $reports/route_drc.rpt]
  set metrics [open $reports/route_metrics.txt w]
  puts $metrics "router_markers $markers"
  puts $metrics "antenna_nets $antenna_nets"
  close $metrics
  puts "route: $markers router markers, $antenna_nets nets with antenna violations"
  exit
}

if {$part ni {driver keys}} {
  error "route: ROUTE_PART is $part, not chunk, release, keys or driver"
}

# the key of each session, in order
set digest [lindex [exec sha256sum $build/6_route_start.odb] 0]
set key "start $digest layers $signal_layers seed $route_seed"
set keys {}
foreach form $route_sessions {
  set key "after [lindex [exec sha256sum << $key] 0] threads $threads form $form"
  lappend keys $key
}
if {$part eq "keys"} {
  set chunk 0
  foreach key $keys {
    puts "session [incr chunk]: $key"
  }
  exit
}

file mkdir $build/route
set db $build/6_route_start.odb
set last_report $reports/route_start_drc.rpt
set chunk 0
foreach form $route_sessions key $keys {
  incr chunk
  set out $build/route/chunk$chunk.odb
  set report $reports/route_drc_$chunk.rpt
  set key_file $out.key
  if {[file exists $out] && [file exists $report] && [file exists $key_file]
      && [string trim [read [open $key_file]]] eq $key} {
    puts "route: session $chunk ($form) taken from an earlier run of the same inputs ([file tail $out])"
  } else {
    file delete $out $key_file $report $out.growth
    set growth [expr {[file exists $db.growth] ? [string trim [read [open $db.growth]]] : 0}]
    set start [clock seconds]
    exec env ROUTE_PART=chunk ROUTE_FORM=$form ROUTE_GROWTH=$growth ROUTE_IN=$db ROUTE_OUT=$out ROUTE_REPORT=$report \
      [info nameofexecutable] -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
    if {![file exists $out]} {
      error "route: session $chunk wrote no database"
    }
    set key_channel [open $key_file w]
    puts $key_channel $key
    close $key_channel
    puts "route: session $chunk ($form) took [expr {([clock seconds] - $start) / 60}] minutes"
  }
  set markers [count_markers $report]
  puts "route: session $chunk left $markers router markers"
  set db $out
  set last_report $report
  if {$markers == 0} break
}
file copy -force $last_report $reports/route_drc.rpt
exec env ROUTE_PART=release ROUTE_IN=$db [info nameofexecutable] -no_init -exit -threads $threads [info script] \
  >@ stdout 2>@ stderr
if {![file exists $build/6_route.odb]} {
  error "route: the last session wrote no 6_route.odb"
}
