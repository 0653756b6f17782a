# Probe beside run R24: does a buffer inserted before the incremental
# global route starts get guides? (the cause proposed for run R23's open
# net slew_fix_net_120842), and does the reroute's guide check
# (check_guides, flow/incremental_route.tcl) stop on such a net?
#
# Reads a global-routed database (PROBE_DB), splits the loads of one signal
# net with six to twelve loads behind a new buffer, places the buffer,
# routes the change globally and runs check_guides on the changed nets.
# PROBE_ORDER=before inserts the buffer before global_route
# -start_incremental, as the electrical fix did in R23; PROBE_ORDER=after
# starts the incremental route first, as the fix does now; PROBE_ORDER=cleared
# does the same as after and then clears the new net's guides, the bad
# input on which check_guides must stop. Writes nothing.
#
#   FLOW_DIR=$PWD/flow CONSTRAINTS_DIR=$PWD/constraints BUILD_DIR=<folder> THREADS=2 \
#     PROBE_DB=<db> PROBE_ORDER=before \
#     openroad -no_init -exit runs/r24_guides_probe.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set_thread_count $::env(THREADS)
open_checkpoint $::env(PROBE_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first signal net, in the block's order, with 6 to 12 cell loads and
# a cell driver
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set loads {}
  set driver NULL
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set driver $it } else { lappend loads $it }
  }
  if {$driver ne "NULL" && [llength $loads] >= 6 && [llength $loads] <= 12} { set target $net; break }
}
if {$target eq "NULL"} { error "no net with 6 to 12 loads" }
set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
set pins [lmap it $half { get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]" }]
lassign [[lindex $half 0] getAvgXY] ok x y
puts "Probe net [$target getName]: [llength $loads] loads, [llength $half] behind the new buffer"

set cells_before [cell_snapshot]
set pins_before [net_snapshot]
remove_fill
set_routing_resources
proc insert {} {
  global target pins x y dbu
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [string map {[ \\[ ] \\]} [$target getName]]] \
    -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name probe_buffer -net_name probe_net
}
if {$::env(PROBE_ORDER) eq "before"} {
  insert
  global_route -start_incremental
} else {
  global_route -start_incremental
  insert
}
legalize_changed $cells_before
set touched [changed_nets $cells_before $pins_before]
puts "Changed nets: [dict keys $touched]"
global_route -end_incremental -allow_congestion
if {$::env(PROBE_ORDER) eq "cleared"} {
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal]} {
        [$it getNet] clearGuides
        puts "Cleared the guides of [[$it getNet] getName]"
      }
    }
  }
}
foreach name [dict keys $touched] {
  puts "$name: [llength [[$block findNet $name] getGuides]] guides"
}
if {[catch {check_guides [dict keys $touched]} message]} {
  puts "PROBE ($::env(PROBE_ORDER)): check_guides stopped: $message"
} else {
  puts "PROBE ($::env(PROBE_ORDER)): check_guides passed"
}
