# Slice global placement, timing and routability driven, then scan stitching

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SLICE_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir
flow_load $out_dir/4_scan.odb
flow_read_sdc $::env(SLICE_SDC)
flow_derate
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock $slice_clock_min_layer-$slice_max_layer

# every endpoint constrained and every clock defined before placing
proc check_constraints {stage} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  if {[string trim $log] ne ""} {
    puts $log
    error "check_setup failed $stage"
  }
}
check_constraints "before placement"

# every cell on both supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

buffer_ports

global_placement -timing_driven -routability_driven \
  -density $slice_place_density -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_stitch.tcl]

# Scan input buffers
#
# buffer_ports runs before the stitching, when the scan inputs have no loads
# yet, so it leaves them unbuffered, and sign-off wants a buffer at every
# port that switches. In the clean build, hold repair later put a delay cell
# at two of the four pins and none at the other two, which the Vt stage then
# had to buffer on the routed database (four shorts at the pins). Each scan
# input gets its buffer here, beside its pin, and the repairs and the
# legalizer treat it as any other cell.
set port_buffer BUFx2_ASAP7_75t_$asap7_primary_suffix
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match "${slice_scan_in}\\\[*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "[$bterm getName] is not connected after scan stitching"
  }
  set load_pins {}
  foreach iterm [$net getITerms] {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $load_pins] == 0} {
    error "[$bterm getName] has no load after scan stitching"
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $load_pins -buffer_name scan_input \
    -net_name scan_input_net
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[llength [$net getITerms]] != 1 || [[$inst getMaster] getName] ne $port_buffer} {
    error "[$bterm getName]: no buffer after insert_buffer"
  }
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "scan input buffer [$inst getName] for [$bterm getName]"
  incr scan_buffers
}
if {$scan_buffers != $slice_scan_chains} {
  error "$scan_buffers scan input buffers for $slice_scan_chains chains"
}

estimate_parasitics -placement
check_constraints "after scan stitching"

set handle [open $report_dir/5_place_timing.rpt w]
puts $handle "worst setup slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
puts $handle "total negative slack [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_place_paths.rpt
report_worst_slack -max
report_tns

write_db $out_dir/5_place.odb

