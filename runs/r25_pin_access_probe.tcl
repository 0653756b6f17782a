# Probe beside run R25: the cells around the three pins on which detailed
# routing stopped (DRT-1231) in run R24's first post-route round, in the
# database before the round (detail_route.odb) and after it (route_1.odb).
# Prints each stopped pin's cell, the pin's net with its driver and pin
# count, and every cell whose box lies within 1 um of the cell sideways, in
# its own row or the rows above and below.
#   TAG=before DB=<build>/detail_route.odb openroad -exit runs/r25_pin_access_probe.tcl
#   TAG=after  DB=<build>/route_1.odb      openroad -exit runs/r25_pin_access_probe.tcl
set_thread_count 2
read_db $::env(DB)
set block [ord::get_db_block]
set near [$block micronsToDbu 1.0]
foreach {name pin} [list "g_fifo\[5\].u_fifo.body\[237\]" SE "u_payload.g_bank\[2\].owner_rob\[0\]\[47\]" SE \
                      "g_fifo\[2\].u_fifo.body\[125\]" D] {
  set target NULL
  foreach inst [$block getInsts] {
    if {[string first $name [string map {\\ {}} [$inst getName]]] == 0} { set target $inst }
  }
  if {$target eq "NULL"} { error "no cell $name" }
  set box [$target getBBox]
  set net [[$target findITerm $pin] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} { error "no driver on the net of $name/$pin" }
  puts "$::env(TAG) $name/$pin net [$net getName] pins [llength [$net getITerms]] driver [$driver getName]"
  puts "$::env(TAG) [$target getName] [[$target getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$target getOrient]"
  set lines {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {$inst ne $target && [$b xMax] >= [$box xMin] - $near && [$b xMin] <= [$box xMax] + $near
        && [$b yMax] > [$box yMin] - 10 && [$b yMin] < [$box yMax] + 10} {
      lappend lines "   [$inst getName] [[$inst getMaster] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$inst getOrient]"
    }
  }
  puts [join [lsort $lines] "\n"]
}
