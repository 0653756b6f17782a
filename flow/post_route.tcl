# MENHADEN-ISQ post-route repair

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set start [clock seconds]

open_checkpoint $out/detail_route.odb
set ::clock_tree_built 1
read_constraints
drop_crossing_hold
set block [ord::get_db_block]

# Time the routed wires at both corners
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}
proc report_repair_figures {title} {
  global report_dir
  utl::redirectFileAppendBegin $report_dir/post_route.txt
  puts "== $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  puts "pins over the slew limit [sta::max_slew_violation_count]"
  puts "pins over the capacitance limit [sta::max_capacitance_violation_count]"
  utl::redirectFileEnd
}
file delete $report_dir/post_route.txt

# Without repair, the routed database is the result as it stands. It is
# written before extraction, which drops the router's patches: run R17's
# first route.odb was written after it, and sign-off found 25,559 M2
# min-area markers and V1 end-cap errors where the patches had been. The
# same loss is the likely cause of the 6,624,850 violations that the
# incremental reroute below counted on R17 before it crashed, and of the
# ECO's 2,445,016, since both started from extracted databases.
if {!$::env(POST_ROUTE_REPAIR)} {
  write_db $out/route.odb
  write_def $out/menhaden_isq.def
  write_verilog $out/route.v
  extract_routed $out/route.spef
  report_repair_figures "detailed routing"
  utl::redirectFileAppendBegin $report_dir/post_route.txt
  puts "== no repair (POST_ROUTE_REPAIR = 0): the routed database is written as it stands"
  utl::redirectFileEnd
  puts [read [open $report_dir/post_route.txt]]
  puts "Post-route stage took [expr {[clock seconds] - $start}] s"
  exit
}
extract_routed $out/detail_route.spef
report_repair_figures "detailed routing"

# Keep each cell's master and place, and each net's pins, to find what
# repair changes
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance and hold on the extracted wires. Hold repair
# gets a small margin over the constraints' uncertainty, and a bound of 2%
# more cells, because repair after the tree has already mended most paths.
remove_fill
set_routing_resources
global_route -start_incremental
repair_design -verbose
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
legalize

# Destroy the wires of every net whose pins changed or whose cells moved or
# changed size, and route them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set touched $name 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
puts "Repair added $added cells and changed [dict size $touched] nets ($destroyed with wires destroyed)"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/post_route_congestion.rpt
reroute_in_detail $report_dir/post_route_drc.rpt

# Fill the rows again
filler_placement $fill_cells
check_placement -verbose
global_connect

# Time the repaired design on its new wires
extract_routed $out/route.spef
report_repair_figures "after repair"
puts [read [open $report_dir/post_route.txt]]

write_db $out/route.odb
write_def $out/menhaden_isq.def
write_verilog $out/route.v
puts "Post-route repair took [expr {[clock seconds] - $start}] s"
