# Clustered buffer trees for the wakeup-select loop's wide nets
#
# repair_design buffers a wide net along its Steiner tree, so that a net
# that fans out across the issue core becomes a chain: in run R20 the worst
# routed loop path (-200.0 ps at SS) ran from u_issue._43217_ through nine
# repair buffers in series (365 ps) to 64 compare gates over 122 um, and
# 33 nets inside the loop carried chains 3 to 10 buffers deep. This step
# takes every net driven by a cell inside the loop (in the fanout of the
# head ready flops and the fanin of their D pins) whose repair buffers
# reach 3 or more deep, removes those buffers, and drives the net's loads
# from one BUFx6f per group of at most 10 loads, placed at the group's
# centroid (groups in order of x). The setup repair that follows sizes the
# root drivers. In the trials beside run R21, on R20's placement, the loop
# went from -94.7 ps to -16.9 ps (ideal clocks, estimated wires) after one
# more setup repair, against -84.2 ps for the same repair without the
# trees; the placement stage with this step and the repeated setup repair
# (flow/place.tcl) ended at +18.9 ps on the loop.

proc loop_tree_is_repair_buffer {inst} {
  set name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  foreach pattern {load_slew* wire* rebuffer* split*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The repair buffers under a net and the loads at their leaves
proc loop_tree_collect {net bufs_var leaves_var} {
  upvar $bufs_var bufs $leaves_var leaves
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[loop_tree_is_repair_buffer $inst]} {
      lappend bufs $inst
      loop_tree_collect [[$inst findITerm Y] getNet] bufs leaves
    } else {
      lappend leaves $iterm
    }
  }
}

proc loop_tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[loop_tree_is_repair_buffer $inst]} {
      set depth [expr {max($depth, 1 + [loop_tree_depth [[$inst findITerm Y] getNet]])}]
    }
  }
  return $depth
}

# The cells inside the loop: in the fanout of the head ready flops and the
# fanin of their D pins, as a dict of names
proc loop_cells {} {
  set heads [get_cells -hierarchical {u_issue.head_ready*}]
  if {[llength $heads] == 0} { error "loop trees: no head ready flops found" }
  set q_pins {}
  set d_pins {}
  foreach cell $heads {
    set name [get_full_name $cell]
    lappend d_pins [get_pins $name/D]
    foreach pin {Q QN} {
      set found [get_pins -quiet $name/$pin]
      if {[llength $found]} { lappend q_pins $found }
    }
  }
  set fanin {}
  foreach cell [get_fanin -to $d_pins -only_cells -trace_arcs timing] { dict set fanin [get_full_name $cell] 1 }
  set cells {}
  foreach cell [get_fanout -from $q_pins -only_cells -trace_arcs timing] {
    set name [get_full_name $cell]
    if {[dict exists $fanin $name]} { dict set cells $name 1 }
  }
  return $cells
}

proc build_loop_trees {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots {}
  foreach name [dict keys [loop_cells]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [loop_tree_is_repair_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[loop_tree_depth [$iterm getNet]] >= 3} { lappend roots [list $name [[$iterm getMTerm] getName]] }
    }
  }
  puts "Loop trees: [llength $roots] nets inside the loop with repair chains 3 or more deep"
  set count 0
  set removed 0
  foreach root $roots {
    lassign $root driver_name pin_name
    set driver [$block findInst $driver_name]
    set net [[$driver findITerm $pin_name] getNet]
    set bufs {}
    set leaves {}
    loop_tree_collect $net bufs leaves
    # The buffers that remain from an earlier root's tree are already gone
    if {![llength $bufs]} continue
    set sta_bufs [get_cells [lmap buf $bufs {$buf getName}]]
    if {[llength $sta_bufs] != [llength $bufs]} {
      error "loop trees: [llength $bufs] buffers under [$net getName], [llength $sta_bufs] found by the timer"
    }
    set depth [loop_tree_depth $net]
    rsz::remove_buffers_cmd $sta_bufs
    incr removed [llength $bufs]
    set net [[$driver findITerm $pin_name] getNet]
    set points {}
    foreach iterm $leaves {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set points [lsort -integer -index 0 $points]
    set groups [expr {int(ceil([llength $points] / 10.0))}]
    set size [expr {int(ceil(double([llength $points]) / $groups))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $group]} continue
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach point $group {
        lassign $point x y pin
        incr sum_x $x
        incr sum_y $y
        set found [sta::find_pin $pin]
        if {$found eq "NULL" || $found eq ""} { error "loop trees: pin $pin not found by the timer" }
        lappend pins $found
      }
      incr count
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]] \
        -buffer_name loop_tree_$count -net_name loop_tree_net_$count
    }
    puts "Loop trees: [$net getName] from $driver_name, chain $depth deep, [llength $bufs] buffers removed, [llength $leaves] loads in $groups groups"
  }
  puts "Loop trees: $removed repair buffers removed, $count tree buffers inserted"
}

# The nets of the loop trees: each tree buffer's input net (the root, or a
# tree net above it) and its output net
proc loop_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match loop_tree_* [$inst getName]]} continue
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

# Keep repair from buffering the loop trees' nets. In run R30 the setup
# repair after the trees strung three BUFx2 (rebuffer13765 to 13767) along
# the root net of u_issue._43236_, whose tree drives 64 compare gates in
# seven groups over 122 um: on the routed wires they took 268 ps of the
# wakeup-select loop's worst path in both revisions. A net marked
# dont-touch is neither buffered nor unbuffered; the cells on it may still
# be resized. The mark is taken off after each repair, since the database
# refuses new connections to a dont-touch net.
proc protect_loop_trees {} {
  set nets [loop_tree_nets]
  foreach net $nets { $net setDoNotTouch 1 }
  puts "Loop trees: [llength $nets] nets kept from buffering"
  return $nets
}

proc release_loop_trees {nets} {
  foreach net $nets { $net setDoNotTouch 0 }
}

# The nets that the cells inside the loop drive. The ECO's repair keeps
# them from buffering: in run R31 its repair on estimated wires put two
# BUFx6f (wire22753, wire22754) after u_issue._43487_, a head's first
# eligibility gate, which took 140 ps of the loop's worst path once routed.
proc loop_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys [loop_cells]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  if {![dict size $nets]} { error "loop nets: none found" }
  return [dict values $nets]
}
