# Parasitics and timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
set corner $::env(VIEW_CORNER)
set_thread_count $threads
read_liberty [dict get $corner_libraries $corner]
read_liberty $sram_lib
read_db $build/6_final.odb
set ::clock_tree_built 1

# Read the functional constraints without their input drive, because a model written with it counts the driving
# cell into the arcs of every input, the clocks too, and the chip's own drivers time the ports.
set lines [split [read [open $root/constraints/func.sdc]] "\n"]
set views_sdc [open $build/views_func.sdc w]
puts $views_sdc [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $views_sdc
read_constraints $build/views_func.sdc

# Extract the routed wires with the kit's rules for the corner.
source [file join [file dirname [info script]] extraction.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $build/$design.$corner.spef

# Read the extraction back, so that the model and the report time the routed wires.
read_spef $build/$design.$corner.spef
report_worst_slack -max > $reports/views_$corner.txt
report_worst_slack -min >> $reports/views_$corner.txt
report_tns >> $reports/views_$corner.txt
puts [read [open $reports/views_$corner.txt]]
write_timing_model -library_name ${design}_$corner $build/$design.$corner.lib
