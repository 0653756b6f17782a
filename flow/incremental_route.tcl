# Incremental detailed routing

# Route in detail what is left unrouted on a routed database. A pin of a net
# that was not touched can lose its access point next to a new cell and stop
# the router (DRT-1231, seen on the R14 base). The wires of every pin that
# the router names are then destroyed and the routing runs again, at most
# three times.
proc reroute_in_detail {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    } message]
    set messages [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $messages]
    if {![llength $pins]} { error $message }
    set destroyed 0
    foreach {match inst_name pin_name} $pins {
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
      puts "Destroyed the wire of [$net getName] for $inst_name/$pin_name"
    }
    if {!$destroyed} { error $message }
    puts "Routing again, attempt [expr {$attempt + 1}]"
  }
  error "detailed routing stopped on pin access three times"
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
