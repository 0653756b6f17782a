# MENHADEN-ISQ placement

source $::env(FLOW_DIR)/platform.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

if {$::env(PLACE_STEP) eq "global"} {
  open_checkpoint $out/floorplan.odb

  # Swap flops for scan flops, keeping their names
  source $::env(SCRIPTS_DIR)/scan_swap.tcl
  global_connect
  read_constraints

  # Remove the buffers that synthesis put into its netlist before placement.
  # ABC builds each wide fanout's buffer tree from the logic alone, so a tree
  # that feeds compare sites on both sides of the block's middle crosses it
  # once for each of its leaf nets: in run R16's global placement 3,520
  # nets crossed x = 160 um, and a short global route with the kit's
  # reserves overflowed 14,780 tracks there. With the buffers removed, the
  # same placement crossed 1,933 nets and the short route overflowed 1 track
  # (run R17's trials); repair then buffers each net along its placed wires.
  if {$::env(REMOVE_SYNTH_BUFFERS)} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} { incr count }
    }
    # The timing graph's instances, since names with escaped brackets are
    # not found by name, and the command removes every buffer in the design
    # when it is given none
    set buffers [get_cells -quiet -filter "ref_name =~ BUF*" *]
    if {$count == 0 || [llength $buffers] != $count} {
      error "synthesis buffers: [llength $buffers] found by the timer, $count in the database"
    }
    puts "Removing $count synthesis buffers"
    rsz::remove_buffers_cmd $buffers
  }

  # Place globally for wire length and routability. Routability mode spreads
  # the issue core's select and crossbar cells, where the horizontal layers
  # overflowed with a plain wire-length placement.
  set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
  global_placement {*}$timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

  # Stitch scan chains in placement order
  if {$::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
  } else {
    puts "Scan chains are not stitched in this run"
  }

  # Tie the supplies of the buffers that timing-driven placement kept
  global_connect

  write_db $out/global_place.odb
  exit
}

open_checkpoint $out/global_place.odb
read_constraints

# Give every constant input a tie cell of its own beside it. Synthesis keeps
# one tie cell of each kind, whose long net gave the reset synchronizers a
# 23.8 ns slew at SS in run R08.
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]

# Buffer every data port. Without a buffer, hold repair could not add delay
# between a scan_in port and its first flop (-49.7 ps at FF in run R12).
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -verbose

# Drive the wakeup-select loop's wide nets from clustered trees instead of
# the chains that repair_design strings along them (flow/loop_trees.tcl)
source $::env(FLOW_DIR)/loop_trees.tcl
build_loop_trees

# Size and buffer the setup paths at the slow corner, then legalize. The
# repair ends on its own bound before it has worked through the endpoints:
# in the trials beside run R21 a second call on R20's placement took WNS
# from -364.9 to -326.5 ps (and the loop from -97.2 to -84.2 ps). It is
# called again while WNS gains 5 ps or more, four calls at most: on R20's
# global placement, with the loop trees, the four calls ended at -371.4,
# -294.0, -271.6 and -261.5 ps, and the stage at -255.6 ps (TNS -145.3 ns;
# R20 -364.9 ps, -295.4 ns).
# The loop trees' nets are kept from buffering (flow/loop_trees.tcl).
legalize
estimate_parasitics -placement
set protected [protect_loop_trees]
set wns [sta::worst_slack_cmd max]
for {set call 1} {$call <= 4} {incr call} {
  repair_timing -setup -repair_tns 20
  set gained [expr {([sta::worst_slack_cmd max] - $wns) * 1e12}]
  set wns [sta::worst_slack_cmd max]
  puts [format "Setup repair call %d: WNS %.1f ps, %.1f ps gained" $call [expr {$wns * 1e12}] $gained]
  if {$gained < 5.0} break
}
release_loop_trees $protected
legalize
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Write reports
report_worst_slack -max > $report_dir/place_wns.txt
report_tns -max >> $report_dir/place_wns.txt
report_worst_slack -min >> $report_dir/place_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/place_paths.txt
utl::redirectFileAppendBegin $report_dir/place_wns.txt
report_design_area
utl::redirectFileEnd
puts [read [open $report_dir/place_wns.txt]]

write_db $out/place.odb
write_verilog $out/place.v

# Draw a layout picture for the run record
write_def $out/place.def
exec $::env(KLAYOUT) -zz -rd def_file=$out/place.def \
  -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "] \
  -rd image_file=$report_dir/place.png \
  -r $::env(SCRIPTS_DIR)/layout_image.py >@ stdout
