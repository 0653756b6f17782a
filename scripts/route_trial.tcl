# Short global route of a placement

source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set db_file [expr {$::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/global_place.odb"}]
set report_dir [file dirname $db_file]/reports
file mkdir $report_dir
open_checkpoint $db_file
set ::scan_en_free 0
read_sdc $::env(CONSTRAINTS_DIR)/menhaden_isq_func.sdc
puts "route_trial: $db_file"

# Route with the flow's layers and reserves and three extra iterations
set_routing_resources
file delete $report_dir/trial_congestion.rpt
global_route -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $report_dir/trial_congestion.rpt -verbose

# Sum the overflow of the congested cells by direction and band of x
set band_width 20.0
array set overflow {}
set entries 0
# Global routing writes the report only where some cell is congested; the
# stale report was deleted above, so a missing one after a finished route
# means no congested cell (run R17's placement)
if {[file exists $report_dir/trial_congestion.rpt]} {
  set file [open $report_dir/trial_congestion.rpt]
} else {
  puts "route_trial: global routing wrote no congestion report: no congested cells"
  set file [open /dev/null]
}
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
  if {[regexp {overflow:(\d+)} $line -> amount]} continue
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set band [expr {int(($x0 + $x1) / 2.0 / $band_width)}]
  set key "$direction,$band"
  if {![info exists overflow($key)]} { set overflow($key) 0 }
  incr overflow($key) $amount
  incr entries
}
close $file
puts "route_trial: $entries congested cells read"
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
puts [format "%-14s %10s %10s" "x (um)" horizontal vertical]
for {set band 0} {$band * $band_width < $die_width} {incr band} {
  set row [format "%4.0f to %4.0f" [expr {$band * $band_width}] [expr {($band + 1) * $band_width}]]
  foreach direction {Horizontal Vertical} {
    set key "$direction,$band"
    append row [format " %10d" [expr {[info exists overflow($key)] ? $overflow($key) : 0}]]
  }
  puts $row
}

# Time the placement on the routed wires, with ideal clocks and scan_en held
# low. Nets are not yet buffered, so only a comparison between placements
# means anything.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -group_path_count 5 -format end -digits 1
