# MENHADEN-ISQ hold touch-up

# Repair the hold endpoints that the last reroute left under 0 ps, on the
# routed database's own extraction. The repair rounds judge hold before
# their reroute, and the reroute moves wires that the new cells' neighbours
# share: in run R21 the ECO's repair took one scan link (u_issue.head_ready1[1]
# into the scan input of u_issue.head_ready2[9]) from +3.8 to -7.9 ps at
# FF, and in run R28 the base's electrical fix left one scan link at
# -1.75 ps. Only the nets into the endpoints under 0 ps may take hold
# buffers, repaired to a margin of 5 ps as in the last post-route round. The
# new cells are legalized with every other cell locked, and the changed
# nets are routed again. With no endpoint under 0 ps, route.odb stands.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set figures [expr {[info exists ::env(HOLD_FIGURES)] ? $::env(HOLD_FIGURES) : "post_route.txt"}]
set antennas [expr {[info exists ::env(HOLD_ANTENNAS)] ? $::env(HOLD_ANTENNAS) : 0}]
set start [clock seconds]

open_checkpoint $out/route.odb
set ::clock_tree_built 1
read_routed_constraints $out/route.spef
set block [ord::get_db_block]

# List the endpoints under 0 ps and their nets
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
set hold_nets {}
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  set stanet [get_nets -quiet -of_objects $pin]
  if {[llength $stanet] != 1} { error "hold endpoint [get_full_name $pin] has no net" }
  dict set hold_nets [[sta::sta_to_db_net $stanet] getName] 1
  puts [format "Hold endpoint %s: %.1f ps" [get_full_name $pin] [get_property $path_end slack]]
}
utl::redirectFileAppendBegin $report_dir/$figures
puts "== hold touch-up: [llength $ends] endpoints under 0 ps on [dict size $hold_nets] nets"
utl::redirectFileEnd
if {![llength $ends]} {
  puts "No hold endpoint under 0 ps: route.odb stands"
  exit
}
# Many endpoints under 0 ps mean that a round went wrong, not a touch-up
if {[llength $ends] > 500} { error "[llength $ends] hold endpoints under 0 ps: more than this step's bound of 500" }

# Repair with every other net left as it is
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $hold_nets [$net getName]]} { $net setDoNotTouch 1 }
}
set hold_buffers [get_lib_cells -quiet */HB?xp67_ASAP7_75t_L]
if {![llength $hold_buffers] || [llength $hold_buffers] % 4} {
  error "expected the kit's four hold buffers in each corner's library, found [llength $hold_buffers]"
}
unset_dont_use $hold_buffers
set cells_before [cell_snapshot]
set pins_before [net_snapshot]
remove_fill
set_routing_resources
global_route -start_incremental
repair_timing -hold -hold_margin 5 -verbose
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Route the changed nets again, fill and extract
reroute_changed $cells_before $pins_before "Hold touch-up" $report_dir/hold_congestion.rpt \
  $report_dir/hold_drc.rpt
write_routed $out $antennas $report_dir/hold_antennas.rpt "after the hold touch-up" $figures
puts [read [open $report_dir/$figures]]
puts "Hold touch-up took [expr {[clock seconds] - $start}] s"
