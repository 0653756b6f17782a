# MENHADEN-ISQ clock trees

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/loop_trees.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

open_checkpoint $out/place.odb
read_constraints

# Take the payload clock gates off clk before the tree is built. The builder
# puts every clock gate on a macro tree of its own and clocks the payload
# gates early to make room for the FIFO entry trees below the others, which
# left their enables 100 ps short. They join the register tree afterwards.
set block [ord::get_db_block]
set payload_gates {}
foreach inst [$block getInsts] {
  if {![string match u_payload.* [$inst getName]]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  [$inst findITerm CLK] disconnect
  lappend payload_gates $inst
}
puts "Took [llength $payload_gates] payload clock gates off clk"

# Build the clk and pclk trees, estimating clock wires on M5. The trees take
# no wider spacing rule, which global routing dropped net by net anyway to
# reduce its overflow, at two minutes a net. Each leaf's sinks lie within
# 12 um: in run R16 the tree builder's own bound let leaves of 5 to 13 flops
# span up to 45 um (half perimeter), and a BUFx8 leaf spanning 34 um took
# 87 ps against about 33 ps for a compact one; it clocked the launch of the
# worst wakeup-select loop path, whose skew was 133 ps. With a bound of
# 20 um, release run R21 signed off with 23 clock pins over the 60 ps slew
# limit at TT, on the issue core's leaf wires. On run R22's placement, a
# bound of 12 um gave 246 leaves instead of 220, the worst leaf sink 59.6 ps
# at SS on estimated wires instead of 83.6 ps (106 sinks over 60 ps, now
# none), the loop -14.9 ps after the tree instead of -31.6 ps, and WNS
# -246.5 ps instead of -243.7 ps (trial beside run R22).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -sink_clustering_max_diameter 12 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Stand each payload clock gate beside its macro's clock pin and hang it on
# the register tree. In run R14 global placement had left gates up to 31 um
# from their pins, on the far side of the macro, whose clock pins then saw
# 148 ps of slew at FF and arrived 140 ps after the registers that write
# them; with the macro's 50 ps hold time, 300 write data pins still missed
# hold by up to 52.2 ps behind five or six hold buffers each. A read gate
# takes the nearest leaf, since its enable comes from the issue grant. A
# write gate takes the buffer two levels above its nearest leaf, which
# arrives about one gate delay earlier: its enable and the write data come
# straight from registers, and the write clock then meets the registers
# that launch the write data.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} { lappend leaves $inst }
}
if {[llength $leaves] == 0} { error "no register tree leaves found" }
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set dbu [$block getDbUnitsPerMicron]
set row_dbu [expr {round(0.270 * $dbu)}]
set core_y [[$block getCoreArea] yMin]
foreach gate $payload_gates {
  # Find the macro clock pin that the gate drives
  set sink NULL
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set sink $iterm }
  }
  if {$sink eq "NULL"} { error "[$gate getName] drives no macro" }
  set macro [$sink getInst]
  set pin_box [$sink getBBox]
  set macro_box [$macro getBBox]
  set width [[$gate getMaster] getWidth]
  if {[$macro getOrient] eq "R0"} {
    set gate_x [expr {[$macro_box xMin] - $width - round(2.2 * $dbu)}]
  } else {
    set gate_x [expr {[$macro_box xMax] + round(2.2 * $dbu)}]
  }
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_y [expr {$core_y + (($pin_y - $core_y) / $row_dbu) * $row_dbu}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  # Hang it on the nearest leaf, or on the buffer two levels above it, outside
  # the macro's halo of 2 um, where the rows begin
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm Y] getNet]
  set source [$nearest getName]
  if {[string match *write_gate* [$gate getName]]} {
    for {set level 0} {$level < 2} {incr level} {
      set parent [driving_inst [[$nearest findITerm A] getNet]]
      if {$parent eq "NULL" || ![string match clkbuf_* [$parent getName]]} {
        puts "No clock buffer above [$nearest getName]: [$gate getName] stays on it"
        break
      }
      set nearest $parent
    }
    set net [[$nearest findITerm Y] getNet]
    set source [$nearest getName]
  }
  [$gate findITerm CLK] connect $net
  puts [format "%s beside %s/%s, on %s (nearest leaf %.1f um away)" [$gate getName] [$macro getName] \
    [[$sink getMTerm] getName] $source [expr {$nearest_distance / double($dbu)}]]
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints

drop_crossing_hold
estimate_parasitics -placement
utl::redirectFileBegin $report_dir/cts_skew.txt
report_clock_skew
utl::redirectFileEnd
legalize
write_db $out/cts_tree.odb

# Repair setup at SS, then hold at FF
estimate_parasitics -placement
# Repair only the worst few percent of endpoints. In run R12 the repair of a
# fifth of them took 40 minutes for 19 ps. Hold repair stops at 5% more
# cells, which the tool reports as an error (RSZ-0060) that ends only the
# repair: in runs R12 and R13 it was still adding buffers for one endpoint it
# could not mend after 4,000 iterations and 5,500 buffers, and the iteration
# bound did not stop it.
set protected [protect_loop_trees]
repair_timing -setup -setup_margin 10 -repair_tns 5 -max_iterations 300 -verbose
release_loop_trees $protected
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
legalize
check_placement -verbose
global_connect

# Write reports
estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts_wns.txt
report_tns -max >> $report_dir/cts_wns.txt
report_worst_slack -min >> $report_dir/cts_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/cts_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/cts_hold_paths.txt
utl::redirectFileAppendBegin $report_dir/cts_wns.txt
report_design_area
utl::redirectFileEnd
puts [read [open $report_dir/cts_wns.txt]]

write_db $out/cts.odb
