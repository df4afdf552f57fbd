# Detailed routing after the first session (flow/route_start.tcl), in sessions of the router of their own, each
# taking up the last one's database, so that a stopped run starts again after the last whole session.
#
# Each session runs the router's iterations 0 to $route_chunk_end_iteration on the database before it. The router keeps
# the wires that it finds and mends their markers: route_21's second session, on 6_route_start.odb, left 10,508,
# 10,506 and 10,509 violations after its iterations 0 to 2 (10,505 before), and its iterations 3 to 5 went on to
# 8,206, 6,826 and 5,833 in 10 to 11 minutes each on 12 threads (runs/route21.rst). Sessions run until one leaves no
# marker, or $route_chunks of them have run. A last session gives the clock trunks their routed wires back, counts
# the antenna violations and writes 6_route.odb.
#
# Each session's database is kept as route/chunkN.odb, with a key file that names the stage's input hash (STAGE_HASH,
# which flow/flow.mk gives), the thread count and the session's number. A run whose key matches takes that session's
# database instead of running it again; the router gives the same result at the same thread count.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set route_chunk_end_iteration 9
set route_chunks 4

proc count_markers {report} {
  if {![file exists $report]} {
    error "route: $report is missing"
  }
  return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}

set part [expr {[info exists ::env(ROUTE_PART)] ? $::env(ROUTE_PART) : "driver"}]

if {$part eq "chunk"} {
  # one session of the router
  set_thread_count $threads
  read_db $::env(ROUTE_IN)
  set_routing_layers -signal $signal_layers
  detailed_route -droute_end_iter $route_chunk_end_iteration -or_seed $route_seed \
    -output_drc $::env(ROUTE_REPORT) -drc_report_iter_step 1 -verbose 1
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

if {$part ne "driver"} {
  error "route: ROUTE_PART is $part, not chunk or release"
}
if {![info exists ::env(STAGE_HASH)] || $::env(STAGE_HASH) eq ""} {
  error "route: STAGE_HASH is not set; run the stage through make route"
}
file mkdir $build/route
set db $build/6_route_start.odb
set last_report $reports/route_start_drc.rpt
for {set chunk 1} {$chunk <= $route_chunks} {incr chunk} {
  set out $build/route/chunk$chunk.odb
  set report $reports/route_drc_$chunk.rpt
  set key "$::env(STAGE_HASH) threads $threads session $chunk"
  set key_file $out.key
  if {[file exists $out] && [file exists $report] && [file exists $key_file]
      && [string trim [read [open $key_file]]] eq $key} {
    puts "route: session $chunk taken from an earlier run of the same inputs ([file tail $out])"
  } else {
    file delete $out $key_file
    set start [clock seconds]
    exec env ROUTE_PART=chunk ROUTE_IN=$db ROUTE_OUT=$out ROUTE_REPORT=$report \
      [info nameofexecutable] -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
    if {![file exists $out]} {
      error "route: session $chunk wrote no database"
    }
    set key_channel [open $key_file w]
    puts $key_channel $key
    close $key_channel
    puts "route: session $chunk took [expr {([clock seconds] - $start) / 60}] minutes"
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
