# Incremental placement and routing on a routed database, shared by the
# post-route repair (flow/post_route.tcl) and the ECO stage (flow/eco.tcl)

# Each cell's master, place and orientation, by name
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# A net's pins as a sorted list of instance/pin names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}

# Legalize with every placed cell that is unchanged against a snapshot
# locked, so that only new and resized cells move and the routes of the
# rest stand
proc legalize_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Each signal net's pins, by name
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# The signal nets that changed against two snapshots: every net of a cell
# that is new or whose master, place or orientation changed, and every net
# that is new or whose pins changed. Returns a dict keyed by net name.
proc changed_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} { dict set changed $name 1 }
  }
  return $changed
}

# Destroy the wires of the named signal nets, so that the router routes
# them again from their guides. Returns how many wires were destroyed.
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# The nets that a detailed-routing report names, and its violation count
proc drc_report_nets {drc_report} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set names $name 1 }
  return [list [regexp -all {violation type:} $text] [dict keys $names]]
}

# Route in detail what is left unrouted on a routed database, once in a
# session.
#
# The router keeps its own copy of the design from its first call in a
# session; a later call in the same session updates that copy from the
# database instead of reading it again (TritonRoute::initDesign in the
# router's source). That wires destroyed in the database between the calls
# then stay in its copy is inferred from the counts below, not traced in
# the router. The flow used to route again in the same session, and
# those passes did not serve: in run R23 the first post-route round's
# reroute, after a restart on pin access, held at 14,190 violations; a
# pass that destroyed the wires of all 108,271 signal nets came back to
# exactly 14,190, and so did three passes on the nets at them, the later
# iterations taking no time (R22: 14,664, the same way). The next round,
# in a session of its own on the database that the first had written,
# started from 2,474 violations and reached 0 (runs/r23_release_candidate.rst).
#
# So detailed routing is called once in a session. Whatever it leaves is
# written to the pending list (reroute_pending.txt in the build folder):
# the nets of a pin without access, when the router stops on one (DRT-1231:
# a pin of an untouched net can lose its access point next to a new cell),
# or the nets at the violations that it ends with. The caller writes its
# database, and the Makefile then runs flow/detail_pass.tcl, each pass in a
# session of its own, which destroys the listed nets' wires and routes
# again, until nothing is pending or the passes' bound is reached.
set ::reroute_pending_file $::env(BUILD_DIR)/reroute_pending.txt
set ::detail_calls 0
proc reroute_pending {} { return [file exists $::reroute_pending_file] }
proc pending_nets {} {
  if {![reroute_pending]} { return {} }
  set fh [open $::reroute_pending_file]
  set names {}
  foreach line [split [read $fh] \n] {
    if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
  }
  close $fh
  return $names
}
proc leave_to_next_session {names reason} {
  set all [lsort -unique [concat [pending_nets] $names]]
  set fh [open $::reroute_pending_file w]
  puts $fh "# $reason"
  foreach name $all { puts $fh $name }
  close $fh
  puts "Detailed routing: $reason; [llength $all] nets left to a session of its own"
}
proc reroute_in_detail {drc_report} {
  if {[incr ::detail_calls] > 1} {
    error "detailed routing called twice in one session: the second call would not see the first's database changes"
  }
  set block [ord::get_db_block]
  file delete $::reroute_pending_file $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  } message]
  set messages [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $messages]
    if {![llength $pins]} { error $message }
    set names {}
    foreach {match inst_name pin_name} $pins {
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
      if {$net eq "NULL"} continue
      lappend names [$net getName]
    }
    if {![llength $names]} { error $message }
    leave_to_next_session $names "stopped on pin access at [lrange $pins 1 2]"
    return
  }
  if {![file exists $drc_report]} { error "detailed routing wrote no report $drc_report" }
  lassign [drc_report_nets $drc_report] violations names
  if {$violations == 0} return
  set signal {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend signal $name }
  }
  if {![llength $signal]} {
    set fh [open $::env(BUILD_DIR)/reroute_unresolved.txt a]
    puts $fh "$violations violations left on no signal net ($drc_report)"
    close $fh
    puts "Detailed routing ends with $violations violations on no signal net: routing again cannot change them"
    return
  }
  leave_to_next_session $signal "$violations violations left"
}

# Lock every placed cell and return them, so that antenna diodes find room
# without moving a placed cell
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Repair antennas on the routed nets and leave the nets that get a diode
# to the next detailed routing pass. Returns the number of nets that the
# check finds in violation.
proc repair_routed_antennas {report} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  check_antennas -report_file $report
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $messages -> violations]} {
    error "antenna check: no count of net violations in its output"
  }
  puts "Antenna check: $violations nets in violation"
  if {$violations == 0} { return 0 }
  set pins_before [net_snapshot]
  set cells [llength [$block getInsts]]
  repair_antennas
  if {[llength [$block getInsts]] == $cells} {
    puts "Antenna repair inserted no diode"
    return $violations
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { lappend changed $name }
  }
  leave_to_next_session $changed "antenna diodes on [llength $changed] nets"
  return $violations
}

# Remove every fill and decap cell, since the rows are full of them and
# remove_fillers leaves locked decaps in place (DPL-0017 on the R14 base)
proc remove_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Removed $removed fill and decap cells"
}

# Time the routed wires at both corners. Extraction runs in a session of
# its own (POST_ROUTE_STEP = extract), which writes no database: in run
# R17, a database that had been extracted had lost the router's patches.
# Sign-off then found 25,559 M2 min-area markers and V1 end-cap errors
# where the patches had been, and the incremental reroute after repair
# counted 6,624,850 violations and crashed. The repair session
# (POST_ROUTE_STEP = repair) reads the routed database as the router wrote
# it, with the extracted wires from that SPEF.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}
# Read the constraints with a routed database's wires. The wires go in first,
# as sign-off reads them, because the constraints time each input port from
# the register whose clock arrival is nearest the mean, and without wires
# that is another register: in run R30 the hold touch-up found -4.4 ps on
# flush_thread into u_issue.favour_due[0] where sign-off found -13.0 ps at
# FF. The wires are read again after, since the timer keeps the reduced
# models that it made for the SDC.
proc read_routed_constraints {spef} {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
  read_constraints
  drop_crossing_hold
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

# Pins over the slew or capacitance limit with their worst slack, from the
# timer's own report
proc violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set fh [open $report]; set text [read $fh]; close $fh
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line in the timer's violator report: $line"
    }
  }
  return $pins
}

proc report_repair_figures {title {file post_route.txt}} {
  global report_dir
  utl::redirectFileAppendBegin $report_dir/$file
  puts "== $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "pins over the slew limit [sta::max_slew_violation_count]"
  puts "pins over the capacitance limit [sta::max_capacitance_violation_count]"
  utl::redirectFileEnd
}

# After a repair inside global_route -start_incremental: legalize the new
# and changed cells, destroy the wires of every net whose pins changed or
# whose cells moved or changed size, and route them again, globally and in
# detail. Prints what changed under the given title.
# Every named signal net with two pins or more must have global-route
# guides before detailed routing, since the router routes a net only
# inside its guides. Stops with the nets' names if any has none, so that
# such a net stops the stage instead of reaching sign-off as an open net
# (run R23 signed off with one open net, slew_fix_net_120842; the probe
# beside run R24, runs/r24_guides_probe.tcl, found that missing guides
# were not its cause).
proc check_guides {names} {
  set block [ord::get_db_block]
  set missing {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { lappend missing $name }
  }
  if {[llength $missing]} {
    error "[llength $missing] changed nets have no global-route guides: [lrange $missing 0 9]"
  }
  puts "Guides: each of the [llength $names] changed nets with two pins or more has global-route guides"
}

proc reroute_changed {cells_before pins_before title congestion_report drc_report} {
  legalize_changed $cells_before
  set touched [changed_nets $cells_before $pins_before]
  set destroyed [destroy_wires [dict keys $touched]]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { incr added }
  }
  puts "$title added $added cells and changed [dict size $touched] nets ($destroyed with wires destroyed)"
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  check_guides [dict keys $touched]
  reroute_in_detail $drc_report
}

# Check antennas where asked and fill the rows, with every placed cell
# locked, then write route.odb with its DEF and netlist and time its
# extracted wires. With nets left to the next detailed routing pass, that
# pass extracts instead.
proc write_routed {out antennas antenna_report title figures} {
  set locked [lock_placed]
  if {$antennas && ![reroute_pending]} { repair_routed_antennas $antenna_report }
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  foreach inst $locked { $inst setPlacementStatus PLACED }
  write_db $out/route.odb
  write_def $out/menhaden_isq.def
  write_verilog $out/route.v
  if {[reroute_pending]} {
    puts "Extraction is left to the detailed routing pass"
    return 0
  }
  extract_routed $out/route.spef
  report_repair_figures $title $figures
  return 1
}
