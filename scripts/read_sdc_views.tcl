# Constraint views read back

# Take every file from the command's environment, so that nothing of the flow is read.
foreach name {VIEW_MODE VIEW_SDC VIEW_NETLIST VIEW_LIBERTY VIEW_SPEF VIEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_sdc_views: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
puts "read_sdc_views: $mode from $sdc"

# Stop if the view sources any file, since the hand-off set holds only the view itself.
rename source view_source
proc source {args} {
  error "the view sources a file: [join $args]"
}

# Read the kit's cells, the SRAM, the hand-off netlist and its parasitics.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design ifrane_bve
read_spef $::env(VIEW_SPEF)

# Read the view, and fail on an error or on any name that matches nothing.
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$stopped} {
  puts "read_sdc_views: FAIL, $mode view stops: $error"
  exit 1
}
set unmatched [regexp -all -inline -line {^Warning: .*$} $messages]
if {[llength $unmatched]} {
  puts "read_sdc_views: FAIL, $mode view: [llength $unmatched] warnings, such as [lindex $unmatched 0]"
  exit 1
}

# Every clock must be propagated, and every scan port timed.
set failures {}
set clocks [all_clocks]
if {![llength $clocks]} {
  lappend failures "no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is ideal"
  }
}
set scan_ports [get_ports -quiet {scan_in_* scan_out_*}]
if {![llength $scan_ports]} {
  lappend failures "no scan port in the netlist"
}
foreach port $scan_ports {
  set name [get_name $port]
  set side [expr {[string match scan_in_* $name] ? "-from" : "-to"}]
  foreach check {max min} {
    if {![llength [find_timing_paths $side $port -path_delay $check]]} {
      lappend failures "$name has no $check path"
    }
  }
}
if {[llength $failures]} {
  puts "read_sdc_views: FAIL, $mode view: [join $failures {; }]"
  exit 1
}

# Report the worst slack of the mode on the view.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set line [format "%s view: %d clocks propagated, %d scan ports timed, worst setup %.3f ns and hold %.3f ns on %s" \
  $mode [llength $clocks] [llength $scan_ports] $setup $hold [file tail $::env(VIEW_SPEF)]]
set report [open $::env(VIEW_REPORT) w]
puts $report $line
close $report
puts "read_sdc_views: PASS, $line"
