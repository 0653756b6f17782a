# MENHADEN-ISQ routing

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/loop_trees.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

if {$::env(ROUTE_STEP) eq "global"} {
  open_checkpoint $out/cts.odb
  set ::clock_tree_built 1
  read_constraints

  # Route globally, signals on M2 to M7 and clocks on M4 to M7. Overflow is
  # allowed so that the run reports it rather than stopping. Up to 30 extra
  # iterations, at about a minute each, stop as soon as no overflow is left:
  # the placement of run R16 left about 900 tracks, one or two in each cell
  # of a band across the block's middle, which the router's first iterations
  # could move aside.
  set_routing_resources
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $report_dir/route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max > $report_dir/global_route_wns.txt
  report_worst_slack -min >> $report_dir/global_route_wns.txt
  report_tns -max >> $report_dir/global_route_wns.txt
  utl::redirectFileAppendBegin $report_dir/global_route_wns.txt
  puts "pins over the slew limit [sta::max_slew_violation_count]"
  puts "pins over the capacitance limit [sta::max_capacitance_violation_count]"
  utl::redirectFileEnd

  # Repair slew, capacitance and setup on the global routes' wires
  # (GLOBAL_ROUTE_REPAIR). Placement and the tree's repair judge wires by
  # placement's estimate, and run R22 lost 186 ps between the tree (WNS
  # -243.7 ps) and the extracted routes before post-route repair (-429.9
  # ps); the routed design had 4,536 pins over the slew limit. The resizer
  # updates the global routes of the nets that it changes; the cells that
  # it adds or widens are legalized and their nets routed again globally.
  # Hold is left to the post-route rounds.
  # The loop trees' nets are kept from buffering (flow/loop_trees.tcl).
  if {$::env(GLOBAL_ROUTE_REPAIR)} {
    set protected [protect_loop_trees]
    repair_design -verbose
    global_route -start_incremental
    legalize
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 20 -verbose
    release_loop_trees $protected
    global_route -start_incremental
    legalize
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
    estimate_parasitics -global_routing
    utl::redirectFileAppendBegin $report_dir/global_route_wns.txt
    puts "== after repair on the global routes"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    puts "pins over the slew limit [sta::max_slew_violation_count]"
    puts "pins over the capacitance limit [sta::max_capacitance_violation_count]"
    report_design_area
    utl::redirectFileEnd
  }

  # Repair antennas
  repair_antennas
  check_antennas

  # Fill the rows before detailed routing, so no filler lands against a wire
  filler_placement $fill_cells
  check_placement -verbose

  write_db $out/global_route.odb
  exit
}

open_checkpoint $out/global_route.odb
set ::clock_tree_built 1
read_constraints

# Route in detail, up to iteration DROUTE_END_ITER (counted from 0). In run
# R08 the first iteration took 25 minutes at 14 threads and left 96,046
# violations at the issue core's congested edges, and the second went at
# the same pace.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
global_connect

write_db $out/detail_route.odb
