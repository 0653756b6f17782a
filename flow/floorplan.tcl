# MENHADEN-ISQ floorplan

source $::env(FLOW_DIR)/platform.tcl
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the netlist
read_corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $out/synth.v
link_design menhaden_isq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set issue_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_(issue|ready)\.} [$inst getName]]} {
    set issue_area [expr {$issue_area + $area}]
  }
}
puts [format "Standard cells %.1f um2, macros %.1f um2 (%d), issue core %.1f um2" \
  $cell_area $macro_area [llength $macros] $issue_area]

# Fix the outline at the RTL freeze: a die four times as long as it is tall
# whose core, inside a margin of ten sites and eight rows, held the frozen
# RTL's cells and macros at 46% (run R11). The south core edge lies on the M4
# track grid, so the pins of macros flush with it sit on their tracks.
set row_height 0.270
set site_width 0.054
set track_pitch 0.048
set margin_x [expr {10 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_width 346.572
set core_height 82.620
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1, %.1f um2), utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Spread a list of pins evenly along one die edge, in order, on the layer's tracks
proc place_edge {edge layer pins} {
  global die_width die_height
  set count [llength $pins]
  set length [expr {$edge eq "west" ? $die_height : $die_width}]
  set step [expr {$length / ($count + 1)}]
  set index 0
  foreach pin $pins {
    incr index
    set along [expr {$index * $step}]
    if {$edge eq "west"} { set along [expr {$die_height - $along}] }
    set along [expr {0.012 + [snap [expr {$along - 0.012}] 0.048]}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary -placed_status
  }
}

# Return the bits of packed fields for one slot or port, field by field
proc field_bits {fields index} {
  set bits {}
  foreach {name width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[[expr {$index * $width + $bit}]\]" }
  }
  return $bits
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Place the north pins in rename's order, with dispatch control, stall and
# flush between slots 1 and 2
set slot_fields {
  disp_uop_valid 1 disp_agu 1 disp_fast 1
  disp_src1_tag 8 disp_src2_tag 8 disp_dst_tag 8
  disp_src1_valid 1 disp_src2_valid 1 disp_dst_valid 1
  disp_src1_arch 5 disp_src2_arch 5 disp_dst_arch 5
  disp_rob 8 disp_payload 39
}
set north [concat [field_bits $slot_fields 0] [field_bits $slot_fields 1] \
  disp_valid disp_thread [bus_bits stall 2] flush_valid flush_thread flush_all [bus_bits flush_rob 8] \
  [field_bits $slot_fields 2] [field_bits $slot_fields 3]]
place_edge north M5 $north

# Place each issue port under the slot column that feeds it, with wakeup in the middle
set port_fields {
  iss_valid 1 iss_thread 1
  iss_dst_tag 8 iss_dst_valid 1 iss_src1_tag 8 iss_src1_valid 1 iss_src2_tag 8 iss_src2_valid 1
  iss_payload 46
}
set wake {}
for {set port 0} {$port < 4} {incr port} {
  lappend wake "wake_valid\[$port\]"
  set wake [concat $wake [field_bits {wake_tag 8} $port]]
}
set south_order {0 4 1 wake 2 5 3}
set south {}
foreach group $south_order {
  set bits [expr {$group eq "wake" ? $wake : [field_bits $port_fields $group]}]
  set first($group) [llength $south]
  set last($group) [expr {[llength $south] + [llength $bits] - 1}]
  set south [concat $south $bits]
}
place_edge south M5 $south

# Place APB, clocks, resets and scan down the west edge
set scan {scan_en}
for {set chain 0} {$chain < 8} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set west [concat apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] \
  [bus_bits apb_prdata 32] apb_pready apb_pslverr clk pclk rst_n presetn $scan]
place_edge west M4 $west

# Check that every port has been placed exactly once
set placed [concat $north $south $west]
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set bterms($name) $bterm
  if {[llength [lsearch -exact -all $placed $name]] != 1} { error "port $name is placed [llength [lsearch -exact -all $placed $name]] times" }
}

# Return the centre of one pin
proc pin_x {name} {
  set box [[lindex [$::bterms($name) getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Keep a band along the north edge, under rename's pins, free for the
# dispatch queue and steering, which talk to every FIFO and to the issue
# core. Below it the issue core region sits in the middle, sized so that the
# issue core and ready table sit at 85% of the block's average density. The
# crossbar, comparators and age matrix need more wire per cell than the rest:
# at 95%, global routing overflowed 8,700 horizontal tracks over them. The
# region holds no macro (below), so its whole area is free for its cells.
set free_area [expr {$core_width * $core_height - $macro_area}]
set average_density [expr {$cell_area / $free_area}]
set region_density [expr {0.85 * $average_density}]
set north_band [snap [expr {0.28 * $core_height}] $row_height]
set region_top [expr {$core_uy - $north_band}]
set region_height [expr {$region_top - $core_ly}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set region_width [expr {$issue_area / $region_density / $region_height}]
set region_x0 [expr {$core_lx + [snap [expr {$centre_x - $region_width / 2.0 - $core_lx}] $site_width]}]
set region_x1 [expr {$core_lx + [snap [expr {$centre_x + $region_width / 2.0 - $core_lx}] $site_width]}]
set region_y1 [expr {$core_ly + [snap [expr {$region_top - $core_ly}] $row_height]}]

# Place the payload macros. Pair s stands between the pins of the two ports that read it.
# Copy A feeds ALU port s and copy B feeds address port 4+s/2. Each copy stands
# on its port's side with its pin edge towards the port, back to back with
# the other copy and flush with the south core edge.
foreach inst $macros {
  if {![regexp {g_bank\[(\d)\]\.u_copy_([ab])\.u_macro$} [string map {\\ {}} [$inst getName]] -> bank copy]} {
    error "unexpected macro [$inst getName]"
  }
  set reader($bank,$copy) [expr {$copy eq "a" ? $bank : 4 + $bank / 2}]
  set macro($bank,$copy) $inst
}
# Centre the macro pins on the M5 tracks (0.012 + k * 0.048 um), since a pin
# only 24 nm wide between two tracks cannot be reached. The west copy (R0)
# has its pins on its left edge, the east copy (MY) on its right edge.
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set pin_width 0.024
set pin_channel 5.4
set macro_halo 2.0
proc on_track {x} { return [expr {0.012 + ceil(($x - 0.012) / $::track_pitch - 1e-6) * $::track_pitch}] }
for {set bank 0} {$bank < 4} {incr bank} {
  set position_a [lsearch $south_order $reader($bank,a)]
  set position_b [lsearch $south_order $reader($bank,b)]
  if {abs($position_a - $position_b) != 1} { error "bank $bank ports are not neighbours on the south edge" }
  set west_copy [expr {$position_a < $position_b ? "a" : "b"}]
  set east_copy [expr {$west_copy eq "a" ? "b" : "a"}]
  set west_group [lindex $south_order [expr {min($position_a, $position_b)}]]
  set east_group [lindex $south_order [expr {max($position_a, $position_b)}]]
  set centre [expr {([pin_x [lindex $south $last($west_group)]] + [pin_x [lindex $south $first($east_group)]]) / 2.0}]
  # Keep the pair, with the pin channels of both copies and a halo, out of
  # the issue core region. In run R14 the region's bottom corners covered
  # the pairs of banks 1 and 2; the region's cells may not stand in front of
  # a macro and the payload's may not stand in the region, so each copy whose
  # pins faced into the region was wired round it, and global routing
  # overflowed 7,841 tracks there.
  set reach [expr {$macro_width + $pin_channel + $macro_halo}]
  if {$centre + $reach > $region_x0 && $centre - $reach < $region_x1} {
    set centre [expr {$centre < $centre_x ? $region_x0 - $reach : $region_x1 + $reach}]
  }
  set west_x [expr {[on_track [expr {$centre - $macro_width}]] - $pin_width / 2}]
  set east_x [expr {[on_track [expr {$west_x + 2 * $macro_width}]] + $pin_width / 2 - $macro_width}]
  set seam [expr {$west_x + $macro_width}]
  place_macro -macro_name [$macro($bank,$west_copy) getName] -location [list $west_x $core_ly] -orientation R0 -exact
  place_macro -macro_name [$macro($bank,$east_copy) getName] -location [list $east_x $core_ly] -orientation MY -exact
  foreach copy {a b} { $macro($bank,$copy) setPlacementStatus FIRM }
  puts [format "Bank %d: copy %s west (R0), copy %s east (MY), seam at x = %.3f" $bank $west_copy $east_copy $seam]
}

# Keep open ground in front of each macro pin edge for its hold buffers.
# A soft blockage keeps global placement out and lets repair use the space.
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - [to_dbu $pin_channel]}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + [to_dbu $pin_channel]}]
  }
  set channel [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $channel setSoft
}

# Insert taps and endcaps, with a row halo round the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set region [odb::dbRegion_create $block issue_core]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $region_x0] [to_dbu $core_ly] [to_dbu $region_x1] [to_dbu $region_y1]
set group [odb::dbGroup_create $region issue_core]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(issue|ready)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}

# Release the issue registers, which belong under their south pins. Each one
# drives its port directly or through an inverter or buffer.
proc driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set released 0
foreach bterm [$block getBTerms] {
  if {![string match iss_* [$bterm getName]]} continue
  set inst [driver [$bterm getNet]]
  for {set level 0} {$level < 2 && $inst ne "NULL"} {incr level} {
    if {[string match DFF* [[$inst getMaster] getName]]} break
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    set inst [expr {[llength $inputs] == 1 ? [driver [[lindex $inputs 0] getNet]] : "NULL"}]
  }
  if {$inst ne "NULL" && [string match DFF* [[$inst getMaster] getName]] && [$inst getGroup] ne "NULL"} {
    $group removeInst $inst
    incr released
    incr members -1
  }
}
puts "Released $released issue registers from the issue core region"
puts [format "Issue core region x %.3f to %.3f um (%.0f%% of the core length), %d cells, density %.1f%% against the block's %.1f%%" \
  $region_x0 $region_x1 [expr {100 * ($region_x1 - $region_x0) / $core_width}] $members \
  [expr {100 * $issue_area / (($region_x1 - $region_x0) * $region_height)}] [expr {100 * $average_density}]]

write_db $out/floorplan_no_grid.odb
