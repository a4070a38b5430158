# Constraints of one level, mode and corner with every value resolved, for the hand-off

source [file join [file dirname [info script]] .. common openroad.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  error "one corner per session, since the constraints resolve to other values at each corner"
}

# the slice's timing view of this corner, at the top
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read as sign-off reads them: the mode and corner named and the port delays
# counted from the built tree
unset -nocomplain ::env(URR_FLOW)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1. With scan_en held at the port in shift mode, every register behind a
# gate lost its clock and the port delays counted from another register than
# sign-off's. The hold is moved onto the scan flops' SE pins while the
# constraints are read, and the gates' test enables are left free, as the
# flat timing does.
set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*} *] -filter {name == SE}]
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value eq "1" && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"
      && [get_ports -quiet scan_en] ne {}} {
    if {[llength $::scan_enable_pins] == 0} {
      error "no scan flop SE pins to hold scan_en on"
    }
    puts "scan_en held at 1 on [llength $::scan_enable_pins] scan flop SE pins"
    set objects $::scan_enable_pins
  }
  sdc_set_case_analysis $value $objects
}
flow_read_sdc $::env(HANDOFF_SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]

# Written to a side file first, then given a header naming its source
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 4 $out.written
set handle [open $out.written]
set text [read $handle]
close $handle
file delete $out.written
set handle [open $out w]
puts $handle "# [current_design], $mode mode at $corner, every value resolved (ps, fF)"
puts $handle "# Written by the timer from $::env(HANDOFF_DB) with [file tail $::env(HANDOFF_SPEF)] and $::env(HANDOFF_SDC)"
puts -nonewline $handle $text
close $handle

# slacks of this session
set handle [open $::env(HANDOFF_LOG).slack w]
puts $handle [format "setup_ps\t%.3f" [sta::worst_slack -max]]
puts $handle [format "hold_ps\t%.3f" [sta::worst_slack -min]]
close $handle
