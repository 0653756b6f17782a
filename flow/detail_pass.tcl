# MENHADEN-ISQ detailed routing pass, in a session of its own
#
# Runs after a stage that routed in detail and left nets pending
# (reroute_pending.txt in the build folder; flow/incremental_route.tcl says
# why a second detailed routing in one session does not serve). It opens
# the stage's database, destroys the wires of the pending nets, routes in
# detail once, checks antennas where the stage does (DETAIL_ANTENNAS), and
# writes the database again with the stage's other outputs. With nothing
# left pending, or on the last pass, it extracts the wires to the stage's
# SPEF and appends the figures to its report.
#
# Settings, from the Makefile:
#   DETAIL_DB        database name in the build folder, without .odb
#   DETAIL_DRC       detailed routing report name, in reports/
#   DETAIL_SPEF      SPEF name to extract to, or empty for none
#   DETAIL_DEF       DEF name to write, or empty
#   DETAIL_VERILOG   netlist name to write, or empty
#   DETAIL_FIGURES   report in reports/ that takes the figures
#   DETAIL_ANTENNAS  1 to check and repair antennas, as the ECO stage does
#   DETAIL_FILL      1 where the stage fills the rows: the fill is taken
#                    out for the routing and the diodes and put back after
#   DETAIL_PASS      this pass's number, from 1
#   DETAIL_PASSES    the passes' bound
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set start [clock seconds]
set pass $::env(DETAIL_PASS)
set last [expr {$pass >= $::env(DETAIL_PASSES)}]

set names [pending_nets]
if {![llength $names]} { error "detailed routing pass $pass: no pending nets in $::reroute_pending_file" }
set fh [open $::reroute_pending_file]
set reason [string range [gets $fh] 2 end]
close $fh
open_checkpoint $out/$::env(DETAIL_DB).odb
set ::clock_tree_built 1
read_constraints
drop_crossing_hold
set destroyed [destroy_wires $names]
puts "Pass $pass on $::env(DETAIL_DB) ($reason): destroyed the wires of $destroyed of [llength $names] pending nets"
if {$::env(DETAIL_FILL)} { remove_fill }
if {$::env(DETAIL_ANTENNAS)} { set locked [lock_placed] }
reroute_in_detail $report_dir/$::env(DETAIL_DRC)
if {$::env(DETAIL_ANTENNAS)} {
  if {![reroute_pending]} { repair_routed_antennas $report_dir/eco_antennas.rpt }
}
if {$::env(DETAIL_FILL)} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
if {$::env(DETAIL_ANTENNAS)} { foreach inst $locked { $inst setPlacementStatus PLACED } }
write_db $out/$::env(DETAIL_DB).odb
if {$::env(DETAIL_DEF) ne ""} { write_def $out/$::env(DETAIL_DEF) }
if {$::env(DETAIL_VERILOG) ne ""} { write_verilog $out/$::env(DETAIL_VERILOG) }

set left [reroute_pending]
if {$left && $last} {
  set fh [open $::reroute_pending_file]
  set text [read $fh]
  close $fh
  if {[string match "# stopped on pin access*" $text]} {
    error "detailed routing pass $pass, the last: [lindex [split $text \n] 0]"
  }
  file rename -force $::reroute_pending_file $out/reroute_unresolved.txt
  utl::redirectFileAppendBegin $report_dir/$::env(DETAIL_FIGURES)
  puts "== detailed routing ends with violations after $pass passes in sessions of their own: [lindex [split $text \n] 0]"
  utl::redirectFileEnd
  puts "Detailed routing ends with violations after $pass passes: the nets are in reroute_unresolved.txt"
}
if {![reroute_pending] && $::env(DETAIL_SPEF) ne ""} {
  extract_routed $out/$::env(DETAIL_SPEF)
  report_repair_figures "after detailed routing pass $pass in a session of its own ($::env(DETAIL_DB))" \
    $::env(DETAIL_FIGURES)
  puts [read [open $report_dir/$::env(DETAIL_FIGURES)]]
}
puts "Detailed routing pass $pass took [expr {[clock seconds] - $start}] s"
