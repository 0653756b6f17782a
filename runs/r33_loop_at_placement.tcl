# Probe beside run R33: the wakeup-select loop's worst path on a placed
# database, with ideal clocks and placement-estimated wires (make
# loop-report needs a clock tree). Not part of the flow. Runs with the flow
# procs of commit a4ae3e2: CHECK_DB names place.odb, BUILD_DIR its folder.
source $::env(FLOW_DIR)/platform.tcl
open_checkpoint $::env(CHECK_DB)
read_constraints
estimate_parasitics -placement
set heads [get_cells -hierarchical {u_issue.head_ready*}]
if {![llength $heads]} { error "no head ready flops found" }
set clock_pins {}
set data_pins {}
foreach cell $heads {
  lappend clock_pins [get_pins [get_full_name $cell]/CLK]
  lappend data_pins [get_pins [get_full_name $cell]/D]
}
set path [lindex [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} { error "no timed loop path" }
puts [format "Loop slack at SS, ideal clocks, placement wires: %.1f ps" [get_property $path slack]]
report_checks -from $clock_pins -to $data_pins -path_delay max -scenes ss -digits 1 -fields {fanout cap}
