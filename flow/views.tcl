# MENHADEN-ISQ hand-off views

source $::env(FLOW_DIR)/platform.tcl
set out $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Load one corner only, because with both loaded the fast timing view takes
# the slow clock-to-output delays and hides hold misses at the parent
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib $libs([string toupper $corner]) { read_liberty [plain_liberty $lib] }
foreach lib $macro_libs { read_liberty $lib }
read_db $out/route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# Time the view without the inputs' driving cell: write_timing_model counts
# the driving cell's delay into every arc from an input, so that a parent
# would read each input's hold about 25 ps better than flat timing does.
# The parent's own drivers take its place. The functional constraints are
# read from a copy without their set_driving_cell line, which must be there
# to be dropped.
set sdc_file [open $::env(CONSTRAINTS_DIR)/menhaden_isq_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {# set_driving_cell dropped for the timing view} sdc_text]
if {$dropped != 1} { error "expected one set_driving_cell line in the functional constraints, found $dropped" }
file mkdir $out/views
set view_sdc $out/views/timing_view_$corner.sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $view_sdc

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/views/menhaden_isq_$corner.spef
read_spef $out/views/menhaden_isq_$corner.spef

# Write the timing view of this corner
write_timing_model -library_name menhaden_isq_$corner -cell_name menhaden_isq \
  $out/views/menhaden_isq_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/menhaden_isq.lef
  write_verilog $out/views/menhaden_isq.v
}

# The hand-off constraints are the block's own, one file a mode, with the
# inputs' driving cell
foreach mode {func shift} {
  file copy -force $::env(CONSTRAINTS_DIR)/menhaden_isq_$mode.sdc $out/views/menhaden_isq_$mode.sdc
}
