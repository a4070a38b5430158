# condor_urr repair on extracted parasitics, then an incremental route
source flow/top/backend.tcl
source flow/slice/backend_procs.tcl
source flow/top/clock_groups.tcl
source flow/top/eco_procs.tcl

# Six rounds. The first repairs the detailed route; cells that it adds are
# placed and wired afresh, and its worst port path read 70 ps better before
# routing than after. The second round repairs the first's result on its
# own extracted wires, where few cells are new. The third does the same and
# also gives leaf buffers of their own to registers that share a tree net
# with other branches, makes buffers strong enough for their routed wires,
# and checks its new cells on global-route wires before the detailed route.
# The fourth repairs what the third's wires left: its new leaf moved 17 port
# registers 45 ps later at FF, and one of them missed hold by 0.3 ps after
# routing against +5 ps before. It keeps a hold margin of 8 ps, since each
# round's detailed route moves hold by about 5 ps. The fifth keeps that
# margin and gives paths that a slice launches a hold margin of 16 ps, since
# flat timing found the slice's timing view about 11 ps optimistic on them at
# FF. The sixth gives them 28 ps at SS, since flat timing of the fifth's
# layout found the view 19 to 20 ps optimistic there (35 endpoints at up to
# -7.2 ps, where the view read +12.1 ps), and keeps 16 ps at FF.
set round $::env(ECO_ROUND)
set from [dict get {1 10_droute 2 11_eco 3 11_eco2 4 11_eco3 5 11_eco4 6 11_eco5} $round]
set to [dict get {1 11_eco 2 11_eco2 3 11_eco3 4 11_eco4 5 11_eco5 6 11_eco6} $round]
set last_round [expr {$round == 3}]
set hold_margin [expr {$round >= 4 ? 8 : 5}]
flow_load $top_build/$from.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# The estimates before routing miss the detours and layers of the routed
# wires, and hold at FF read about 30 ps better at global route than on the
# extracted wires. This round repairs against the extracted ones. One set
# of extraction rules serves every corner.
foreach corner $flow_corners {
  read_spef -corner $corner $top_build/$from.spef
}
set handle [open $top_build/${to}_timing.rpt w]
report_stage $handle "before ECO round $round, extracted"
report_latencies $handle
flush $handle

# cells and nets as they stand, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# The tree stage set each group's pads on estimated wires, to within 12 ps
# of one target at SS. On the routed wires of the first full pass the
# group means spread from 630 to 735 ps at SS, and report station 2's
# latest group launched 68 ps after station 3's captured, which set the
# worst setup path. Each group's pads are counted again here on the
# extracted wires, against the mean arrival of all the top's registers,
# so that the balance with the slices stays where the tree stage put it.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$asap7_primary_suffix]
set pad_delay 24.0
set pad_tolerance 12.0
set clock_net [[$block findBTerm clk] getNet]
if {$last_round} {
  set split [split_mixed_leaves $clock_net BUFx8_ASAP7_75t_$asap7_primary_suffix clk_split]
  puts $handle "registers beside other branches moved onto $split leaf buffers of their own"
}
set groups [clock_groups $clock_net]
sta::worst_slack_cmd max
set group_target [mean_clock_arrival clk SS]
set added 0
set removed 0
set means {}
set index 0
foreach group $groups {
  lassign $group pin net sinks
  set mean [group_mean $sinks SS]
  lappend means $mean
  set error [expr {$group_target - $mean}]
  if {abs($error) > $pad_tolerance} {
    set steps [expr {int(round($error / $pad_delay))}]
    if {$steps > 0} {
      for {set stage 1} {$stage <= $steps} {incr stage} {
        add_group_pad $pin clk_eco${round}_group${index}_pad$stage $pad_master
        incr added
      }
    } else {
      set pads [llength [group_pads $pin]]
      for {set stage 1} {$stage <= min(-$steps, $pads)} {incr stage} {
        remove_group_pad $pin
        incr removed
      }
    }
  }
  incr index
}
set sorted [lsort -real $means]
puts $handle [format "group means %.1f to %.1f ps at SS against a target of %.1f ps: %d pads added, %d removed" \
  [lindex $sorted 0] [lindex $sorted end] $group_target $added $removed]
flush $handle

# Clock pins must stay under 60 ps of slew at TT. On the long wires of the
# tree the slew at SS is only a few ps above that at TT, so a tree buffer
# whose sinks see more than 55 ps at SS takes the next drive of the same
# Vt. The tree was held as built, and the hold is lifted for the swap.
set clock_upsize [dict create]
foreach drive {4 8 12} next {8 12 16f} {
  dict set clock_upsize BUFx${drive}_ASAP7_75t_$asap7_primary_suffix BUFx${next}_ASAP7_75t_$asap7_primary_suffix
}
set slow_drivers {}
foreach pin [concat [all_registers -clock_pins] [get_pins u_slice*/clk]] {
  if {[get_property $pin slew_max] <= 55.0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    lappend slow_drivers [get_cells -of_objects $driver]
  }
}
foreach cell [lsort -unique $slow_drivers] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_upsize $master]} {
    $inst setDoNotTouch 0
    replace_cell $cell [lindex [get_lib_cells */[dict get $clock_upsize $master]] 0]
    $inst setDoNotTouch 1
    puts "clock driver [$inst getName]: $master to [dict get $clock_upsize $master]"
  } else {
    puts "clock driver [$inst getName] ($master) left as it is"
  }
}

# A buffer with over 250 ps of slew at its loads at SS, within 22% of the
# Liberty limit of 320 ps, drives a wire too long for it. In the second pass
# there were two, both BUFx2: one on the scan_in[5] chain across slice 4
# (305 ps), one ahead of wire24329, whose pin broke the limit (333 ps). The
# next worst buffer had 239 ps.
if {$last_round} {
  puts $handle "scan input buffers moved into the channel under their ports:"
  set moved 0
  for {set chain 0} {$chain < 8} {incr chain} {
    incr moved [move_chain_into_channel "scan_in\[$chain\]" $handle]
  }
  puts $handle "  $moved in all"
  puts $handle "buffers upsized on the extracted wires:"
  puts $handle "  [upsize_weak_buffers 250 12f $handle] in all"
}

# setup, then hold with the small HB cells freed for it alone
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
fix_hold_misses $hold_margin HB1xp67_ASAP7_75t_$asap7_primary_suffix ""
if {$round == 5} {
  set padded [pad_slice_launched_hold {SS 16 FF 16} HB1xp67_ASAP7_75t_$asap7_primary_suffix 40]
  puts $handle "delay cells on slice-launched hold paths under 16 ps: $padded"
}
if {$round == 6} {
  set padded [pad_slice_launched_hold {SS 28 FF 16} HB1xp67_ASAP7_75t_$asap7_primary_suffix 40]
  puts $handle "delay cells on slice-launched hold paths under 28 ps at SS or 16 ps at FF: $padded"
}
trim_hold_cells 40 $hold_margin

report_stage $handle "after repair, before routing"
set means {}
foreach group [clock_groups $clock_net] {
  lappend means [group_mean [lindex $group 2] SS]
}
set sorted [lsort -real $means]
puts $handle [format "group means %.1f to %.1f ps at SS after the pads, new nets estimated" \
  [lindex $sorted 0] [lindex $sorted end]]
report_latencies $handle
flush $handle

place_changed_cells $before
connect_supplies

# The repair estimates new nets on straight lines. In a trial of a third
# round, the scan_in[5] path through a new repair buffer beside slice 4 read
# +7.8 ps of setup slack on those estimates and -124.8 ps after routing,
# since the buffer's wire crossed the slice. The last round
# routes its changes globally, reads the timing on those wires, and makes
# the buffers that drive them strong enough before the detailed route.
if {$last_round} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage $handle "after repair, on global-route wires"
  global_route -start_incremental
  puts $handle "buffers upsized on the global-route wires:"
  set upsized [upsize_weak_buffers 250 12f $handle]
  puts $handle "  $upsized in all"
  if {$upsized > 0} {
    place_changed_cells $before
    connect_supplies
  }
  flush $handle
}

# A net whose pins changed, or whose cells moved or were resized, needs new
# wires. Routing only those reworked the whole die pass for pass and ended
# with violations, and on the slice it stopped on pins that had lost their
# access points (DRT-1231). So every signal and clock net loses its wires,
# and the router starts afresh on the kept guides.
set touched 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {$changed || ![dict exists $before $inst_name]} {
      set changed 1
      break
    }
    if {[dict get $before $inst_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    incr touched
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "nets changed by the repair: $touched, nets routed again: $cleared"

global_route -end_incremental -congestion_report_file $top_build/${to}_congestion.rpt
if {$last_round} {
  estimate_parasitics -global_routing
  report_stage $handle "before the detailed route, on global-route wires"
  flush $handle
}
detailed_route -output_drc $top_build/${to}_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $top_build/${to}_antenna.rpt]
puts $handle "nets changed by the repair $touched, nets routed again $cleared"
puts $handle "router violations $violations"
puts $handle "antenna violating nets $antenna_nets"
close $handle

if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$violations > 0} {
  error "$violations violations after the incremental route, see $top_build/${to}_drc.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

write_db $top_build/$to.odb
