# Floorplan check

set out $::env(BUILD_DIR)
set placed_db [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$out/place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$out/floorplan.odb"}]
set flow_dir $::env(FLOW_DIR)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "  FAIL $message"
}
proc pass {message} {
  puts "  ok   $message"
}

proc open_block {path} {
  if {![file exists $path]} { error "$path does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} { return [expr {double($value) / [$block getDbUnitsPerMicron]}] }

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]}]
}

# Standard-cell and macro area of a block, taps and fill aside
proc block_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![is_physical $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc core_box {block} {
  set core [$block getCoreArea]
  return [list [microns $block [$core xMin]] [microns $block [$core yMin]] [microns $block [$core xMax]] [microns $block [$core yMax]]]
}

puts "Checking $placed_db against the floorplan $floorplan_db"

# Check utilization at the floorplan. The outline was fixed at 46% of the
# frozen RTL's cells and macros (run R11); later RTL fills it a little more.
puts "Utilization"
set floorplan [open_block $floorplan_db]
lassign [core_box $floorplan] lx ly ux uy
set core_area [expr {($ux - $lx) * ($uy - $ly)}]
lassign [block_areas $floorplan] cells macros
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
set low 45.5
set high 52.0
if {$utilization < $low || $utilization > $high} {
  fail [format "floorplan utilization %.2f%%, outside %.1f%% to %.1f%%" $utilization $low $high]
} else {
  pass [format "floorplan utilization %.2f%% (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2)" $utilization $cells $macros $core_area]
}

set block [open_block $placed_db]
lassign [core_box $block] lx ly ux uy
set width [expr {$ux - $lx}]
set height [expr {$uy - $ly}]
lassign [block_areas $block] cells macros
set placed_utilization [expr {100.0 * ($cells + $macros) / ($width * $height)}]
pass [format "placed utilization %.2f%%" $placed_utilization]

# Check the outline fixed at the RTL freeze, a 4:1 die
puts "Outline"
set die_width [microns $block [[$block getDieArea] xMax]]
set die_height [microns $block [[$block getDieArea] yMax]]
set aspect [expr {$die_width / $die_height}]
if {abs($die_width - 347.652) > 0.001 || abs($die_height - 86.940) > 0.001} {
  fail [format "die is %.3f x %.3f um, not the fixed 347.652 x 86.940 um" $die_width $die_height]
} elseif {abs($aspect - 4.0) > 0.04} {
  fail [format "die is %.3f x %.3f um, aspect %.3f instead of 4" $die_width $die_height $aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.3f; core %.3f x %.3f um" $die_width $die_height $aspect $width $height]
}

# Check pin sides and order
puts "Pins"
set slot_widths {
  disp_uop_valid 1 disp_agu 1 disp_fast 1 disp_src1_tag 8 disp_src2_tag 8 disp_dst_tag 8
  disp_src1_valid 1 disp_src2_valid 1 disp_dst_valid 1 disp_src1_arch 5 disp_src2_arch 5 disp_dst_arch 5
  disp_rob 8 disp_payload 39
}
set port_widths {
  iss_valid 1 iss_thread 1 iss_dst_tag 8 iss_src1_tag 8 iss_src2_tag 8
  iss_dst_valid 1 iss_src1_valid 1 iss_src2_valid 1 iss_payload 46
}
set north_rank {slot0 0 slot1 1 middle 2 slot2 3 slot3 4}
set south_rank {port0 0 port4 1 port1 2 wake 3 port2 4 port5 5 port3 6}
set west_rank {apb 0 clock 1 reset 2 scan 3}

# Edge and group that the plan gives a port bit
proc pin_group {name} {
  global slot_widths port_widths
  if {![regexp {^([A-Za-z0-9_]+)(?:\[(\d+)\])?$} $name -> base bit]} { return {unknown unknown} }
  if {$bit eq ""} { set bit 0 }
  if {[dict exists $slot_widths $base]} { return [list north slot[expr {$bit / [dict get $slot_widths $base]}]] }
  if {[dict exists $port_widths $base]} { return [list south port[expr {$bit / [dict get $port_widths $base]}]] }
  switch -glob $base {
    disp_valid - disp_thread - stall - flush_* { return {north middle} }
    wake_* { return {south wake} }
    apb_* { return {west apb} }
    clk - pclk { return {west clock} }
    rst_n - presetn { return {west reset} }
    scan_* { return {west scan} }
  }
  return {unknown unknown}
}

lassign [list [microns $block [[$block getDieArea] xMax]] [microns $block [[$block getDieArea] yMax]]] die_x die_y
set pin_faults 0
foreach edge {north south west} { set along($edge) {} }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  lassign [pin_group $name] edge group
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pin shapes"
    incr pin_faults
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$y >= $die_y - 0.5 ? "north" : $y <= 0.5 ? "south" : $x <= 0.5 ? "west" : $x >= $die_x - 0.5 ? "east" : "inside"}]
  if {$side ne $edge} {
    fail "$name is on the $side edge, the plan puts it $edge"
    incr pin_faults
    continue
  }
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[regexp {^M(\d)$} $layer -> level] && ($level < 2 || $level > 7)} {
    fail "$name is on $layer, outside M2 to M7"
    incr pin_faults
  }
  set rank [dict get [set ${edge}_rank] $group]
  set position [expr {$edge eq "west" ? $die_y - $y : $x}]
  lappend along($edge) [list $position $rank $name]
}
foreach edge {north south west} {
  set previous -1
  set previous_name ""
  foreach entry [lsort -real -index 0 $along($edge)] {
    lassign $entry position rank name
    if {$rank < $previous} {
      fail "$name comes after $previous_name on the $edge edge, out of the plan's order"
      incr pin_faults
    }
    set previous $rank
    set previous_name $name
  }
}
if {!$pin_faults} { pass "[llength [$block getBTerms]] pins on their edges, in order, on M2 to M7" }

# Check macro orientation, pin edges and keep-outs
puts "Macros"
set macro_faults 0
set pin_channel 5.0
set halo 2.0
set macro_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_list $inst }
}

# Cells stand on the site grid only once legalized
set site_dbu [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set core_x [[$block getCoreArea] xMin]
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {([lindex [$inst getLocation] 0] - $core_x) % $site_dbu} {
    set legalized 0
    break
  }
}
if {!$legalized} { puts "  note cells are not legalized yet, so only the rows are held clear of the halos" }
proc box_microns {block box} {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] [microns $block [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
foreach inst $macro_list {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[(\d)\]\.u_copy_([ab])\.u_macro$} $name -> bank copy]} {
    fail "$name is not a payload bank macro"
    incr macro_faults
    continue
  }
  set port [expr {$copy eq "a" ? $bank : 4 + $bank / 2}]
  set orient [$inst getOrient]
  set box [box_microns $block [$inst getBBox]]
  lassign $box x0 y0 x1 y1

  # Pins lie on the left edge of the master, so R0 faces west and MY east
  switch $orient {
    R0 { set faces west }
    MY { set faces east }
    default { set faces none }
  }
  set port_pins {}
  foreach bterm [$block getBTerms] {
    if {[lindex [pin_group [string map {\\ {}} [$bterm getName]]] 1] ne "port$port"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend port_pins [microns $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  set port_x [expr {[tcl::mathop::+ {*}$port_pins] / [llength $port_pins]}]
  set wanted [expr {$port_x < ($x0 + $x1) / 2 ? "west" : "east"}]
  if {$faces ne $wanted} {
    fail "$name is $orient, its pins face $faces and port $port lies $wanted"
    incr macro_faults
  }
  if {$y0 - $ly > 0.001} {
    fail [format "%s stands %.3f um off the south core edge" $name [expr {$y0 - $ly}]]
    incr macro_faults
  }

  # Nothing within the pin channel but the die edge and cells; nothing in the halo
  set channel [expr {$faces eq "west" ? [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]}]
  if {[lindex $channel 0] < $lx || [lindex $channel 2] > $ux} {
    fail "$name has less than $pin_channel um between its pin edge and the core edge"
    incr macro_faults
  }
  foreach other $macro_list {
    if {$other eq $inst} continue
    if {[overlap $channel [box_microns $block [$other getBBox]]]} {
      fail "$name faces [$other getName] across its pin channel"
      incr macro_faults
    }
  }
  # Neither the macro nor its pin channel may lie in the issue core region,
  # whose cells may not serve the macro and whose area the payload's cells
  # may not use (run R14)
  set core_region [$block findRegion issue_core]
  if {$core_region ne "NULL"} {
    set region_box [box_microns $block [lindex [$core_region getBoundaries] 0]]
    if {[overlap $box $region_box] || [overlap $channel $region_box]} {
      fail "$name or its pin channel lies in the issue core region"
      incr macro_faults
    }
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [overlap $channel [box_microns $block [$blockage getBBox]]]} { set soft 1 }
  }
  if {!$soft} {
    fail "$name has no soft blockage in front of its pins"
    incr macro_faults
  }
  set keepout [list [expr {$x0 - $halo + 0.001}] $y0 [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
  foreach row [$block getRows] {
    if {[overlap $keepout [box_microns $block [$row getBBox]]]} {
      fail "row [$row getName] runs within $halo um of $name"
      incr macro_faults
      break
    }
  }
  if {$legalized} {
    set intruders 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      if {[overlap $keepout [box_microns $block [$cell getBBox]]]} { incr intruders }
    }
    if {$intruders} {
      fail "$intruders cells lie within $halo um of $name"
      incr macro_faults
    }
  }
}
if {[llength $macro_list] != 8} {
  fail "[llength $macro_list] macros, the plan has 8"
  incr macro_faults
}
if {!$macro_faults} { pass "8 macros on the south edge, pins towards their ports, channels and halos clear, none in the issue core region" }

# Check the routing layers in the flow's settings. Sign-off's routing check
# judges the wires themselves.
puts "Routing layers"
set route_script [read [open $flow_dir/route.tcl]]
set platform_script [read [open $flow_dir/platform.tcl]]
if {![regexp -- {\n\s*set_routing_resources\n} $route_script]} {
  fail "route.tcl does not set the routing resources"
} elseif {![regexp -- {proc set_routing_resources \{\} \{\n\s*set_routing_layers -signal M2-M7 -clock M4-M7\n} $platform_script]} {
  fail "the routing resources do not hold signals and clocks to M7"
} else {
  pass "routing on M2 to M7 for signals and M4 to M7 for clocks"
}

# Check that the issue core region is no denser than the block
puts "Issue core region"
set region [$block findRegion issue_core]
if {$region eq "NULL"} {
  fail "no issue_core region"
} else {
  set region_box [box_microns $block [lindex [$region getBoundaries] 0]]
  lassign $region_box rx0 ry0 rx1 ry1
  set region_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  set region_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
      set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
      set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
      if {$dx > 0 && $dy > 0} { set region_area [expr {$region_area - $dx * $dy}] }
      continue
    }
    if {[is_physical $master]} continue
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
      set region_cells [expr {$region_cells + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set region_density [expr {100.0 * $region_cells / $region_area}]
  set block_density [expr {100.0 * $cells / ($width * $height - $macros)}]
  set message [format "issue core region %.1f to %.1f um (%.0f%% of the length), density %.1f%% against the block's %.1f%%" \
    $rx0 $rx1 [expr {100 * ($rx1 - $rx0) / $width}] $region_density $block_density]
  if {$region_density > $block_density} { fail $message } else { pass $message }
}

# Check the scan chains
puts "Scan chains"
set chain_count 8
set chain_of {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} { dict set chain_of [$inst getName] -1 }
}

# Chain elements that a net feeds, seen through buffers and inverters
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFHx* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set chain_faults 0
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} { set scan_in [$block findBTerm "scan_in\\\[$chain\\\]"] }
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set previous "scan_in\[$chain\]"
  set ending "ends open after $previous"
  while {$net ne "NULL" && $length <= [dict size $chain_of]} {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      set ending [expr {[llength $successors] ? "forks into [llength $successors] elements after $previous" : "ends open after $previous"}]
      break
    }
    lassign [lindex $successors 0] kind object
    set name [string map {\\ {}} [$object getName]]
    if {$kind ne "flop" && [regexp {\.first_stage\M} $previous]} {
      set ending "leaves the synchronizer first stage $previous for $name"
      break
    }
    if {$kind eq "port"} {
      set ending "reaches $name"
      break
    }
    if {$kind eq "latch"} {
      incr lockups
      set net [[$object findITerm Q] getNet]
    } else {
      if {[dict get $chain_of [$object getName]] >= 0} {
        set ending "reaches $name, which chain [dict get $chain_of [$object getName]] holds already"
        break
      }
      dict set chain_of [$object getName] $chain
      incr length
      set net [[$object findITerm QN] getNet]
    }
    set previous $name
    set ending "ends open after $previous"
  }
  if {$ending ne "reaches scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] $ending, after $length flops"
    incr chain_faults
    continue
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all -exact [dict values $chain_of] -1]]
if {$unchained} {
  fail "$unchained of [dict size $chain_of] scan flops are in no chain"
  incr chain_faults
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    fail "chains of $shortest to $longest flops, not balanced within 10%"
    incr chain_faults
  }
}
if {!$chain_faults} {
  set latches [expr {$lockups == 1 ? "1 lockup latch" : "$lockups lockup latches"}]
  pass "$chain_count chains of $shortest to $longest flops ([join $lengths {, }]), $latches, every scan flop in one chain"
}

if {[llength $failures]} {
  puts "Floorplan check FAILED: [llength $failures] faults"
  exit 1
}
puts "Floorplan check passed"
