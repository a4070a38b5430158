# condor_urr global route on M2 to M7, then setup, slew and hold repair on
# the global-route wires
source flow/top/backend.tcl
source flow/slice/backend_procs.tcl
source flow/top/clock_groups.tcl
source flow/top/eco_procs.tcl

set report_dir $top_build
# GROUTE_RESUME=1 starts from the database that a stopped run wrote after
# its global route, and goes straight to the repair.
set resume [expr {[info exists ::env(GROUTE_RESUME)] && $::env(GROUTE_RESUME)}]
flow_load $top_build/[expr {$resume ? "9_groute_unrepaired" : "8_cts"}].odb
read_constraints

set handle [open $report_dir/9_groute_timing.rpt [expr {$resume ? "a" : "w"}]]
if {!$resume} {

# Edits that the ECO's third round used to make, made here on the placed
# database so that the detailed route carries them. Registers on a tree net
# that also feeds other branches get a leaf buffer of their own, so that the
# group padding of the ECO reaches them (17 registers of report station 3 in
# the second pass). Buffers of a scan input's chain on the strip between a
# slice and the die edge move into the channel under the port (scan_in[5]'s
# wire crossed slice 4: -60 ps of setup). Only these cells then move.
set before [snapshot_insts]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set split [split_mixed_leaves $clock_net BUFx8_ASAP7_75t_$asap7_primary_suffix clk_split]
puts $handle "registers beside other branches moved onto $split leaf buffers of their own"
puts $handle "scan input buffers moved into the channel under their ports:"
set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
  if {[catch {move_chain_into_channel "scan_in\[$chain\]" $handle} count]} {
    puts $handle "  scan_in\[$chain\] left as it is: $count"
  } else {
    incr moved $count
  }
}
puts $handle "  $moved in all"
if {$split > 0 || $moved > 0} {
  place_changed_cells $before
  connect_supplies
}

# M1 carries only the cells' own pins and the rails, and M8 and M9 are the
# power mesh. The keep-out's obstructions stop every layer up to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router fills the lower layers first, so the long spine and channel
# nets went on M2 and M3 (46 and 36 ohm/um) with detours, and the worst
# setup path read -254 ps at SS against +2 ps at the tree. Layer assignment
# by resistance for the critical nets moves them to M6 and M7 (12 ohm/um).
pin_access
global_route -resistance_aware -critical_nets_percentage 30 -congestion_iterations 50 \
  -congestion_report_file $report_dir/9_groute_congestion.rpt -verbose
write_db $top_build/9_groute_unrepaired.odb
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Netlist edits in the session, the leaf buffer above or a swapped cell,
# leave nets marked stale that an estimate from the global route does not
# clear, and the repair then stops (EST-0104, as the first run of this
# stage did). An estimate from placement clears them.
proc global_route_estimates {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
global_route_estimates

report_stage $handle "after global route"
report_latencies $handle
flush $handle

# Repair on the global-route wires, with margins from the correlation of
# this design's global-route timing with its extracted timing after the
# detailed route (the databases of the six-round build, 9_groute.odb and
# 10_droute.odb with its SPEF, read at SS and FF, endpoint by endpoint;
# runs/2026-12-26-top-closure-flow.rst). Extracted setup at SS was better
# by 46 ps at the median, but 1% of the endpoints within 100 ps of failing
# read up to 14 ps worse, so setup is repaired to 15 ps. Extracted clock
# arrivals came 42 ps (SS) and 24 ps (FF) earlier at the top's registers
# with a spread of 13.5 and 10.5 ps, so hold moves both ways; between top
# registers 2% of the endpoints read 12 (FF) to 17 ps (SS) worse. Hold is
# repaired to 10 ps here, where the cost of a margin is paid on thousands of
# FF endpoints (2,127 read under 15 ps, 649 under 10), and the tail goes to
# the first ECO round, on the extracted wires.
set grt_setup_margin 15
set grt_hold_margin 10
set before [snapshot_insts]
set clock_upsized [upsize_weak_buffers 250 12f $handle]
puts $handle "buffers upsized on the global-route wires: $clock_upsized"
if {$clock_upsized > 0} {
  global_route_estimates
}
repair_margins $grt_setup_margin $grt_hold_margin $handle

# repair_design in the repair can leave a small buffer on a long wire
# (wire24687, a BUFx2, gave wire19427/A 440 ps at the first two-round finish).
# Wires are split only in the ECO rounds: a buffer inserted on global-route
# estimates stops the timer (EST-0104).
puts $handle "buffers upsized after the repair: [upsize_weak_buffers 250 12f $handle]"
report_stage $handle "after repair, before legalization"
flush $handle

# New and resized cells are legalized, the rest stays, and the nets of the
# cells that moved are routed again.
global_route -start_incremental
place_changed_cells $before
connect_supplies
# global_route sets its resistance-aware mode anew on every call, so the
# incremental route repeats the flags of the first: without them, the nets
# of repair_design's buffers on the spine went on M2 and M3 over 100 to 230
# um and the worst setup path read -136 ps at SS after legalization, against
# +15 ps before it.
global_route -end_incremental -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $report_dir/9_groute_congestion_repair.rpt
estimate_parasitics -global_routing

report_stage $handle "after repair, on global-route wires"
report_latencies $handle
close $handle
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/9_groute_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_dir/9_groute_paths.rpt

write_db $top_build/9_groute.odb
