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

# Route in detail what is left unrouted on a routed database.
# A pin of a net that was not touched can lose its access point next to a
# new cell and stop the router (DRT-1231, seen on the R14 base). The wires
# of every pin that the router names are then destroyed and the routing
# runs again.
# The router can also end its iterations with violations left: run R18's
# second post-route round ended at 285, unchanged over its last seven
# iterations. The wires of every net that the report names are then
# destroyed and routed again from their guides; on that database one such
# pass went 2,787, 117, 52, 3, 3, 0 violations by iteration.
# A pass that stops on a pin without access counts against its own bound of
# six (run R19's second round stopped on four different scan pins, one a
# pass, beside new hold buffers); a pass that ends with violations counts
# against a bound of three.
# A pass can also stall far above that: run R22's first post-route round
# held at 14,664 violations from its sixth iteration on, the later
# iterations taking no time, and the cleanup pass on its 6,430 nets
# started from 86,020. Where a pass ends with more than
# REROUTE_FULL_ABOVE violations (1,000: R18's 285 and the cleanups above
# converged), the wires of every signal net are destroyed once and the
# whole block is routed in detail again from its guides, as the first
# detailed routing did (0 violations in eight to ten iterations in R21 and
# R22); the cleanup passes follow if violations remain. Run R23 showed that
# this does not serve: the full reroute of all 108,271 nets came back to
# exactly the 14,190 violations that the pass had held at, so the Makefile
# sets REROUTE_FULL_ABOVE to 0, which turns the full reroute off.
proc reroute_in_detail {drc_report} {
  set block [ord::get_db_block]
  set access_restarts 0
  set cleanups 0
  set full_reroutes 0
  while {1} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    } message]
    set messages [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $messages]
      if {![llength $pins]} { error $message }
      if {[incr access_restarts] > 6} { error "detailed routing stopped on pin access seven times: $message" }
      set names {}
      foreach {match inst_name pin_name} $pins {
        set inst [$block findInst $inst_name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
        if {$net eq "NULL"} continue
        lappend names [$net getName]
        puts "Routing again the net [$net getName] of $inst_name/$pin_name"
      }
      set destroyed [destroy_wires $names]
      if {!$destroyed} { error $message }
      puts "Pin access: destroyed $destroyed wires, routing again (restart $access_restarts)"
      continue
    }
    if {![file exists $drc_report]} { error "detailed routing wrote no report $drc_report" }
    lassign [drc_report_nets $drc_report] violations names
    if {$violations == 0} return
    if {$::env(REROUTE_FULL_ABOVE) > 0 && $violations > $::env(REROUTE_FULL_ABOVE) && !$full_reroutes} {
      incr full_reroutes
      set all_nets {}
      foreach net [$block getNets] { lappend all_nets [$net getName] }
      set destroyed [destroy_wires $all_nets]
      puts "$violations violations left, over REROUTE_FULL_ABOVE = $::env(REROUTE_FULL_ABOVE): destroyed the wires of all $destroyed routed signal nets, routing the block in full again"
      continue
    }
    if {[incr cleanups] > 3} {
      puts "Detailed routing ends with $violations violations after three passes on the nets at violations"
      return
    }
    set destroyed [destroy_wires $names]
    puts "$violations violations left on [llength $names] nets: destroyed $destroyed wires, routing again (pass $cleanups)"
    if {!$destroyed} {
      puts "No wire to destroy: the $violations violations stay"
      return
    }
  }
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
proc report_repair_figures {title} {
  global report_dir
  utl::redirectFileAppendBegin $report_dir/post_route.txt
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
# inside its guides: run R23's electrical fix left a new net without
# guides, and the router left it open with an M1 stub at one pin. Stops
# with the nets' names if any has none.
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
