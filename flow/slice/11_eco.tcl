# Slice repair on extracted parasitics, then an incremental route

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] channel_fences.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]

set out_dir $::env(SLICE_BUILD)
set report_dir $out_dir/reports
flow_load $out_dir/10_droute.odb
set ::clock_tree_built 1
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock $slice_clock_min_layer-$slice_max_layer

# The estimates before routing read the worst paths up to 140 ps better
# than extraction, on long nets of high fanout. This round repairs against
# the extracted wires. One set of rules serves both corners. The wires come
# before the constraints, as in sign-off: the output delays count from a
# reference register that the SDC picks by its clock arrival when it is
# read, and without wires it picks another register than sign-off does.
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/10_droute.spef
}
flow_read_sdc $::env(SLICE_SDC)
flow_derate

proc report_stage {handle label} {
  global flow_corners
  puts $handle "$label"
  foreach name $flow_corners {
    puts $handle [format "  %-3s worst setup %7.1f ps  total negative %9.1f ps  worst hold %7.1f ps" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name]]
  }
}
set handle [open $report_dir/11_eco_timing.rpt w]
report_stage $handle "after detailed route, extracted"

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
repair_design -slew_margin 10 -cap_margin 10
# Every net is routed again after the repair, which moves setup by about
# 12 ps either way: a clean build repaired to +11.4 ps at SS with a margin of
# 5 ps and signed off at -0.4 ps. With 20 ps the same database repaired to
# +21.3 ps and signed off at +22.7 ps.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization [expr {100 * $slice_repair_utilization}]
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_utilization [expr {100 * $slice_repair_utilization}]
set_dont_use $hold_cells
fix_hold_misses 5 HB1xp67_ASAP7_75t_R ""

# Outputs with a negative minimum output delay are held past the edge by
# delay cells ahead of their port buffer, since repair_timing -hold leaves
# port endpoints (RSZ-0064). Each round adds one cell per miss, sized to
# what is missing at FF. The notice data have the narrowest window: an HB3
# cell gave 26 ps of hold at FF for 76 ps of setup at SS, which left 28 ps,
# so these cells may take setup down to 15 ps. They come after the trim of
# hold cells, which weighs setup against a 40 ps margin and took them down
# to BUFx2 and -4 ps of hold at FF.
proc fix_output_hold {margin setup_reserve {rounds 8}} {
  global block
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    foreach pin [sta::endpoints] {
      if {![$pin is_top_level_port]} {
        continue
      }
      set missing [expr {$margin - [get_property $pin slack_min]}]
      if {$missing <= 0 || [get_property $pin slack_max] < $setup_reserve} {
        continue
      }
      set buffer_input {}
      foreach iterm [[[$block findBTerm [get_full_name $pin]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend buffer_input [get_pins [$driver getName]/[[$input getMTerm] getName]]
            }
          }
        }
      }
      if {[llength $buffer_input] != 1} {
        continue
      }
      set cell HB1xp67_ASAP7_75t_R
      foreach {limit name} {35 HB4xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R} {
        if {$missing > $limit} {
          set cell $name
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $buffer_input -buffer_name port_hold -net_name port_hold_net
      incr added
    }
    if {$added == 0} {
      break
    }
    incr count $added
  }
  puts "delay cells ahead of output ports: $count"
  foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port] && [get_property $pin slack_min] < $margin} {
      puts "output hold miss left: [get_full_name $pin]"
    }
  }
}
trim_hold_cells 40 5
fix_output_hold 5 15

# Each cell ahead of an output port then takes the size and Vt that leaves
# the most of both setup at SS and hold at FF. A lone HB3 left qh_data at
# -15 ps of setup and +19 ps of hold after the reroute, where an HB2 gives
# +11 and +11: the larger hold cells lose about three times at SS what they
# give at FF, BUFx2 and HB1 about twice.
proc balance_output_hold {setup_margin hold_margin} {
  set options {}
  foreach vt {R L} {
    foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
      lappend options ${name}_ASAP7_75t_$vt
    }
  }
  set changed 0
  foreach cell [get_cells -quiet port_hold*] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set endpoint [[lindex [find_timing_paths -through $output -path_delay max] 0] pin]
    set original [get_property $cell ref_name]
    set best $original
    set best_score [expr {min([get_property $endpoint slack_max] - $setup_margin, \
      [get_property $endpoint slack_min] - $hold_margin)}]
    foreach option $options {
      replace_cell $cell [lindex [get_lib_cells */$option] 0]
      set score [expr {min([get_property $endpoint slack_max] - $setup_margin, \
        [get_property $endpoint slack_min] - $hold_margin)}]
      if {$score > $best_score} {
        set best $option
        set best_score $score
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      incr changed
      puts [format "output hold cell %s on %s: %s to %s, setup %.1f ps, hold %.1f ps" [get_full_name $cell] \
        [get_full_name $endpoint] $original $best [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
    }
  }
  puts "output hold cells balanced: $changed"
}
balance_output_hold 10 3
report_stage $handle "after repair"

# Clock pins must stay under 60 ps of slew at TT, which is about 75 ps at
# SS. A leaf buffer whose sinks see more than 70 ps at SS on the extracted
# wires takes the next drive of the same Vt.
set clock_upsize [dict create]
foreach drive {4 8 12} next {8 12 16f} {
  dict set clock_upsize BUFx${drive}_ASAP7_75t_$asap7_primary_suffix BUFx${next}_ASAP7_75t_$asap7_primary_suffix
}
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 70.0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    lappend slow_leaves [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach name [lsort -unique $slow_leaves] {
  set master [get_property [get_cells $name] ref_name]
  if {[dict exists $clock_upsize $master]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $clock_upsize $master]] 0]
    puts "clock leaf $name: $master to [dict get $clock_upsize $master]"
  }
}

# Only new and resized cells may move, so the rest keeps its wires. A new
# or resized cell that abutted a flop left its SE pin without an access
# point (DRT-1231), so they keep a site clear on each side.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moving $name
  }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
join_channel_fences
detailed_placement -max_displacement {60 30}
set_placement_padding -instances [get_cells $moving] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# A net whose pins changed, or whose cells moved or were resized, needs
# new wires. Routing only those stopped on a flop's SE pin that had lost its
# access point (DRT-1231), on a net that no change had touched, and it did
# so again with the wires beside every changed cell removed as well. So
# every signal and clock net loses its wires, and the router starts afresh
# on the kept guides.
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

# Congestion left by the few nets routed again does not stop the stage, as
# in the top's ECO rounds (flow/top/11_eco.tcl, where run E's second round
# stopped on GRT-0116 over one M2 track): the detailed route judges the wires.
global_route -end_incremental -congestion_report_file $report_dir/11_eco_congestion.rpt \
  -allow_congestion -verbose

detailed_route -output_drc $report_dir/11_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/11_eco_antenna.rpt]
puts $handle "nets changed by the repair $touched, nets routed again $cleared"
puts $handle "router violations $violations"
puts $handle "antenna violating nets $antenna_nets"
close $handle

if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$violations > 0} {
  error "$violations violations after the incremental route, see $report_dir/11_eco_drc.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

write_db $out_dir/11_eco.odb
