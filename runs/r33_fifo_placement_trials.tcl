# Trials beside run R33: keeping FIFO 10 out of the north band over the
# issue core at global placement. Not part of the flow; runs with the flow
# procs of commit a4ae3e2 on a copy of R30's floorplan (BUILD_DIR holding
# floorplan.odb and the Liberty cache in lib/), at four threads:
#   FIFO_TRIAL=band         global placement, then an exclusive region over
#                           the band holding every non-FIFO cell that the
#                           first placement put there, and placement again
#   FIFO_TRIAL=incremental  global placement, then each FIFO with 300 or
#                           more cells in the band has them unplaced at the
#                           median of its other cells, and placed again by
#                           global_placement -incremental
# Each writes gp_trial_<name>.odb; the FIFO spans were read from the body
# flops' x positions.
source $::env(FLOW_DIR)/platform.tcl
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
open_checkpoint $out/floorplan.odb
source $::env(SCRIPTS_DIR)/scan_swap.tcl
global_connect
read_constraints
rsz::remove_buffers_cmd [get_cells -quiet -filter "ref_name =~ BUF*" *]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion issue_core]
set box [lindex [$region getBoundaries] 0]
set core [$block getCoreArea]
set bx0 [$box xMin]; set bx1 [$box xMax]; set by0 [$box yMax]; set by1 [$core yMax]
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1

proc fifo_spans {title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set xs {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_fifo\[(\d+)\]\.u_fifo\.body\[} $name -> fifo]} continue
    lappend xs($fifo) [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
  foreach fifo [lsort -integer [array names xs]] {
    set sorted [lsort -real $xs($fifo)]
    set n [llength $sorted]
    puts [format "%s: FIFO %2d body flops x %.1f to %.1f um (5th to 95th percentile)" $title $fifo \
      [lindex $sorted [expr {$n / 20}]] [lindex $sorted [expr {$n * 19 / 20}]]]
  }
}
fifo_spans first

switch $::env(FIFO_TRIAL) {
  band {
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      if {[string match g_fifo* [string map {\\ {}} [$inst getName]]]} continue
      lassign [$inst getLocation] x y
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0} { lappend members $inst }
    }
    set band [odb::dbRegion_create $block north_band]
    $band setRegionType EXCLUSIVE
    odb::dbBox_create $band $bx0 $by0 $bx1 $by1
    set group [odb::dbGroup_create $band north_band]
    foreach inst $members { $group addInst $inst }
    puts "north band group: [llength $members] members"
    global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1
  }
  incremental {
    array set band {}
    array set home {}
    foreach inst [$block getInsts] {
      if {![regexp {^g_fifo\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> fifo]} continue
      lassign [$inst getLocation] x y
      if {$x > $bx0 && $x < $bx1 && $y > $by0} { lappend band($fifo) $inst } else { lappend home($fifo) [list $x $y] }
    }
    foreach fifo [array names band] {
      if {[llength $band($fifo)] < 300} continue
      set hx [lsort -integer [lmap p $home($fifo) {lindex $p 0}]]
      set hy [lsort -integer [lmap p $home($fifo) {lindex $p 1}]]
      set mx [lindex $hx [expr {[llength $hx] / 2}]]
      set my [lindex $hy [expr {[llength $hy] / 2}]]
      puts "FIFO $fifo: [llength $band($fifo)] cells in the band taken to its median"
      foreach inst $band($fifo) { $inst setLocation $mx $my; $inst setPlacementStatus NONE }
    }
    global_placement -incremental -routability_driven -density 0.60 -pad_left 1 -pad_right 1
  }
  default { error "FIFO_TRIAL must be band or incremental" }
}
fifo_spans $::env(FIFO_TRIAL)
write_db $out/gp_trial_$::env(FIFO_TRIAL).odb
