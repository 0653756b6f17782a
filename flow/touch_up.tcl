# MENHADEN-ISQ last touch-up

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set figures [expr {[info exists ::env(TOUCH_UP_FIGURES)] ? $::env(TOUCH_UP_FIGURES) : "post_route.txt"}]
set antennas [expr {[info exists ::env(TOUCH_UP_ANTENNAS)] ? $::env(TOUCH_UP_ANTENNAS) : 0}]
set start_time [clock seconds]

open_checkpoint $out/route.odb
set ::clock_tree_built 1
read_routed_constraints $out/route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc escape {name} { return [string map {[ \\[ ] \\]} $name] }
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}

# List what is left
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
set slew_pins [violators $report_dir/touch_up_check_types.txt]
puts [format "Touch-up: %d hold endpoints under 0 ps, %d pins over the slew or capacitance limit" \
  [llength $hold_ends] [dict size $slew_pins]]
utl::redirectFileAppendBegin $report_dir/$figures
puts "== touch-up: [llength $hold_ends] hold endpoints under 0 ps, [dict size $slew_pins] pins over the slew or capacitance limit"
utl::redirectFileEnd
if {![llength $hold_ends] && ![dict size $slew_pins]} {
  puts "Nothing to touch up: route.odb stands"
  exit
}
set max_endpoints 50
if {[llength $hold_ends] + [dict size $slew_pins] > $max_endpoints} {
  error "[llength $hold_ends] hold endpoints and [dict size $slew_pins] slew pins: more than this step's bound of $max_endpoints"
}

# Free the kit's hold cells
set hold_cells {}
foreach size {1 2 3 4} {
  set cell [get_lib_cells -quiet */HB${size}xp67_ASAP7_75t_L]
  if {![llength $cell]} { error "no HB${size}xp67_ASAP7_75t_L in the libraries" }
  lappend hold_cells HB${size}xp67_ASAP7_75t_L
  unset_dont_use $cell
}
set cells_before [cell_snapshot]
set pins_before [net_snapshot]
remove_fill
set_routing_resources
global_route -start_incremental

# Put hold cells in front of the pin with the most setup slack on each path
# under 0 ps, up to three in series, until it reaches the margin. In run R30
# repair_timing -hold left u_issue.favour_due[0] (RSZ-0064), since the
# endpoint's own net is on the guard's setup path, while the flush_thread
# branch into u_issue.eco_cell74/A2 had 476 ps of setup slack.
set hold_margin 5.0
set inserted 0
foreach path_end $hold_ends {
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  set slack [get_property $path_end slack]
  set best ""
  set best_setup -1e30
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup > $best_setup} { set best $pin; set best_setup [expr {$setup eq "INF" ? 1e30 : $setup}] }
  }
  if {$best eq ""} { error "hold endpoint $end_name: no cell input pin on its path" }
  set best_name [get_full_name $best]
  set log [format "%s: %.1f ps, hold cell before %s (setup slack %.1f ps)" $end_name $slack $best_name $best_setup]
  set now $slack
  for {set stage 1} {$stage <= 3 && $now < $hold_margin} {incr stage} {
    incr inserted
    set net [get_nets -of_objects $best]
    lassign [pin_xy $best] x y
    set buffer [insert_buffer -buffer_cell [lindex $hold_cells 0] -net $net -load_pins [list $best] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_delay_$inserted -net_name hold_delay_net_$inserted]
    foreach cell $hold_cells {
      replace_cell [get_full_name $buffer] $cell
      set now [get_property $end_pin slack_min]
      if {$now >= $hold_margin} break
    }
    append log [format "; %s %s: %.1f ps" [get_full_name $buffer] $cell $now]
  }
  set setup_after [get_property $best slack_max]
  append log [format "; setup slack at %s %.1f ps (new nets timed without wires)" $best_name $setup_after]
  if {$setup_after ne "INF" && $setup_after < 0.0} { error "$log: the hold cells cost the path its setup slack" }
  puts $log
}

# Put a repeater half way between each violating net's driver and its
# violating pins. A wider driver cannot mend a pin at the end of a long wire:
# in run R30 the electrical fix widened load_slew22835, and
# u_issue.eco_cell166/B2, 100 um from it, stayed at 342.8 ps. No cell of the
# base is resized or moved.
set repeaters 0
set nets {}
dict for {pin slack} $slew_pins {
  set stapin [get_pins -quiet [escape $pin]]
  if {![llength $stapin]} { error "no pin $pin" }
  dict lappend nets [get_full_name [get_nets -of_objects $stapin]] $stapin
}
dict for {name pins} $nets {
  set stanet [get_nets [escape $name]]
  set dbnet [sta::sta_to_db_net $stanet]
  if {[$dbnet getSigType] eq "CLOCK"} { error "$name: a clock net over the limit, which this step does not mend" }
  set driver ""
  foreach p [get_pins -of_objects $stanet] {
    if {[get_property $p direction] eq "output"} { set driver $p }
  }
  if {$driver eq ""} { error "$name: no cell driver" }
  set loads [lmap p $pins { if {$p eq $driver} continue; set p }]
  if {![llength $loads]} { set loads [lmap p [get_pins -of_objects $stanet] { if {$p eq $driver} continue; set p }] }
  lassign [pin_xy $driver] dx dy
  set sx 0.0; set sy 0.0
  foreach p $loads { lassign [pin_xy $p] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
  set n [llength $loads]
  set rx [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set ry [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  incr repeaters
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $stanet -load_pins $loads -location [list $rx $ry] \
    -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
  puts [format "%s: driver %s, repeater slew_repeater_%d at (%.1f, %.1f) for %s" $name [get_full_name $driver] \
    $repeaters $rx $ry [join [lmap p $loads {get_full_name $p}] ", "]]
}
puts "Touch-up put in $inserted hold cells and $repeaters repeaters"

# Place the new cells, reroute the changed nets, fill and extract
reroute_changed $cells_before $pins_before "The touch-up" $report_dir/touch_up_congestion.rpt \
  $report_dir/touch_up_drc.rpt
write_routed $out $antennas $report_dir/touch_up_antennas.rpt "after the touch-up" $figures
puts [read [open $report_dir/$figures]]
puts "Touch-up took [expr {[clock seconds] - $start_time}] s"
