# Nets that cross vertical cuts through the block
#
# Counts the signal nets whose pins (cell centres and ports) lie on both
# sides of each cut at x = 100 to 250 um, and gives the mean x of each unit's
# cells, the FIFOs and the head ready flops one by one. Run R17 used it to
# compare global placements.

set db_file [expr {$::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/global_place.odb"}]
if {![file exists $db_file]} { error "cut_crossings: no database $db_file" }
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "cut_crossings: $db_file"

set cuts {100 130 160 190 220 250}
foreach cut $cuts { set crossing($cut) 0 }
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  incr nets
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} { incr crossing($cut) }
  }
}
if {$nets == 0} { error "cut_crossings: no signal nets in $db_file" }
foreach cut $cuts { puts [format "cut x = %3d um: %5d nets" $cut $crossing($cut)] }

# Mean x of each unit
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_fifo\[(\d+)\]\.u_fifo\.} $name -> index]} {
    set key fifo$index
  } elseif {[regexp {^u_issue\.head_ready1\[(\d+)\]} $name -> index]} {
    set key ready$index
  } elseif {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    set key $unit
  } else {
    continue
  }
  set box [$inst getBBox]
  if {![info exists sum($key)]} { set sum($key) 0.0; set count($key) 0 }
  set sum($key) [expr {$sum($key) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  incr count($key)
}
foreach key [lsort -dictionary [array names count]] {
  puts [format "mean x %-12s %6.1f um (%d cells)" $key [expr {$sum($key) / $count($key)}] $count($key)]
}
