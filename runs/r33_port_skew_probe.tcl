# Probe beside run R33: the last post-route round's port-register step
# (balance_port_registers in flow/post_route.tcl, commit c77c06d) on a
# routed database and its SPEF, without the reroute. Not part of the flow.
# DB and SPEF name the database; BUILD_DIR holds the Liberty cache; the
# step's report goes to REPORT_DIR.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
open_checkpoint $::env(DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
read_routed_constraints $::env(SPEF)
# Take the step's procs from the flow script, from its bounds to its call
set fh [open $::env(FLOW_DIR)/post_route.tcl]; set text [read $fh]; close $fh
set first [string first "set port_skew_bound_ss" $text]
set last [string first "if \{\$round == \$::env(POST_ROUTE_ROUNDS)\} \{ balance_port_registers \}" $text]
if {$first < 0 || $last < 0} { error "port skew step not found in post_route.tcl" }
eval [string range $text $first [expr {$last - 1}]]
balance_port_registers
set registers [port_registers]
set sum 0.0
dict for {name entry} $registers { set sum [expr {$sum + [lindex $entry 0]}] }
set mean [expr {$sum / [dict size $registers]}]
set over 0
dict for {name entry} $registers { if {abs([lindex $entry 0] - $mean) > $port_skew_bound_ss} { incr over } }
puts [format "After the step, before any reroute: mean %.1f ps, %d port registers more than %.0f ps from it, WNS %.1f ps" \
  $mean $over $port_skew_bound_ss [expr {[sta::worst_slack_cmd max] * 1e12}]]
