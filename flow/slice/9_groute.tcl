# Slice global route on M2 to M6, then repair with routed parasitics

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] channel_fences.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]

set out_dir $::env(SLICE_BUILD)
set report_dir $out_dir/reports
flow_load $out_dir/8_cts.odb
set ::clock_tree_built 1
flow_read_sdc $::env(SLICE_SDC)
flow_derate

# M1 carries only the cells' own pins and the rails, and nothing may go
# above M6, the slice's top layer.
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock $slice_clock_min_layer-$slice_max_layer
set_global_routing_layer_adjustment $slice_min_layer-$slice_max_layer 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/9_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

proc report_stage {handle label} {
  global flow_corners
  puts $handle "$label"
  foreach name $flow_corners {
    puts $handle [format "  %-3s worst setup %7.1f ps  total negative %9.1f ps  worst hold %7.1f ps" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name]]
  }
}
set handle [open $report_dir/9_groute_timing.rpt w]
report_stage $handle "after global route"

# Repair with global-route parasitics, rerouting only what moved. Extracted
# slews on the long high-fanout nets came out up to a quarter over this
# estimate, so the slew and load repair keeps well under the limits.
#
# On global-route parasitics, repair_design legalizes its new buffers as it
# goes, within 500 sites and 100 rows. A buffer that it puts low in a bank
# channel belongs to no channel fence yet, so the nearest site it may take is
# above the SRAMs, and the legalizer stops (DPL-0036, 25 buffers in a clean
# build, none in earlier ones). Those buffers then join their channel's fence,
# the stage's own legalization places them, and the repair goes on.
set attempts 0
while {[catch {repair_design -slew_margin 30 -cap_margin 20} message]} {
  if {![string match *DPL-0036* $message] || [incr attempts] > 3} {
    error "repair_design: $message"
  }
  puts "repair_design stopped on legalizing its buffers ($message)"
  join_channel_fences
  detailed_placement -max_displacement {60 30}
}
join_channel_fences
global_route -start_incremental
detailed_placement -max_displacement {60 30}
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_design.rpt

# Extracted wires read about 30 ps worse at SS than the global-route
# estimate on the worst paths, and the fast corner's hold 5 ps worse, so
# both repairs here aim past zero by that much.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization [expr {100 * $slice_repair_utilization}]
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_utilization [expr {100 * $slice_repair_utilization}]
set_dont_use $hold_cells
fix_hold_misses 15 HB1xp67_ASAP7_75t_R -global_routing

# The hold cells take some of the setup margin back. Buffer removal is
# left out here, since it would take the hold cells out again.
repair_timing -setup -setup_margin 30 -skip_buffer_removal -repair_tns 100 \
  -max_utilization [expr {100 * $slice_repair_utilization}]
join_channel_fences
detailed_placement -max_displacement {60 30}
global_route -end_incremental -congestion_report_file $report_dir/9_groute_congestion_timing.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage $handle "after repair"
close $handle
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/9_groute_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_dir/9_groute_paths.rpt
report_design_area

write_db $out_dir/9_groute.odb
