# MENHADEN-ISQ starvation guard ECO

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/incremental_route.tcl
source $::env(FLOW_DIR)/loop_trees.tcl
set out $::env(BUILD_DIR)
set report_dir $out/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

if {$::env(ECO_STEP) eq "patch"} {
  set start [clock seconds]
  open_checkpoint $::env(ECO_BASE_DIR)/route.odb
  set ::clock_tree_built 1
  read_constraints
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Find the logic difference between the base database and the patched RTL
  write_verilog $out/eco_base.v
  set liberty_files {}
  foreach lib $libs(SS) { lappend liberty_files [plain_liberty $lib] }
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/eco_diff.py --base $out/eco_base.v --eco $out/synth.v \
    --lef {*}$cell_lefs {*}$macro_lefs --liberty {*}$liberty_files \
    --change-nets {u_issue.head_eligible[*]} --prebuild-nets {u_issue.favour[*]} \
    --new-registers {u_issue.held_q*} {u_issue.issued_q*} {u_issue.wait_count*} {u_issue.favour*} \
    --skip-ports {scan_out*} \
    --patch $out/eco_patch.tcl --report $report_dir/eco_diff.txt >@ stdout 2>@ stderr
  puts "Logic difference found in [expr {[clock seconds] - $start}] s"

  # Lock every placed cell, so that only the ECO's cells move. The locks
  # are kept by name, since a gate that the patch makes again is a new object.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }

  # Take out the fill and start incremental global routing
  remove_fill
  set_routing_resources
  global_route -start_incremental

  # Apply the patch. New cells join the issue core region. A gate that
  # takes one more input is made again under its own name and place, and
  # only it may move to fit. Every net whose pins change is kept for
  # rerouting.
  set region_group [$block findGroup issue_core]
  set new_cells {}
  set new_flops {}
  set swapped {}
  set touched {}
  proc eco_net {name} {
    global block
    if {[odb::dbNet_create $block $name] eq "NULL"} { error "net $name exists already" }
  }
  # The synthesized netlist names an input port's net where the base
  # database has the port's input buffer between the port and its loads. In
  # run R18 the patch joined the guard's gates to flush_valid and
  # flush_thread themselves, and sign-off's port_buffers check failed: a
  # new pin on an input port's net goes behind that buffer instead.
  proc eco_port_buffered {net} {
    set input_port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set input_port 1 }
    }
    if {!$input_port} { return $net }

    # Step over hold buffers between the port and its buffer. In run R28 the
    # post-route hold repair put one on flush_valid and one on flush_thread
    # ahead of their port buffers.
    set port_net $net
    for {set hops 0} {$hops <= 4} {incr hops} {
      set buffers {}
      set holds {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match input* [$inst getName]] && [string match BUF* $master]} { lappend buffers $inst }
        if {[string match HB* $master] && [$iterm isInputSignal]} { lappend holds $inst }
      }
      if {[llength $buffers] || [llength $holds] != 1} { break }
      set net [[[lindex $holds 0] findITerm Y] getNet]
    }
    if {[llength $buffers] != 1} { error "input port net [$port_net getName] has [llength $buffers] port buffers" }
    return [[[lindex $buffers 0] findITerm Y] getNet]
  }
  proc eco_attach {inst pins} {
    global block touched
    foreach {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "no net $net_name for [$inst getName]/$pin" }
      set buffered [eco_port_buffered $net]
      if {$buffered ne $net} {
        puts "[$inst getName]/$pin joins [$buffered getName] behind the port buffer of $net_name"
        set net $buffered
        set net_name [$net getName]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
      $iterm connect $net
      dict set touched $net_name 1
    }
  }
  proc eco_cell {name master_name pins} {
    global block region_group new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cell $name exists already" }
    eco_attach $inst $pins
    $region_group addInst $inst
    lappend new_cells $inst
  }
  proc eco_flop {name master_name pins} {
    global new_flops new_cells
    eco_cell $name $master_name $pins
    set new_cells [lrange $new_cells 0 end-1]
    lappend new_flops [[ord::get_db_block] findInst $name]
  }
  proc eco_move {inst_name pin net_name} {
    global block touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set touched [$old getName] 1 }
    $iterm disconnect
    eco_attach $inst [list $pin $net_name]
  }
  proc eco_swap {inst_name master_name pins} {
    global block region_group swapped
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    eco_remove $inst_name
    set inst [odb::dbInst_create $block $master $inst_name]
    eco_attach $inst $pins
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    lappend swapped [list $inst $x $y $orient]
  }
  proc eco_remove {inst_name} {
    global block touched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
  }
  source $out/eco_patch.tcl
  puts "Added [llength $new_cells] cells and [llength $new_flops] flops, and gave [llength $swapped] gates one more input"

  # Put each new cell at the median of the placed cells it connects to,
  # working outwards from the cells that touch the base logic. The median
  # keeps a cell beside the head logic that it mostly serves when one input
  # comes from a FIFO far away.
  proc eco_neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} { return {} }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  }
  # Keep a cell of the issue core region inside the region's box. On run
  # R17's base the medians put the wait counters' cells in the north band
  # and the favour flops west of the region, and legalization stopped
  # (DPL-0017).
  set region_box [lindex [[$block findRegion issue_core] getBoundaries] 0]
  proc eco_in_region {inst x y} {
    global region_box region_group
    if {[$inst getGroup] ne $region_group} { return [list $x $y] }
    set master [$inst getMaster]
    set x [expr {max([$region_box xMin], min($x, [$region_box xMax] - [$master getWidth]))}]
    set y [expr {max([$region_box yMin], min($y, [$region_box yMax] - [$master getHeight]))}]
    return [list $x $y]
  }
  set unplaced [concat $new_cells $new_flops]
  for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set waiting {}
    set ready {}
    foreach inst $unplaced {
      set centre [eco_neighbours_centre $inst]
      if {[llength $centre]} { lappend ready [list $inst $centre] } else { lappend waiting $inst }
    }
    foreach entry $ready {
      lassign $entry inst centre
      $inst setLocation {*}[eco_in_region $inst {*}$centre]
      $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
  }
  if {[llength $unplaced]} { error "[llength $unplaced] new cells have no placed neighbour" }

  # Clock each new flop from the nearest leaf of the register tree
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} { lappend leaves $inst }
  }
  if {![llength $leaves]} { error "no register tree leaves found" }
  proc eco_nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set nearest NULL
    set nearest_distance 1e18
    foreach candidate $candidates {
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $candidate
        set nearest_distance $distance
      }
    }
    return [list $nearest $nearest_distance]
  }
  foreach flop $new_flops {
    lassign [eco_nearest $flop $leaves] leaf distance
    set leaf_net [[$leaf findITerm Y] getNet]
    [$flop findITerm CLK] connect $leaf_net
    dict set touched [$leaf_net getName] 1
    puts [format "%s on %s, %.1f um away" [$flop getName] [$leaf getName] [expr {$distance / double($units)}]]
  }

  # Return the scan input, or the scan output port, that a flop's chain
  # bit reaches next, through any buffers that hold repair put on the link
  proc eco_chain_next {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])} {
          lappend found [list pin $iterm]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    return $found
  }

  proc eco_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
  }

  # Insert the new flops, ordered west to east, behind the nearest scan flop
  # of the register tree whose chain link goes straight to another scan flop.
  # A synchronizer's first stage is never split from its second stage.
  set order [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops]
  lassign [[lindex $order 0] getLocation] first_x first_y
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    if {[string match *first_stage* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $first_x) + abs($y - $first_y)}] $inst]
  }
  set predecessor NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance inst
    set clock_driver [eco_driver [[$inst findITerm CLK] getNet]]
    if {$clock_driver eq "NULL" || ![string match clkbuf_leaf_*_clk_regs [$clock_driver getName]]} continue
    set next [eco_chain_next $inst]
    if {[llength $next] != 1} continue
    lassign [lindex $next 0] type iterm
    if {$type ne "pin" || ![string match SDFHx* [[[$iterm getInst] getMaster] getName]]} continue
    set predecessor $inst
    set successor_input $iterm
    break
  }
  if {$predecessor eq "NULL"} { error "no chain link to insert the new flops into" }
  set chain_net [$successor_input getNet]
  dict set touched [$chain_net getName] 1

  # Give each new flop the scan enable of the nearest base scan flop whose
  # enable net is a buffered copy of the scan_en port. In run R24 all eight
  # took the enable net of the chain link's flop near x = 100 um, though
  # the wait counters sat near x = 170 um: their enable pins read 0.334 ns
  # of slew at SS against the limit of 0.32 ns.
  proc eco_scan_enable_copy {net} {
    for {set step 0} {$step < 64} {incr step} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} { return 1 }
      }
      set driver [eco_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} { return 0 }
    }
    return 0
  }
  set enable_flops {}
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $enable_nets $name]} { dict set enable_nets $name [eco_scan_enable_copy $net] }
    if {[dict get $enable_nets $name]} { lappend enable_flops $inst }
  }
  if {![llength $enable_flops]} { error "no base scan flop has a buffered copy of scan_en on its enable" }
  foreach flop $order {
    [$flop findITerm SI] connect $chain_net
    lassign [eco_nearest $flop $enable_flops] nearest distance
    set scan_enable [[$nearest findITerm SE] getNet]
    [$flop findITerm SE] connect $scan_enable
    dict set touched [$scan_enable getName] 1
    puts [format "%s takes scan enable net %s of %s, %.1f um away" [$flop getName] [$scan_enable getName] \
      [$nearest getName] [expr {$distance / double($units)}]]
    set chain_net [[$flop findITerm QN] getNet]
  }
  set successor [$successor_input getInst]
  $successor_input disconnect
  $successor_input connect $chain_net
  puts [format "Inserted %d flops between %s and %s, %.1f um from the first" [llength $order] \
    [$predecessor getName] [$successor getName] [expr {$distance / double($units)}]]

  # Walk the chain to its scan output, and write the chain report with its new length
  set inst $successor
  set chain ""
  for {set step 0} {$step < 20000 && $chain eq ""} {incr step} {
    set next [eco_chain_next $inst]
    if {[llength $next] != 1} { error "the chain behind [$inst getName] has [llength $next] successors" }
    lassign [lindex $next 0] type object
    if {$type eq "port"} {
      regexp {(\d+)} [$object getName] -> chain
    } elseif {[string match DLL* [[[$object getInst] getMaster] getName]]} {
      error "the chain behind [$inst getName] passes a lockup latch"
    } else {
      set inst [$object getInst]
    }
  }
  if {$chain eq ""} { error "no scan output found behind [$predecessor getName]" }
  set base_report [open $::env(ECO_BASE_DIR)/reports/scan_chains.txt]
  set lines {}
  foreach line [split [string trimright [read $base_report] "\n"] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+) (.*)$} $line -> index count rest] && $index == $chain} {
      set line "chain $index flops [expr {$count + [llength $order]}] $rest"
    }
    lappend lines $line
  }
  close $base_report
  lappend lines "eco_flops [llength $order] chain $chain after [$predecessor getName]"
  set chain_report [open $report_dir/scan_chains.txt w]
  puts $chain_report [join $lines "\n"]
  close $chain_report
  puts "Chain $chain grows by [llength $order] flops"

  # Legalize the new cells around the locked ones, and list the gates that
  # took one more input and had to move to fit
  detailed_placement
  check_placement -verbose
  global_connect
  set moved {}
  foreach entry $swapped {
    lassign $entry inst x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved [string map {\\ {}} [$inst getName]]
    }
  }
  set moved_report [open $report_dir/eco_moved.txt w]
  foreach name $moved { puts $moved_report "moved $name" }
  close $moved_report
  puts "[llength $moved] of [llength $swapped] gates with one more input moved to fit: $moved"

  # Buffer and size the ECO's own nets. The guard's new gates drive the
  # favour flops from every FIFO's thread bit, and on run R17's base they
  # were left as the patch made them: 4,572 pins over the slew limit and
  # -1,360.7 ps of setup into u_issue.favour[0] at sign-off. Every net that
  # no ECO cell touches is marked do-not-touch for the repair, so that it
  # mends only the ECO's nets, and the marks are cleared after it. Cells
  # are not marked: a buffer on an ECO net that also feeds base cells goes
  # in front of base loads (RSZ-3006 when they were marked), and a base
  # cell that drives an ECO net may be resized.
  set eco_insts {}
  foreach inst [concat $new_cells $new_flops [lmap entry $swapped {lindex $entry 0}]] {
    dict set eco_insts [$inst getName] 1
  }
  set eco_nets {}
  foreach name [dict keys $eco_insts] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set eco_nets [$net getName] 1 }
    }
  }
  set pins_before [net_snapshot]
  set cells_before [cell_snapshot]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $eco_nets [$net getName]]} { $net setDoNotTouch 1 }
  }
  # No repair buffer inside the wakeup-select loop (flow/loop_trees.tcl)
  foreach net [loop_nets] { $net setDoNotTouch 1 }
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  set repair_cells {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend repair_cells $inst
      if {[$inst getPlacementStatus] ne "LOCKED"} { $inst setPlacementStatus PLACED }
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      # A resized cell may move to fit
      incr resized
      $inst setPlacementStatus PLACED
    }
  }
  set new_cells [concat $new_cells $repair_cells]
  puts "Repair of the ECO's nets added [llength $repair_cells] cells and resized $resized cells"
  legalize
  check_placement -verbose
  global_connect

  # Route again every net of a new, resized or moved cell and every net
  # whose pins changed, besides the nets that the patch touched
  foreach name [dict keys [changed_nets $cells_before $pins_before]] { dict set touched $name 1 }
  foreach name [dict keys $eco_nets] { dict set touched $name 1 }

  # List the resized base cells that moved to fit, after the regrown gates
  set moved_report [open $report_dir/eco_moved.txt a]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master_before place_before
    if {$master_before eq [[$inst getMaster] getName]} continue
    if {$place_before eq [$inst getLocation] || [dict exists $eco_insts $name]} continue
    set plain [string map {\\ {}} $name]
    if {$plain ni $moved} {
      puts $moved_report "moved $plain"
      puts "Resized cell $plain moved to fit"
    }
  }
  close $moved_report

  # Route again the nets of the base cells that abut a new or regrown cell.
  # On the R14 base, detailed routing stopped on such pins, which had lost
  # their access points beside a new cell (DRT-1231), though their nets
  # were not touched.
  set near [expr {round(1.0 * $units)}]
  set boxes {}
  foreach inst [concat $new_cells $new_flops [lmap entry $swapped {lindex $entry 0}]] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set touched [$net getName] 1 }
        }
        incr neighbours
        break
      }
    }
  }
  puts "$neighbours base cells abut a new or regrown cell"

  # Destroy the wires of every net whose pins changed, and route them again
  set destroyed [destroy_wires [dict keys $touched]]
  puts "Destroyed the wires of $destroyed of [dict size $touched] touched nets"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

  # Repair antennas on the new routes, with the base cells still locked
  repair_antennas
  global_connect
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # List the ECO's cells, for the repair on the extracted wires
  set cell_list [open $report_dir/eco_cells.txt w]
  foreach inst [concat $new_cells $new_flops [lmap entry $swapped {lindex $entry 0}]] {
    puts $cell_list [$inst getName]
  }
  close $cell_list

  write_db $out/eco_global_route.odb
  puts "ECO patch, placement and global routing took [expr {[clock seconds] - $start}] s"
  exit
}

# Repair antennas that the rerouted nets broke, and route again, at most
# three times
# Antennas of the ECO's routed nets: check, and where the check finds
# violations, put in diodes and leave their nets to the next detailed
# routing pass (flow/detail_pass.tcl), which checks again
proc eco_antennas {} {
  global report_dir
  if {[reroute_pending]} {
    puts "Antennas: left to the detailed routing pass, since nets are pending"
    return
  }
  repair_routed_antennas $report_dir/eco_antennas.rpt
}

# Extract the routed ECO database's wires in a session of its own, which
# writes no database (extraction drops the router's patches; run R17)
if {$::env(ECO_STEP) eq "extract"} {
  set start [clock seconds]
  open_checkpoint $out/eco_detail_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/eco_detail_route.spef
  puts "ECO extraction took [expr {[clock seconds] - $start}] s"
  exit
}

# Repair slew and capacitance on the ECO's own nets with their extracted
# wires, then route what changed again. In run R18 the ECO's repair had
# only placement's estimate of its nets: sign-off found 79 pins over the
# slew limit at SS, among them the new flops' scan enables (0.42 ns at FF)
# and the guard's gates (0.489 ns at u_issue.eco_cell126/A). Every net that
# no ECO cell touches is marked do-not-touch, as in the patch step.
if {$::env(ECO_STEP) eq "repair"} {
  set start [clock seconds]
  open_checkpoint $out/eco_detail_route.odb
  set ::clock_tree_built 1
  read_routed_constraints $out/eco_detail_route.spef
  set block [ord::get_db_block]
  set eco_nets {}
  set cell_list [open $report_dir/eco_cells.txt]
  foreach name [split [string trim [read $cell_list]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no ECO cell $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set eco_nets [$net getName] 1 }
    }
  }
  close $cell_list
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $eco_nets [$net getName]]} { $net setDoNotTouch 1 }
  }
  utl::redirectFileBegin $report_dir/eco_repair.txt
  puts "== before repair, [dict size $eco_nets] ECO nets"
  report_worst_slack -max
  report_worst_slack -min
  puts "pins over the slew limit [sta::max_slew_violation_count]"
  puts "pins over the capacitance limit [sta::max_capacitance_violation_count]"
  utl::redirectFileEnd
  set cells_before [cell_snapshot]
  set pins_before [net_snapshot]
  remove_fill
  set_routing_resources
  global_route -start_incremental
  foreach net [loop_nets] { $net setDoNotTouch 1 }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach net [$block getNets] { $net setDoNotTouch 0 }

  # Legalize with every unchanged cell locked, list the resized base cells
  # that moved, and route every changed net again
  legalize_changed $cells_before
  check_placement -verbose
  global_connect
  set moved_report [open $report_dir/eco_moved.txt a]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    lassign [dict get $cells_before $name] master_before place_before
    if {$master_before ne [[$inst getMaster] getName] && $place_before ne [$inst getLocation]} {
      puts $moved_report "moved [string map {\\ {}} $name]"
      puts "Resized cell $name moved to fit"
    }
  }
  close $moved_report
  set touched [changed_nets $cells_before $pins_before]
  set destroyed [destroy_wires [dict keys $touched]]
  puts "ECO repair added $added cells and changed [dict size $touched] nets ($destroyed with wires destroyed)"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_repair_congestion.rpt
  check_guides [dict keys $touched]

  set locked [lock_placed]
  reroute_in_detail $report_dir/eco_route_drc.rpt
  foreach inst $locked { $inst setPlacementStatus PLACED }
  write_routed $out 1 $report_dir/eco_antennas.rpt "after repair" eco_repair.txt
  puts [read [open $report_dir/eco_repair.txt]]
  puts "ECO repair took [expr {[clock seconds] - $start}] s"
  exit
}

# Route in detail, with every placed cell locked so that antenna diodes
# find room without moving a base cell
set start [clock seconds]
open_checkpoint $out/eco_global_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set locked [lock_placed]
reroute_in_detail $report_dir/eco_route_drc.rpt
eco_antennas
foreach inst $locked { $inst setPlacementStatus PLACED }
write_db $out/eco_detail_route.odb
puts "ECO detailed routing took [expr {[clock seconds] - $start}] s"
