# condor_urr repair on extracted parasitics, then an incremental route
source flow/top/backend.tcl
source flow/slice/backend_procs.tcl
source flow/top/clock_groups.tcl
source flow/top/eco_procs.tcl

# Two rounds. The global-route stage repairs setup and hold with margins
# from the measured correlation of global-route and extracted timing, and
# takes the edits that the third round of the earlier six-round flow made
# (leaf buffers of their own, scan chains in the channel). The first round
# sets the clock groups again on the extracted wires of the detailed route
# and repairs what the route moved; the second repairs what is left on the
# first's extracted wires. Each round routes again only the nets that it
# changed: the wires of every other net stay as they are, so paths that the
# round did not touch keep their extracted timing. In the six-round flow every
# net was routed again in each round, which moved hold by about 5 ps a round
# and never converged. The slice-launched hold margin is SLICE_HOLD_EXTRA
# (flow/top/backend.mk), over the round's own margins.
set round $::env(ECO_ROUND)
set from [dict get {1 10_droute 2 11_eco} $round]
set to [dict get {1 11_eco 2 11_eco2} $round]
# Setup keeps 10 ps against the route of the changed nets, hold 5 ps.
set setup_margin 10
set hold_margin 5
flow_load $top_build/$from.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The estimates before routing miss the detours and layers of the routed
# wires, and hold at FF read about 30 ps better at global route than on the
# extracted wires. This round repairs against the extracted ones. One set
# of extraction rules serves every corner. The constraints come after the
# wires, as in the finish stage and sign-off: the port budgets count from a
# reference register that the SDC picks by its clock arrival when it is
# read, and picked without wires it was another register, whose clock moved
# with its group's pads; round 1's route then took rpt_ready's paths from
# +5.5 to -17.1 ps of hold at FF with their own clock unchanged.
foreach corner $flow_corners {
  read_spef -corner $corner $top_build/$from.spef
}
read_constraints
set handle [open $top_build/${to}_timing.rpt w]
report_stage $handle "before ECO round $round, extracted"
report_latencies $handle
flush $handle
set round_start [clock seconds]
# endpoint slacks as loaded, to set against those of the round before
dump_endpoint_slacks $top_build/${to}_endpoints_start.txt {}

# cells and nets as they stand, to find what the repair touches
set block [ord::get_db_block]
set before [snapshot_insts]
set pins_before [snapshot_nets]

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
# Liberty limit of 320 ps, drives a wire too long for it (two BUFx2 in the
# second pass, 305 and 333 ps); it takes BUFx12f of its own Vt.
puts $handle "buffers upsized on the extracted wires:"
puts $handle "  [upsize_weak_buffers 250 12f $handle] in all"
puts $handle "wires split:"
puts $handle "  [split_long_wires 280 $handle] in all"

repair_margins $setup_margin $hold_margin $handle

# The slice ports' hold shares, 12 ps inside their budgets at SS and FF, with
# a delay cell where one is short (port_budgets.tcl), in the second round
# only. In the release run's flat timing, lko_data and scan_out missed theirs
# by 11.5 and 0.3 ps while every path met hold. The second round sets the
# group pads again, which moves the shares by a pad's delay, so cells from the
# first round are partly wasted: on the top of the first runs from an empty
# folder the first round added 201 and 268 of them along the spine. (That
# round's route stopped on a pin without access points with and without
# them; see the route below.)
if {$round == 2} {
  source flow/top/port_budgets.tcl
  puts $handle "delay cells for the slice port hold budgets: [meet_port_hold_budgets {SS FF} 12.0 30.0 HB1xp67_ASAP7_75t_$asap7_primary_suffix $handle]"
  flush $handle
}

# A buffer that the round's repair put in has an output net without extracted
# wires, so the slew rule above reads that net as short. Such a buffer, new
# since BEFORE (snapshot_insts) and weaker than DRIVE, takes BUFx<DRIVE> of its
# Vt when the pins of its output net span more than SPAN_LIMIT um (half the
# bounding box's perimeter); hold buffers keep their size.
proc upsize_new_buffers_on_long_nets {before span_limit drive handle} {
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach cell [get_cells -quiet -filter "ref_name =~ BUFx*"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $before [$inst getName]] || [$inst isDoNotTouch] || [string match hold* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      continue
    }
    if {$size >= [string trimright $drive f]} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span <= $span_limit} {
      continue
    }
    set new_master BUFx${drive}_ASAP7_75t_$vt
    replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
    puts $handle [format "  %s: %s to %s, output net spans %.1f um" [$inst getName] $master $new_master $span]
    incr count
  }
  return $count
}

# repair_design in the repair can leave a small buffer on a long wire
# (wire24687, a BUFx2, gave wire19427/A 440 ps at the first two-round finish)
puts $handle "buffers upsized after the repair: [upsize_weak_buffers 250 12f $handle]"
# That rule reads no wires on the nets the repair made. In run G's second
# round, repair_design put wire23950, a BUFx2, on a 153 um net of scan_out[2]'s
# path; on the final extraction it drove 43 fF, wire19352/A saw 436 ps of slew
# against 320, and the path missed setup by 62.1 ps at SS in func mode.
puts $handle "new buffers upsized for their output net's span:"
puts $handle "  [upsize_new_buffers_on_long_nets $before 100 12f $handle] in all"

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

# Only the nets that the round changed lose their wires: those whose pins
# changed, or one of whose cells is new, moved or resized. The global route
# gives them new guides, and the detailed route, which keeps every wire in
# the database, routes the nets without wires and mends what the new cells
# and wires break around them. An ECO's detailed route can stop on a pin
# that has lost its access points (DRT-1231), as it did on the slice; the
# round then routes every net again from the kept guides, as the six-round
# flow did, and says so.
set repaired_at [clock seconds]
set touched [changed_nets $before $pins_before]
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
dump_endpoint_slacks $top_build/${to}_endpoints_before_route.txt $touched_names
set cleared 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set handle_nets [open $top_build/${to}_rerouted_nets.txt w]
puts $handle_nets [join [lsort [dict keys $touched_names]] \n]
close $handle_nets
puts "nets changed by the repair: [llength $touched], wires removed: $cleared"

# The flags of the stage's first global route: global_route sets them anew
# on every call (9_groute.tcl). Congestion left here does not stop the
# stage: in run E's second round the 42 nets routed again left an overflow
# of one track on M2, and GRT-0116 ended the run there. The detailed route
# that follows judges the wires, and the round fails on any violation it
# leaves. The congestion table goes to the log.
global_route -end_incremental -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $top_build/${to}_congestion.rpt -allow_congestion -verbose
set route_start [clock seconds]
set route_mode incremental
set violations 0
set antenna_nets 0

# The detailed route runs in sessions of its own (eco_route.tcl) on the
# database as the repair left it: when the route stops on a pin without
# access points (DRT-1231), a second route in the same session does not
# recover (see there). On such a stop, the wires of every net on that pin's
# instance are removed too and a new session routes again, up to three
# times, before one routes every net again from the kept guides. On the top
# built on the slice of the first runs from an empty folder, the first round
# stopped so at u_reports.g_station[0].u_station.out_data[91]_reg/SI in three
# runs, and the routes that followed in the same session ended with 37 to 73
# violations; in a session of its own, with that instance's wires removed,
# the route ended with none. A round that changed no net keeps the routed
# database as it is, since the detailed route sweeps the whole die even when
# only a few nets lack wires.
proc eco_route {from_db to_db clear_file full log result_file} {
  global top_build to
  set ::env(ECO_ROUTE_IN) $from_db
  set ::env(ECO_ROUTE_OUT) $to_db
  set ::env(ECO_ROUTE_CLEAR) $clear_file
  set ::env(ECO_ROUTE_FULL) $full
  set ::env(ECO_ROUTE_RESULT) $result_file
  set ::env(ECO_ROUTE_DRC) $top_build/${to}_drc.rpt
  set ::env(ECO_ROUTE_ANTENNA) $top_build/${to}_antenna.rpt
  set ::env(FLOW_CORNERS) SS
  file delete -force $result_file $to_db
  if {[catch {exec openroad -no_init -no_splash -exit -log $log flow/top/eco_route.tcl >@ stdout 2>@ stderr} message]} {
    error "ECO route session ended with an error: $message (see $log)"
  }
  if {![file exists $result_file]} {
    error "ECO route session wrote no result (see $log)"
  }
  set handle [open $result_file]
  set result [string trim [read $handle]]
  close $handle
  if {[catch {dict size $result}] || ![dict exists $result status]} {
    error "ECO route session wrote an unreadable result: $result (see $log)"
  }
  return $result
}

set routed_db $top_build/${to}_routed.odb
if {[llength $touched] == 0} {
  set route_mode "none (no net changed)"
} else {
  set unrouted_db $top_build/${to}_unrouted.odb
  write_db $unrouted_db
  set clear_file $top_build/${to}_clear.txt
  set handle_clear [open $clear_file w]
  close $handle_clear
  set attempts 0
  set full 0
  set seen {}
  while {1} {
    set result [eco_route $unrouted_db $routed_db $clear_file $full \
      $top_build/logs/${to}_route[expr {$attempts + 1}].log $top_build/${to}_route.result]
    incr attempts
    set status [dict get $result status]
    if {$status eq "routed"} {
      break
    }
    set name [expr {[dict exists $result instance] ? [dict get $result instance] : {}}]
    set message [dict get $result message]
    if {$full} {
      error "ECO route: the route of every net stopped: $message"
    }
    if {$status eq "no_access" && $name ni $seen && $attempts <= 3} {
      lappend seen $name
      set handle_clear [open $clear_file a]
      puts $handle_clear $name
      close $handle_clear
      puts $handle "detailed route stopped: $message at $name; its nets' wires removed and the route run again in a new session"
      set route_mode "incremental, [llength $seen] instances cleared"
    } else {
      puts $handle "detailed route stopped: $message (instance '$name', try $attempts); every net routed again in a new session"
      set route_mode full
      set full 1
    }
    flush $handle
  }
  set violations [dict get $result violations]
  set antenna_nets [dict get $result antenna]
  if {![dict get $result routed]} {
    error "nets are left unrouted"
  }
}
set route_end [clock seconds]
puts $handle "nets changed by the repair [llength $touched], wires removed $cleared, route $route_mode"
puts $handle [format "times: repair %d s, global and detailed route %d s (detailed %d s)" \
  [expr {$repaired_at - $round_start}] [expr {$route_end - $repaired_at}] [expr {$route_end - $route_start}]]
puts $handle "router violations $violations"
puts $handle "antenna violating nets $antenna_nets"
close $handle

if {$violations > 0} {
  # the routed database stays as ${to}_routed.odb for a look at the violations
  error "$violations violations after the incremental route, see $top_build/${to}_drc.rpt and $routed_db"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

if {[llength $touched] == 0} {
  write_db $top_build/$to.odb
} else {
  file rename -force $routed_db $top_build/$to.odb
  file delete -force $top_build/${to}_unrouted.odb
}
