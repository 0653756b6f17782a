# MENHADEN-ISQ post-route repair

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
source $::env(FLOW_DIR)/loop_trees.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set start [clock seconds]

# Repair runs in rounds, each in a session of its own, the first from the
# detailed route and each later one from the last one's database, with the
# SPEF that the last one extracted after writing it. In run R18 the first
# round's hold repair ended at +5.0 ps on its own timing, but the rerouted
# and extracted design showed -29.4 ps of hold (TNS -3.06 ns) on scan links
# into FIFO entry flops. The first round had routed 3,151 nets again, the
# nets of the 41 clock drivers that it widened among them. A second round
# repaired 562 hold endpoints with 865 buffers, but its reroute stopped on
# a pin without access (DRT-1231) and its second attempt ended at 285
# violations. Routing the nets at those violations again from their guides
# (reroute_in_detail) ended at 0 violations with hold at +3.4 ps, so the
# flow runs two rounds. POST_ROUTE_ROUNDS in the Makefile sets the number of
# rounds. Round N writes route_N.odb, and the electrical step
# (flow/electrical_fix.tcl) reads the last one and writes route.odb.
set round [expr {$::env(POST_ROUTE_STEP) eq "extract" ? 1 : $::env(POST_ROUTE_ROUND)}]
set input [expr {$round == 1 ? "detail_route" : "route_[expr {$round - 1}]"}]
set output "route_$round"
open_checkpoint $out/$input.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

if {$::env(POST_ROUTE_STEP) eq "extract"} {
  read_constraints
  drop_crossing_hold
  file delete $report_dir/post_route.txt
  extract_routed $out/detail_route.spef
  report_repair_figures "detailed routing"
  puts [read [open $report_dir/post_route.txt]]
  puts "Extraction took [expr {[clock seconds] - $start}] s"
  exit
}

# Without repair, the routed database is the result as it stands
if {!$::env(POST_ROUTE_REPAIR)} {
  write_db $out/$output.odb
  write_verilog $out/$output.v
  file copy -force $out/$input.spef $out/$output.spef
  utl::redirectFileAppendBegin $report_dir/post_route.txt
  puts "== no repair (POST_ROUTE_REPAIR = 0), round $round: the routed database is written as it stands"
  utl::redirectFileEnd
  puts [read [open $report_dir/post_route.txt]]
  puts "Post-route stage took [expr {[clock seconds] - $start}] s"
  exit
}
read_routed_constraints $out/$input.spef

# Keep each cell's master and place, and each net's pins, to find what
# repair changes
set cells_before [cell_snapshot]
set pins_before [net_snapshot]

# Widen each clock driver, tree buffer or clock gate, whose loads see an
# edge slower than the bound at SS on the extracted wires, by one size.
# repair_design leaves clock nets alone, and run R17 signed off with 37 of
# 10,469 clock pins over the clock slew limit of 60 ps at TT (84.5 ps at
# u_issue.head_ready2[9]/CLK). The bound at SS is set at
# that limit, since SS slews are the slower. On run R18's tree with
# placement-estimated wires, 44 of 791 clock nets were over 60 ps at SS:
# leaves, upper tree buffers, the payload clock gates (118 to 121 ps at the
# macros' clock pins) and the wire buffers of the clock input.
set clock_slew_bound_ss 60.0
set clock_ladders {}
foreach flavour {L SL} {
  lappend clock_ladders [lmap size {x4 x8 x12 x16f x24} {format BUF%s_ASAP7_75t_%s $size $flavour}]
  lappend clock_ladders [lmap size {x12f x16f x24} {format BUF%s_ASAP7_75t_%s $size $flavour}]
}
lappend clock_ladders {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
proc clock_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Start the incremental global route before the first change. In run R30
# the far sinks' buffers were inserted before it started, and 12 of their
# 56 new nets got no guides.
remove_fill
set_routing_resources
global_route -start_incremental

# The clock drivers are widened in the first round only, by one size. In
# run R18 the second round, widening again, found 32 more drivers over the
# bound; each widened driver's net is routed again, which shifts the clock
# arrivals that the round's own hold repair has just counted on. Run R19
# widened in passes, one size a pass, until no load was over the bound (the
# payload clock gates went to ICGx5, eight leaves to BUFx24): the first
# round then ended at -74.3 ps of hold on the extracted wires (R18, one
# size: -29.4 ps), the second round's hold repair reached its cap of 2,230
# buffers, and its reroute stopped four times on pins without access
# (DRT-1231) among them.
# A net over the bound whose registers or clock gates lie far from its
# driver gets a buffer beside each group of them instead, since its wire
# sets the edge and a wider driver cannot mend it. In run R28 placement
# split FIFO 10 between the west FIFOs and the north band, so its entry
# trees reached flops 45 to 62 um away; sign-off found 121 clock pins over
# the 60 ps limit at TT, the worst g_fifo[10].u_fifo.body[156]/CLK at
# 216.3 ps behind a leaf that this step had widened to BUFx16f.
set far_bound [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set far_diameter [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set far_buffers 0
proc buffer_far_sinks {net driver_iterm} {
  global far_bound far_diameter far_buffers
  lassign [$driver_iterm getAvgXY] ok dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [regexp {^(clkbuf|delaybuf|wire)} [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] ok sx sy
    if {abs($sx - $dx) + abs($sy - $dy) > $far_bound} { lappend far [list $sx $sy $iterm] }
  }
  if {![llength $far]} { return 0 }

  # Group the far sinks by x, each group within the diameter of its first
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $far] {
    if {[llength $group]} {
      lassign [lindex $group 0] gx gy
      if {abs([lindex $sink 0] - $gx) + abs([lindex $sink 1] - $gy) > $far_diameter} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $sink
  }
  lappend groups $group

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stanet [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  foreach group $groups {
    set sx 0; set sy 0; set pins {}
    foreach sink $group {
      lassign $sink x y iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $group]
    set cell [expr {$count <= 6 ? "BUFx4_ASAP7_75t_L" : ($count <= 16 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]
    incr far_buffers
    set buffer [insert_buffer -buffer_cell $cell -net $stanet -load_pins $pins \
      -location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]] \
      -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK

    # Feed the far buffer from a buffer at the driver's end, so that the long
    # wire hangs on neither the driver's net nor the far buffer's output. On
    # R30's base the far buffers alone left g_fifo[10].u_fifo.body[265],
    # 18.8 um from its leaf, at 133.1 ps at SS behind the leaf's 50 um wire
    # to one of them; with a BUFx8 at each driver's end no FIFO clock pin was
    # over 60 ps, and moving the far buffers to their drivers instead made
    # 41 pins worse (runs/r31_far_buffer_trials.tcl). The far flops then take
    # their clock one buffer later (hold -14.2 ps in that trial), which the
    # second round's hold repair must mend.
    set feed [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $stanet -load_pins [list [get_pins [get_full_name $buffer]/A]] \
      -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
      -buffer_name clkbuf_feed_$far_buffers -net_name clknet_feed_$far_buffers]
    [[[sta::sta_to_db_inst $feed] findITerm Y] getNet] setSigType CLOCK
  }
  return [llength $groups]
}

# Move each port register whose clock arrives far from the mean of the
# port registers at SS on the extracted wires to a register-tree leaf
# nearby whose loads arrive near that mean. Sign-off holds the registers on
# port paths within 5% of the period (58.8 ps) of their mean. In run R30
# four of the five over it hung on clkbuf_leaf_208_clk_regs, 58 um east of
# its parent's output on clknet_5_7_0_clk_regs, which the first round gave
# a far-sink buffer and routed again at 5.6 kohm: the leaf then arrived
# 60 ps after its siblings. On R30's detailed route no port register was
# more than 45 ps from the mean, and on its first round's result five were,
# so the step runs in the last round, on the wires of the round before,
# ahead of that round's hold repair. A register moves only if the setup
# slack through its D and Q pins stays 30 ps above the design's worst after
# the shift. The step's figures go to reports/port_skew.txt.
set port_skew_bound_ss 45.0
set port_skew_target_ss 20.0
set port_skew_reach [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|pclk|rst_n|presetn|scan_)} [get_full_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} { lappend outputs $port }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -trace_arcs timing] \
                 [get_fanin -to $outputs -startpoints_only -trace_arcs timing]] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} continue
    if {"clk" ni [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]} continue
    dict set registers $name [list [get_property $clock_pin arrival_max_rise] [sta::sta_to_db_inst $cell]]
  }
  if {[dict size $registers] < 1000} { error "port registers: only [dict size $registers] found" }
  return $registers
}
# A pin's worst setup slack in ps, the SDC's time unit; 1e9 where no path
# is timed through it
proc pin_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $slack]} {
    if {[string match -nocase *inf* $slack] || $slack eq ""} { return 1e9 }
    error "port skew: unparsed slack '$slack' at $pin"
  }
  return [expr {abs($slack) > 1e20 ? 1e9 : $slack}]
}
proc balance_port_registers {} {
  global port_skew_bound_ss port_skew_target_ss port_skew_reach report_dir
  set block [ord::get_db_block]
  set registers [port_registers]
  set sum 0.0
  dict for {name entry} $registers { set sum [expr {$sum + [lindex $entry 0]}] }
  set mean [expr {$sum / [dict size $registers]}]
  set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set report [open $report_dir/port_skew.txt w]
  puts $report [format "%d port registers on clk, mean clock arrival %.1f ps at SS, WNS %.1f ps" \
    [dict size $registers] $mean $worst_setup]

  # The register-tree leaves with the mean arrival of their loads
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set total [expr {$total + [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
      incr count
    }
    if {$count} { lappend leaves [list $net [$inst getLocation] [expr {$total / $count}]] }
  }
  if {![llength $leaves]} { error "port skew: no register-tree leaves found" }

  set moved 0
  dict for {name entry} $registers {
    lassign $entry arrival inst
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $port_skew_bound_ss} continue
    set clock_iterm [$inst findITerm CLK]
    set current [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net location leaf_arrival
      if {$net eq $current} continue
      lassign $location lx ly
      if {abs($lx - $x) + abs($ly - $y) > $port_skew_reach} continue
      set error [expr {abs($leaf_arrival - $mean)}]
      if {$error <= $port_skew_target_ss && ($best eq "" || $error < [lindex $best 1])} { set best [list $net $error $leaf_arrival] }
    }
    if {$best eq ""} {
      puts $report [format "%-50s %+.1f ps: no leaf within reach near the mean" $name $offset]
      continue
    }
    lassign $best net error leaf_arrival
    set shift [expr {$leaf_arrival - $arrival}]
    set d_slack [expr {[pin_slack $name/D] + $shift}]
    set q_slack 1e9
    foreach pin {Q QN} {
      if {[llength [get_pins -quiet $name/$pin]]} { set q_slack [expr {min($q_slack, [pin_slack $name/$pin] - $shift)}] }
    }
    if {min($d_slack, $q_slack) < $worst_setup + 30.0} {
      puts $report [format "%-50s %+.1f ps: kept, setup after a shift of %+.1f ps would be %.1f ps" $name $offset $shift [expr {min($d_slack, $q_slack)}]]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $net
    incr moved
    puts $report [format "%-50s %+.1f ps: moved from %s to %s (%+.1f ps), setup after %.1f ps" $name $offset \
      [$current getName] [$net getName] $shift [expr {min($d_slack, $q_slack)}]]
  }
  puts $report "$moved port registers moved"
  close $report
  puts [read [open $report_dir/port_skew.txt]]
  return $moved
}
if {$round == $::env(POST_ROUTE_ROUNDS)} { balance_port_registers }

set widened 0
set unwidened {}
foreach net [expr {$round == 1 ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_iterm $iterm; set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  set worst [clock_net_worst_slew $net]
  if {$worst <= $clock_slew_bound_ss} continue
  set groups [buffer_far_sinks $net $driver_iterm]
  if {$groups} {
    puts [format "Buffered %d groups of far sinks of %s: %.1f ps at SS" $groups [$net getName] $worst]
    continue
  }
  set master [[$driver getMaster] getName]
  set next ""
  foreach ladder $clock_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0} { set next [lindex $ladder [expr {$index + 1}]] }
  }
  if {$next eq ""} {
    lappend unwidened [format "%s (%s, %.1f ps)" [$driver getName] $master $worst]
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $next]
  incr widened
  puts [format "Widened %s from %s to %s: %.1f ps at SS" [$driver getName] $master $next $worst]
}
puts "Widened $widened clock drivers; [llength $unwidened] over the bound have no wider size: $unwidened"
puts "Gave far clock sinks $far_buffers buffers of their own"

# Repair slew, capacitance and hold on the extracted wires. Slew and
# capacitance get a margin of 10% for the new wires, which repair can only
# estimate. Hold repair gets a small margin over the constraints'
# uncertainty, and a bound of 2% more cells, because repair after the tree
# has already mended most paths.
#
# No repair buffer goes inside the wakeup-select loop (flow/loop_trees.tcl):
# every net that a loop cell drives is marked dont-touch during this repair,
# as in the ECO stage. In run R33 this repair, which judges each net on its
# Steiner estimate and not on the extracted wire, put wire21424 (BUFx3) and
# wire21154 (BUFx2) on two loop-tree root nets; they took 200.1 ps of the
# loop's routed worst path (-109.3 ps at SS). A loop net over the slew or
# capacitance limit on its extracted wire is left to the electrical step
# (flow/electrical_fix.tcl), which resizes the driver first. The mark is
# taken off before the hold repair, which may need to buffer these nets.
set loop_protected [loop_nets]
foreach net $loop_protected { $net setDoNotTouch 1 }
puts "Loop nets kept from buffering in this repair: [llength $loop_protected]"
repair_design -slew_margin 10 -cap_margin 10 -verbose
foreach net $loop_protected { $net setDoNotTouch 0 }
# Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which the
# platform's dont-use list bars with every *xp* cell. Each gives more delay
# than a BUFx2 in less area, so that fewer cells crowd the scan links into
# the FIFO entry flops: in run R19 the second round put 2,230 BUFx2 there,
# and the reroute stopped on their neighbours' pins (DRT-1231).
set hold_buffers [get_lib_cells -quiet */HB?xp67_ASAP7_75t_L]
if {![llength $hold_buffers] || [llength $hold_buffers] % 4} {
  error "expected the kit's four hold buffers in each corner's library, found [llength $hold_buffers]"
}
unset_dont_use $hold_buffers
# Hold is repaired in the last round only. A round before it widens clock
# drivers and routes their nets again after its own repair, so that the
# clock arrivals that its hold repair counted on move: in run R19 the first
# round repaired 621 endpoints to +5.0 ps on its own timing and ended at
# -77.3 ps extracted, while the second round, which routes no clock net
# again, ended at -5.8 ps.
if {$round == $::env(POST_ROUTE_ROUNDS)} {
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
} else {
  puts "Hold is left to the last round"
}

# Legalize with every cell that repair left as it was locked, so that only
# new and resized cells move and the routes of the rest stand, and route
# again every net whose pins changed or whose cells moved or changed size
reroute_changed $cells_before $pins_before Repair $report_dir/post_route_congestion_$round.rpt \
  $report_dir/post_route_drc_$round.rpt

# Fill the rows again
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the routed database before extraction, which drops the router's
# patches, then time the repaired design on its new wires
write_db $out/$output.odb
write_verilog $out/$output.v
if {[reroute_pending]} {
  puts "Extraction is left to the detailed routing pass"
} else {
  extract_routed $out/$output.spef
  report_repair_figures "after repair, round $round"
}
puts [read [open $report_dir/post_route.txt]]
puts "Post-route repair took [expr {[clock seconds] - $start}] s"
