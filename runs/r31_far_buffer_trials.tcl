# Trials beside run R31: far-sink clock buffers on R30's routed base
# Runs on a copy of R30's routed base with commit 361e1a8's flow procs
# (BUILD_DIR holding route.odb and route.spef); not part of the flow.
# FAR_TRIAL=move moves each far-sink buffer to its driver and widens it;
# FAR_TRIAL=feed puts a buffer at the driver's end in front of it.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
set_thread_count $::env(THREADS)
open_checkpoint $out/route.odb
set ::clock_tree_built 1
read_routed_constraints $out/route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_pin_slews {title} {
  set worst 0.0; set over 0; set n 0; set worst_pin ""
  foreach pin [get_pins -hierarchical g_fifo*/CLK] {
    set s [get_property $pin slew_max]
    if {$s eq "INF" || $s eq ""} continue
    incr n
    if {$s > 60.0} { incr over }
    if {$s > $worst} { set worst $s; set worst_pin [get_full_name $pin] }
  }
  puts [format "%s: %d FIFO clock pins, %d over 60 ps at SS, worst %.1f ps at %s" $title $n $over $worst $worst_pin]
}
clock_pin_slews "before"
set cells_before [cell_snapshot]
set pins_before [net_snapshot]
remove_fill
set_routing_resources
global_route -start_incremental
set changed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_far_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  foreach t [$net getITerms] { if {[$t isOutputSignal]} { lassign [$t getAvgXY] ok dx dy } }
  lassign [$inst getLocation] x y
  if {abs($x - $dx) + abs($y - $dy) < 20 * $dbu} continue
  incr changed
  if {$::env(FAR_TRIAL) eq "move"} {
    $inst setLocation $dx $dy
    $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  } else {
    set stanet [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $stanet -load_pins [get_pins "[$inst getName]/A"] \
      -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
      -buffer_name clkbuf_feed_$changed -net_name clknet_feed_$changed]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
  }
}
puts "FAR_TRIAL=$::env(FAR_TRIAL): changed $changed far-sink buffers"
reroute_changed $cells_before $pins_before "The trial" $report_dir/c.rpt $report_dir/d.rpt
write_routed $out 0 $report_dir/a.rpt "after the trial" trial.txt
clock_pin_slews "after"
puts [read [open $report_dir/trial.txt]]
