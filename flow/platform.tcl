# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lib_cache $::env(BUILD_DIR)/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_32x46.lef]
set macro_libs [list $lib_dir/fakeregfile_32x46.lib]
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt

# Liberty by corner, LVT first
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt {LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
set seq_lib_ss $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of mapping and repair
# The x1p and xp cells are the platform's congestion list. DFFHQx4 has no scan
# twin. Sequential cells stay LVT, and only the rising-edge scan flops that the
# swap puts in may be resized.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* SDFL* ICG*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
# Fill in both flavours, since a gap next to an SLVT cell takes SLVT fill
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Return a plain copy of a compressed Liberty file, made once under the build folder
proc plain_liberty {path} {
  global lib_cache
  if {[file extension $path] ne ".gz"} { return $path }
  file mkdir $lib_cache
  set plain $lib_cache/[file rootname [file tail $path]]
  if {![file exists $plain]} {
    exec gzip -dc $path > $plain.tmp
    file rename -force $plain.tmp $plain
  }
  return $plain
}

# Read both analysis corners into OpenROAD: SS for setup, FF for hold
proc read_corners {} {
  global libs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $libs([string toupper $corner]) { read_liberty -corner $corner [plain_liberty $lib] }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
  }
}

# Load a checkpoint with its libraries and the stage settings that every step shares
proc open_checkpoint {odb} {
  global platform_dir dont_use_cells
  read_corners
  read_db $odb
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Functional constraints with scan_en left open, so shift paths are repaired too
proc read_constraints {} {
  set ::scan_en_free 1
  utl::teeStringBegin
  read_sdc $::env(CONSTRAINTS_DIR)/menhaden_isq_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -nocase {not found} $messages]} { error "a constraint matches nothing" }
}

# Drop hold between the two clocks for repair. The shift mode's crossings end
# on D pins that no flop captures while scan_en is high, and its constraints
# drop them. Repair could not mend them either: -249.6 ps from the scan
# lockup latch in run R13, where a pclk fall meets a clk rise at 735 ns, and
# -177.8 ps into the request synchronizer in run R14. The lockup latch's shift
# path is timed by sign-off in shift mode.
proc drop_crossing_hold {} {
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# Legalize, first moving cells that repair has added inside the issue core
# region into its group, so that they stay next to the logic they serve and
# the exclusive region stays legal. A buffer that repair left in the core
# margin counts as inside where the region reaches that edge of the core.
proc legalize {} {
  set block [ord::get_db_block]
  set region [$block findRegion issue_core]
  set group [$block findGroup issue_core]
  set box [lindex [$region getBoundaries] 0]
  set core [$block getCoreArea]
  set bottom [expr {[$box yMin] <= [$core yMin] ? -1e12 : [$box yMin]}]
  set top [expr {[$box yMax] >= [$core yMax] ? 1e12 : [$box yMax]}]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= $bottom && $y < $top} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "Adopted $adopted cells into the issue core region"
  detailed_placement
}

# Read a routed database's extracted wires from its slow-corner view when
# the views exist, else estimate the wires from placement
proc load_parasitics {db_file} {
  set spef [file dirname $db_file]/views/menhaden_isq_ss.spef
  if {[file tail $db_file] eq "route.odb" && [file exists $spef]} {
    read_spef $spef
    puts "Parasitics from $spef"
  } else {
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
  }
}

# Set the routing layers and the kit's reserve of 25% on every layer. With
# 10% on M4 and M6, run R16's global route showed 94 tracks of overflow
# where detailed routing still had 24,452 violations after seven iterations;
# the stock reserve showed 20,341 tracks there.
proc set_routing_resources {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
