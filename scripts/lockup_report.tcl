# Shift-mode timing through the lockup latch

source $::env(FLOW_DIR)/platform.tcl
set db_file $::env(CHECK_DB)
open_checkpoint $db_file
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/menhaden_isq_shift.sdc

# Hold the scan flops' SE pins high in place of scan_en. With scan_en held
# high the entry clock gates' SE is constant 1, and OpenSTA then passes no
# clock edge through them, so a chain link into a flop behind an entry gate
# would be untimed (scan_lockup_5 into g_fifo[7].u_fifo.body[262] in run
# R28).
unset_case_analysis [get_ports scan_en]
set held 0
foreach pin [get_pins -hierarchical */SE] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set_case_analysis 1 $pin
  incr held
}
puts "Held SE high on $held scan flops"

load_parasitics $db_file

# Report setup at SS and hold at FF through each lockup latch
set latches [get_cells scan_lockup_*]
if {[llength $latches] == 0} { error "no lockup latch in the design" }
foreach latch $latches {
  set name [get_full_name $latch]
  set input [get_pins $name/D]
  set output [get_pins $name/Q]
  foreach {delay scene} {max ss min ff} {
    utl::teeStringBegin
    report_checks -through $input -path_delay $delay -scenes $scene -format full_clock_expanded -digits 1
    set into [utl::teeStringEnd]
    utl::teeStringBegin
    report_checks -through $output -path_delay $delay -scenes $scene -format full_clock_expanded -digits 1
    set out_of [utl::teeStringEnd]
    foreach {label report} [list "into $name" $into "out of $name" $out_of] {
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack verdict]} {
        error "no timed $delay path $label in shift mode"
      }
      puts [format "Shift %s path %s: slack %s ps (%s)" $delay $label $slack $verdict]
    }
  }
}
