# MENHADEN-ISQ setup touch-up
#
# The last steps of the route stage, on the routed database with its own
# extraction: resize the cells on the worst setup path at SS, then on the
# worst path of the wakeup-select loop (head ready flop to head ready flop),
# and route the changed nets again. The post-route rounds repair slew,
# capacitance and hold only, and the setup repairs before routing judge
# estimated wires, so the routed worst paths keep cells sized for other
# wires: in run R33 the worst path into u_steer.fifo2[10] (-371.1 ps at SS)
# ran through input730 (BUFx12f), wire11043 (BUFx16f) and wire11042
# (BUFx24), each loading the stage before it with more than it gained, and
# the path into u_issue.head_ready1[8] (-369.1 ps) through an OR4x1 and a
# BUFx2 that drive loop-tree roots. In the trial on R33's routed database
# (timer only, before any reroute) four rounds of this step took the worst
# endpoint from -371.1 to -351.9 ps, and after one of them the loop's first
# round took its worst pair (head_ready2[5] to head_ready1[8]) from -109.3
# to +6.8 ps with seven cells, two of them the OR4x1 and the BUFx2 above.
# A loop round takes about 20 minutes, since each size is timed on a path
# search from the pair's first flop.
#
# Each round takes the worst path and tries every cell on it (not the
# flops, latches or clock gates) in each other size of its family, at L or
# SL threshold, within the dont-use list. A size is kept only if the path's
# slack gains at least 0.2 ps, the worst setup slack of the block gets no
# worse than the new slack of the path, the worst hold slack stays at or
# above the lower of 0 ps and its value at the start, and no other pin
# comes over the slew or capacitance limit. The figures before the reroute
# are only a guide: in run R34 the timer read -331.1 ps after the resizes,
# and the extraction after the reroute -360.6 ps (-375.0 ps at the start);
# whether the timer drops a resized cell's extracted wires, or the reroute
# lengthens them, is not established. The loop's phase times the worst
# path's own pair of flops for each size, and keeps a size
# only if the loop's worst path over all pairs gets no worse than the lower
# of its value before and the pair's new slack. A phase ends when a round
# gains nothing or after its bound of rounds.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set start_time [clock seconds]
set figures post_route.txt
set setup_rounds $::env(SETUP_TOUCH_UP_ROUNDS)
set loop_rounds $::env(SETUP_TOUCH_UP_LOOP_ROUNDS)

if {!$::env(POST_ROUTE_REPAIR)} {
  puts "No setup touch-up (POST_ROUTE_REPAIR = 0): route.odb stands"
  exit
}
open_checkpoint $out/route.odb
set ::clock_tree_built 1
read_routed_constraints $out/route.spef
# Each timing path search between the two clocks warns that they have no
# common period; the clocks' crossings are constrained apart.
suppress_message STA 1010
set block [ord::get_db_block]
set violator_report $report_dir/setup_touch_up_check_types.txt

proc setup_wns {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc hold_wns {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }
proc usable {name} {
  foreach pattern $::dont_use_cells { if {[string match $pattern $name]} { return 0 } }
  return 1
}

# The other sizes of a cell's family at L and SL threshold
proc alternatives {master} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $master -> family vt]} { return {} }
  set names {}
  foreach vt {L SL} {
    foreach c [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set n [get_name $c]
      if {$n eq $master || ![usable $n] || [lsearch -exact $names $n] >= 0} continue
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $n]} continue
      lappend names $n
    }
  }
  return $names
}

# The combinational cells on the data part of a timing report, in order
proc path_cells {report} {
  set cells {}
  set parsed 0
  foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} { set parsed 1; break }
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> cell pin lib]} {
      if {[string match *DFF* $lib] || [string match SDF* $lib] || [string match DLL* $lib] || [string match ICG* $lib]} continue
      if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
  }
  if {!$parsed} { error "setup touch-up: no data arrival time in the timing report" }
  return $cells
}

# The worst setup endpoint of the block, from the timer's end report
proc worst_endpoint {} {
  utl::redirectStringBegin
  report_checks -path_delay max -group_path_count 1 -format end -digits 2
  set text [utl::redirectStringEnd]
  set worst ""
  set worst_slack 1e30
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
      if {$slack < $worst_slack} { set worst $pin; set worst_slack $slack }
    } elseif {[string match *VIOLATED* $line] || [string match *(MET)* $line]} {
      error "setup touch-up: unparsed line in the end report: $line"
    }
  }
  if {$worst eq ""} { error "setup touch-up: no endpoint in the end report" }
  return $worst
}

# The loop's flops and their worst path
set heads [get_cells -hierarchical {u_issue.head_ready*}]
if {![llength $heads]} { error "setup touch-up: no head ready flops found" }
set head_clocks [lmap cell $heads {get_pins [get_full_name $cell]/CLK}]
set head_data [lmap cell $heads {get_pins [get_full_name $cell]/D}]
proc loop_slack {} {
  set paths [find_timing_paths -from $::head_clocks -to $::head_data -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "setup touch-up: no path from head ready flop to head ready flop" }
  return [get_property [lindex $paths 0] slack]
}
# The slack of the worst path between one pair of head ready flops. Timing
# one pair takes a fraction of the time that all 24 by 24 take.
proc pair_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "setup touch-up: no path from [get_full_name $from] to [get_full_name $to]" }
  return [get_property [lindex $paths 0] slack]
}

# Try each cell of a path in each other size; keep the best that meets the
# rules above. measure is a command that gives the path's slack in ps; guard,
# if given, gives a figure that a kept size must not bring below the lower
# of its value before and the path's new slack (the loop's worst path over
# all pairs, when measure times one pair).
set changes {}
proc size_cells {cells measure {guard ""}} {
  set gained 0
  foreach cell $cells {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} { error "setup touch-up: no instance $cell" }
    set master [[$inst getMaster] getName]
    set wns [setup_wns]
    set base [{*}$measure]
    if {$guard ne ""} { set guard_before [{*}$guard] }
    # Time the path with each other size, then take the sizes that gain in
    # order of slack and keep the first that passes the block's figures
    set gains {}
    foreach alt [alternatives $master] {
      replace_cell $cell $alt
      set slack [{*}$measure]
      if {$slack > $base + 0.2} { lappend gains [list $alt $slack] }
    }
    set best $master
    set best_slack $base
    foreach gain [lsort -real -decreasing -index 1 $gains] {
      lassign $gain alt slack
      replace_cell $cell $alt
      if {[setup_wns] >= min($wns, $slack) - 0.01 && [hold_wns] >= min(0.0, $::hold_start)} {
        set best $alt
        set best_slack $slack
        break
      }
    }
    replace_cell $cell $best
    if {$best eq $master} continue
    if {$guard ne ""} {
      set guard_after [{*}$guard]
      if {$guard_after < min($guard_before, $best_slack) - 0.01} {
        replace_cell $cell $master
        puts [format "  %s: %s -> %s not kept, the loop's worst path %.1f -> %.1f ps" $cell $master $best $guard_before $guard_after]
        continue
      }
    }
    set over 0
    foreach pin [dict keys [violators $::violator_report]] {
      if {![dict exists $::over_start $pin]} { incr over }
    }
    if {$over > 0} {
      replace_cell $cell $master
      puts [format "  %s: %s -> %s not kept, %d more pins over the slew or capacitance limit" $cell $master $best $over]
      continue
    }
    lappend ::changes [list $cell $master $best]
    set gained 1
    puts [format "  %s: %s -> %s, path %.1f -> %.1f ps" $cell $master $best $base $best_slack]
  }
  return $gained
}

# Pins over the slew or capacitance limit at the start are left to the
# touch-up after this step (flow/touch_up.tcl); a size that brings any other
# pin over is not kept. In run R34 the electrical fix left four.
set over_start [violators $violator_report]
puts "Setup touch-up at start: [dict size $over_start] pins over the slew or capacitance limit: [dict keys $over_start]"
set hold_start [hold_wns]
set setup_start [setup_wns]
set loop_start [loop_slack]
puts [format "Setup touch-up at start: setup WNS %.1f ps, loop %.1f ps, hold WNS %.1f ps" $setup_start $loop_start $hold_start]

set cells_before [cell_snapshot]
set pins_before [net_snapshot]
remove_fill
set_routing_resources
global_route -start_incremental

# Phase 1: the block's worst setup endpoint
for {set round 1} {$round <= $setup_rounds} {incr round} {
  set end_name [worst_endpoint]
  set end_pin [get_pins $end_name]
  utl::redirectStringBegin
  report_checks -to $end_pin -path_delay max -digits 1
  set cells [path_cells [utl::redirectStringEnd]]
  puts [format "Setup round %d: %s at %.1f ps, %d cells" $round $end_name [get_property $end_pin slack_max] [llength $cells]]
  if {![size_cells $cells [list get_property $end_pin slack_max]]} { puts "No gain on $end_name"; break }
}

# Phase 2: the loop's worst path, timed pair by pair
for {set round 1} {$round <= $loop_rounds} {incr round} {
  utl::redirectStringBegin
  report_checks -from $head_clocks -to $head_data -path_delay max -digits 1
  set text [utl::redirectStringEnd]
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    error "setup touch-up: no start or end point in the loop's timing report"
  }
  set cells [path_cells $text]
  set from [get_pins $start/CLK]
  set to [get_pins $end/D]
  puts [format "Loop round %d: %s to %s at %.1f ps, %d cells" $round $start $end [pair_slack $from $to] [llength $cells]]
  if {![size_cells $cells [list pair_slack $from $to] loop_slack]} { puts "No gain on the loop"; break }
}

set setup_end [setup_wns]
set loop_end [loop_slack]
puts [format "Setup touch-up before the reroute: %d cells resized; setup WNS %.1f ps, loop %.1f ps, hold WNS %.1f ps" \
  [llength $changes] $setup_end $loop_end [hold_wns]]
utl::redirectFileAppendBegin $report_dir/$figures
puts [format "== setup touch-up: %d cells resized; on the timer before the reroute, setup WNS %.1f -> %.1f ps, loop %.1f -> %.1f ps" \
  [llength $changes] $setup_start $setup_end $loop_start $loop_end]
utl::redirectFileEnd
set fh [open $report_dir/setup_touch_up.txt w]
puts $fh "# Cells resized by the setup touch-up (flow/setup_touch_up.tcl): instance, master before, master after"
foreach change $changes { puts $fh [join $change " "] }
close $fh
if {![llength $changes]} {
  puts "Nothing resized: route.odb stands"
  exit
}

# Legalize the resized cells, reroute their nets, fill and extract
reroute_changed $cells_before $pins_before "The setup touch-up" $report_dir/setup_touch_up_congestion.rpt \
  $report_dir/setup_touch_up_drc.rpt
if {[write_routed $out 0 $report_dir/setup_touch_up_antennas.rpt "after the setup touch-up" $figures]} {
  puts [format "Loop slack after the reroute: %.1f ps" [loop_slack]]
}
puts [read [open $report_dir/$figures]]
puts "Setup touch-up took [expr {[clock seconds] - $start_time}] s"
