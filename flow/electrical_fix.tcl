# MENHADEN-ISQ post-route electrical fix
#
# A step of the route stage, in a session of its own after the post-route
# rounds: it reads a routed database with its extracted wires (the last
# round's, or route.odb itself in a later pass, ELECTRICAL_INPUT), takes the
# pins over the slew or capacitance limit from the timer on those wires,
# fixes each net, reroutes the changed nets and writes route.odb. The ECO
# stage runs it with the base's database (ELECTRICAL_BASE_DB), and then
# only the nets of cells that the base does not have are fixed.
#
# The rounds' repair_design cannot do this. In the repair session the
# resizer has no parasitics of its own ("EST-0027 no estimated parasitics.
# Using wire load models"): the timer reads the SPEF, but repair judges
# each net without its wire. In the trials beside run R21, on run R20's
# round-1 database, repair_design found 16 slew violations where the timer
# counted 21 pins, and a second repair_design after the hold repair left
# the timer's 19 pins as they were. The hold cells' new nets are judged
# without wires too: in R20 an HB4xp67 hold cell came to drive 26 FIFO
# entry D pins over 30 x 22 um (0.464 ns at SS, 24.7 fF). Estimating the
# wires for the resizer instead does not serve: from global routes it
# stopped on RSZ-0074 (the guides no longer match the repaired nets), and
# from placement it undid its own hold repair.
#
# Each violating net's driver is resized to the smallest larger cell of its
# family and VT that clears the net; a net that still violates gets its
# loads split in two behind new buffers (four loads or more) or a repeater
# half way between the driver and its loads, and then a larger driver if it
# still violates. A change is kept only if hold is no worse. The new nets
# are timed without wires until they are routed; the figures after the
# reroute are the extracted ones. Clock nets are left to the rounds'
# clock driver widening.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set start_time [clock seconds]
set input [expr {[info exists ::env(ELECTRICAL_INPUT)] ? $::env(ELECTRICAL_INPUT) : "route_$::env(POST_ROUTE_ROUNDS)"}]
set figures [expr {[info exists ::env(ELECTRICAL_FIGURES)] ? $::env(ELECTRICAL_FIGURES) : "post_route.txt"}]
open_checkpoint $out/$input.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {!$::env(POST_ROUTE_REPAIR) || !$::env(POST_ROUTE_ELECTRICAL)} {
  write_db $out/route.odb
  write_def $out/menhaden_isq.def
  write_verilog $out/route.v
  if {$input ne "route"} { file copy -force $out/$input.spef $out/route.spef }
  utl::redirectFileAppendBegin $report_dir/$figures
  puts "== no electrical fix (POST_ROUTE_REPAIR = $::env(POST_ROUTE_REPAIR), POST_ROUTE_ELECTRICAL = $::env(POST_ROUTE_ELECTRICAL)): $input is written as route"
  utl::redirectFileEnd
  exit
}
read_routed_constraints $out/$input.spef
set violator_report $report_dir/electrical_check_types.txt
proc score {pins} {
  set total 0.0
  dict for {pin slack} $pins { set total [expr {$total + $slack}] }
  return $total
}
proc net_clean {pins net_pins} {
  foreach p $net_pins { if {[dict exists $pins $p]} { return 0 } }
  return 1
}
proc hold_wns {} { return [sta::worst_slack_cmd min] }
proc setup_wns {} { return [sta::worst_slack_cmd max] }
proc escape {name} { return [string map {[ \\[ ] \\]} $name] }
proc pin_names {stanet} { return [lmap p [get_pins -of_objects $stanet] {get_full_name $p}] }
set ::split_count 0

# Resize a driver to the smallest larger cell of its family and VT with which
# none of the net's pins violates and hold is no worse; else leave it
proc try_resize {driver net_pins hold_before} {
  set master [[$driver getMaster] getName]
  if {[dict size $::own_cells] && ![dict exists $::own_cells [$driver getName]]} { return 0 }
  if {![regexp {^([A-Z0-9]+x)[0-9p]+f?_ASAP7_75t_(\w+)$} $master -> family vt] || [string match HB* $family]} { return 0 }
  set own_area [get_property [lindex [get_lib_cells */$master] 0] area]
  set cands {}
  foreach c [get_lib_cells -quiet */${family}*_ASAP7_75t_$vt] {
    set cname [get_name $c]
    if {[string match *xp* $cname] || [dict exists $cands $cname]} continue
    set a [get_property $c area]
    if {$a > $own_area} { dict set cands $cname $a }
  }
  foreach {cname a} [lsort -real -stride 2 -index 1 $cands] {
    replace_cell [$driver getName] $cname
    if {[hold_wns] >= min(0.0, $hold_before) && [net_clean [violators $::violator_report] $net_pins]} { return 1 }
  }
  replace_cell [$driver getName] $master
  return 0
}
proc add_buffer {stanet pins x y} {
  incr ::split_count
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $stanet -load_pins $pins -location [list $x $y] \
    -buffer_name slew_fix_$::split_count -net_name slew_fix_net_$::split_count
}

set cells_before [cell_snapshot]
set pins_before [net_snapshot]
# Start the incremental global route before the first change, as the
# post-route rounds and the ECO steps do. In run R23 the fix inserted its
# buffers first and started the incremental route only before the reroute,
# and sign-off failed routing, lvs and parasitics on one open net that the
# fix had made (slew_fix_net_120842: an M1 stub at wire19436/A that did not
# reach g_fifo[5].u_fifo.head_valid/D). That order was not the cause: the
# probe beside run R24 (runs/r24_guides_probe.tcl) gave a buffer inserted
# before the start the same guides as one inserted after it. The cause is
# not found; the reroute's second detailed routing in one session, which
# the flow no longer makes (flow/incremental_route.tcl), is the suspect.
remove_fill
set_routing_resources
global_route -start_incremental
set start [violators $::violator_report]
set setup_start [setup_wns]
puts [format "violating pins at start: %d; setup WNS %.1f ps, hold WNS %.1f ps" [dict size $start] \
  [expr {$setup_start * 1e12}] [expr {[hold_wns] * 1e12}]]
if {![dict size $start] && $input eq "route"} {
  utl::redirectFileAppendBegin $report_dir/$figures
  puts "== electrical fix: no pin over the slew or capacitance limit, route stands"
  utl::redirectFileEnd
  exit
}

# On an ECO, fix only the nets of cells that the base does not have, and
# resize only those cells, since the base's placement is frozen
set own_cells {}
if {[info exists ::env(ELECTRICAL_BASE_DB)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(ELECTRICAL_BASE_DB)
  set base_names {}
  foreach inst [[[$base_db getChip] getBlock] getInsts] { dict set base_names [$inst getName] 1 }
  odb::dbDatabase_destroy $base_db
  foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} { dict set own_cells [$inst getName] 1 }
  }
  puts "[dict size $own_cells] cells are not in the base"
}
proc own_net {dbnet} {
  if {![dict size $::own_cells]} { return 1 }
  foreach iterm [$dbnet getITerms] {
    if {[dict exists $::own_cells [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}
set nets {}
dict for {pin slack} $start {
  set net [get_full_name [get_nets -of_objects [get_pins [escape $pin]]]]
  dict lappend nets $net $pin
}
foreach name [dict keys $nets] {
  set stanet [get_nets [escape $name]]
  set dbnet [sta::sta_to_db_net $stanet]
  if {[$dbnet getSigType] eq "CLOCK"} { puts "$name: clock net, left"; continue }
  set driver NULL; set loads {}
  foreach pin [get_pins -of_objects $stanet] {
    set it [sta::sta_to_db_pin $pin]
    if {[$it isOutputSignal]} { set driver [$it getInst] } else { lappend loads [list $pin $it] }
  }
  if {$driver eq "NULL"} { puts "$name: no cell driver, left"; continue }
  if {![own_net $dbnet]} { puts "$name: every cell on it is in the base, left"; continue }
  set master [[$driver getMaster] getName]
  set net_pins [pin_names $stanet]
  set now [violators $::violator_report]
  set before [score $now]
  set hold_before [hold_wns]
  set log "$name: [$driver getName] $master, [llength $loads] loads"
  # 1. The smallest larger cell of the same function and VT that clears the net
  if {[try_resize $driver $net_pins $hold_before]} { append log ", resized to [[$driver getMaster] getName]" }
  set now [violators $::violator_report]
  if {![net_clean $now $net_pins]} {
    # 2. Many loads: split them in two by x behind buffers at their
    # centroids. Few loads: a repeater half way to their centroid.
    set sorted {}
    foreach l $loads {
      lassign $l pin it
      lassign [$it getAvgXY] ok x y
      lappend sorted [list $x $y $pin]
    }
    set sorted [lsort -integer -index 0 $sorted]
    if {[llength $sorted] >= 4} {
      set half [expr {[llength $sorted] / 2}]
      foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set sx 0; set sy 0; set pins {}
        foreach l $group { set sx [expr {$sx + [lindex $l 0]}]; set sy [expr {$sy + [lindex $l 1]}]; lappend pins [lindex $l 2] }
        add_buffer $stanet $pins [expr {double($sx) / [llength $group] / $dbu}] [expr {double($sy) / [llength $group] / $dbu}]
      }
      append log ", loads split in two"
    } else {
      set sx 0; set sy 0; set pins {}
      foreach l $sorted { set sx [expr {$sx + [lindex $l 0]}]; set sy [expr {$sy + [lindex $l 1]}]; lappend pins [lindex $l 2] }
      foreach it [$dbnet getITerms] { if {[$it isOutputSignal]} { lassign [$it getAvgXY] ok dx dy } }
      set n [llength $sorted]
      add_buffer $stanet $pins [expr {($dx + double($sx) / $n) / 2.0 / $dbu}] [expr {($dy + double($sy) / $n) / 2.0 / $dbu}]
      append log ", repeater half way"
    }
    if {![net_clean [violators $::violator_report] $net_pins] && [try_resize $driver $net_pins $hold_before]} {
      append log ", then resized to [[$driver getMaster] getName]"
    }
    set now [violators $::violator_report]
  }
  puts [format "%s; violation sum %.1f -> %.1f ps; setup WNS %.1f ps, hold WNS %.1f ps" $log $before [score $now] \
    [expr {[setup_wns] * 1e12}] [expr {[hold_wns] * 1e12}]]
}
set end [violators $::violator_report]
puts [format "violating pins at end: %d (new nets timed without wires); setup WNS %.1f ps, hold WNS %.1f ps" \
  [dict size $end] [expr {[setup_wns] * 1e12}] [expr {[hold_wns] * 1e12}]]
report_check_types -max_slew -max_capacitance -violators

# Place the new and resized cells, reroute every changed net
reroute_changed $cells_before $pins_before "The fix" $report_dir/electrical_congestion.rpt \
  $report_dir/electrical_drc.rpt
if {[write_routed $out [dict size $own_cells] $report_dir/electrical_antennas.rpt "after the electrical fix" $figures]} {
  report_check_types -max_slew -max_capacitance -violators
}
puts [read [open $report_dir/$figures]]
puts "Electrical fix took [expr {[clock seconds] - $start_time}] s"
