# Slice Vt swaps on the routed database for outputs left short of setup

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SLICE_BUILD)
flow_load $out_dir/11_eco.odb
set ::clock_tree_built 1
# The wires come before the constraints, as in sign-off: the output delays
# count from a reference register that the SDC picks by its clock arrival
# when it is read, and without wires it picks another register than
# sign-off does.
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/11_eco.spef
}
flow_read_sdc $::env(SLICE_SDC)
flow_derate
set block [ord::get_db_block]

# The cells between a port register and its output pin, from the register
proc output_chain {port_name} {
  global block
  set chain {}
  set net [[$block findBTerm $port_name] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^(SDF|DFF|ASYNC)} [[$driver getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

# The notice data outputs have a window of about 30 ps between setup at SS
# and hold at FF, and the ECO's reroute moved their setup by up to 17 ps
# after the ECO had balanced them (qh_data[2] -7.4 ps at sign-off). A faster
# Vt on the cells between the port register and the pin gives setup back at
# about twice the hold it takes. Every flavour has the same footprint, so
# the routing stands.
set setup_margin 10.0
set hold_margin 5.0
set faster [dict create R {L SL} L {SL} SL {}]
set swapped 0
foreach pin [sta::endpoints] {
  if {![$pin is_top_level_port] || [get_property $pin slack_max] >= $setup_margin} {
    continue
  }
  set name [get_full_name $pin]
  foreach inst [output_chain $name] {
    if {[get_property $pin slack_max] >= $setup_margin} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach option [dict get $faster $vt] {
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$option] 0]
      if {[get_property $pin slack_min] < $hold_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        break
      }
      set master ${base}_ASAP7_75t_$option
      incr swapped
      puts [format "%s on %s: %s, setup %.1f ps, hold %.1f ps" [$inst getName] $name $master \
        [get_property $pin slack_max] [get_property $pin slack_min]]
      if {[get_property $pin slack_max] >= $setup_margin} {
        break
      }
    }
  }
  if {[get_property $pin slack_max] < $setup_margin} {
    puts [format "setup left at %.1f ps on %s" [get_property $pin slack_max] $name]
  }
}
puts "Vt swaps: $swapped"

# Clock pin slew at TT
#
# Sign-off bounds the slew at every clock pin at TT (60 ps), and a clean
# build read 60.1 ps at one register of a leaf net. A leaf buffer whose
# loads read over slew_target at TT gets the faster Vt flavour of the same
# footprint, kept only if the worst hold and setup slack of the slice stay
# where they were or above the stage's margins.
set slew_target 58.0
proc tt_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes TT $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {- value} [regexp -all -inline {[\^v] [0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
proc worst_slacks {} {
  global flow_corners
  set setup {}
  set hold {}
  foreach corner $flow_corners {
    lappend setup [sta::worst_slack -max -scene $corner]
    lappend hold [sta::worst_slack -min -scene $corner]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
set slew_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [tt_slew $pin]
  if {$slew <= $slew_target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_full_name [get_cells -of_objects $driver]]
    dict set slew_drivers $cell [list [get_full_name $net] $slew]
  }
}
set clock_swaps 0
dict for {cell_name entry} $slew_drivers {
  lassign $entry net_name slew
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt] || [dict get $faster $vt] eq {}} {
    puts [format "clock pin slew %.1f ps at TT on %s: %s has no faster flavour" $slew $net_name $cell_name]
    continue
  }
  lassign [worst_slacks] setup_before hold_before
  set option ${base}_ASAP7_75t_[lindex [dict get $faster $vt] 0]
  replace_cell $cell [lindex [get_lib_cells */$option] 0]
  set after 0.0
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set after [expr {max($after, [tt_slew $load])}]
  }
  lassign [worst_slacks] setup_after hold_after
  if {$hold_after < min($hold_before, $hold_margin) || $setup_after < min($setup_before, $setup_margin)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts [format "clock pin slew %.1f ps at TT on %s: %s to %s undone, setup %.1f ps, hold %.1f ps" \
      $slew $net_name $cell_name $option $setup_after $hold_after]
    continue
  }
  incr clock_swaps
  puts [format "clock pin slew on %s: %s to %s, %.1f to %.1f ps at TT; setup %.1f, hold %.1f ps" $net_name \
    $cell_name $option $slew $after $setup_after $hold_after]
}
puts "clock buffer Vt swaps: $clock_swaps"

# Hold misses left by the ECO's route
#
# The ECO repairs hold with a margin on estimated wires for the nets that it
# changes, and then routes every net again, which moved an SRAM data input
# from +3.3 ps to -4.0 ps at FF in a clean build. The cells of the worst
# hold path to an endpoint still under its target, from the endpoint back to
# the launching flop, get slower Vt flavours of the same footprint, as long as every setup
# path through the cell keeps setup_margin, so the routing stands.
#
# A path that starts at a slice register is timed again inside the top by
# flat timing, which reads its hold worse than the slice alone does: the
# clock reaches the slice pin with the slew of the top's branch instead of
# the constraint set's input transition, and the branches of the slice's
# tree start from the top's column buffer. The clean build of 4e37af6 had
# +0.6 ps at FF on such a path in the slice and -2.2 ps in flat timing (2.8
# ps worse), and earlier records read 4 to 6 ps. Such paths therefore take
# hold_target_internal. A path from an input port or to an output port
# keeps hold_target: flat timing judges it against the port budgets, and its
# cells set the arcs of the slice's timing view.
set hold_target 3.0
set hold_target_internal 8.0
set slower [dict create SL {L R} L {R} R {}]
set hold_swaps 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_min] >= $hold_target_internal} {
    continue
  }
  set name [get_full_name $pin]
  set before [get_property $pin slack_min]
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  set path_pins [[$path_end path] pins]
  set target $hold_target_internal
  foreach path_pin $path_pins {
    if {[$path_pin is_top_level_port]} {
      set target $hold_target
    }
  }
  set end_inst {}
  if {![$pin is_top_level_port]} {
    set end_inst [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  if {$before >= $target} {
    continue
  }
  set cells {}
  foreach path_pin $path_pins {
    if {[$path_pin is_top_level_port]} {
      continue
    }
    # by object, not by name: a name with a bus index such as
    # lw_word[38]_reg is not found by name in the database, and the
    # launching flop was skipped that way in the clean build of 4e37af6
    set inst [sta::sta_to_db_inst [$path_pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "hold path to $name: no database instance for [get_full_name $path_pin]"
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell && $inst ni $cells && [$inst getName] ne $end_inst} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    if {[get_property $pin slack_min] >= $target} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach option [dict get $slower $vt] {
      set input_hold [lmap input $inputs {get_property $input slack_min}]
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$option] 0]
      set setup [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
      # a slower flop may need more hold at its own inputs
      set input_ok 1
      foreach input $inputs was $input_hold {
        set now [get_property $input slack_min]
        if {$was ne {} && $now ne {} && $now < min($was, $target)} {
          set input_ok 0
        }
      }
      if {$setup < $setup_margin || !$input_ok} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        break
      }
      set master ${base}_ASAP7_75t_$option
      incr hold_swaps
      puts [format "%s on the hold path to %s: %s, hold %.1f ps, setup through it %.1f ps" [$inst getName] $name \
        $master [get_property $pin slack_min] $setup]
      if {[get_property $pin slack_min] >= $target} {
        break
      }
    }
  }
  puts [format "hold at %s: %.1f ps before, %.1f ps after" $name $before [get_property $pin slack_min]]
}
puts "Vt swaps for hold: $hold_swaps"

foreach corner $flow_corners {
  puts [format "%s worst setup %.1f ps, worst hold %.1f ps" $corner [sta::worst_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}

# Input ports left without a buffer
#
# Setup repair in the rebuild on the revised budgets took out the buffers of
# two scan inputs, which then drove a scan flop's SI straight from the pin,
# and sign-off wants a buffer at every port that switches. Each gets a
# buffer beside its pin again, and only its nets are routed.
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock $slice_clock_min_layer-$slice_max_layer
global_route -start_incremental
set new_buffers {}
set changed_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $load_pins -buffer_name port_input \
    -net_name port_input_net
  set buffer [[lindex $loads 0] getNet]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  set pin_box [$bterm getBBox]
  $inst setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
  $inst setPlacementStatus PLACED
  lappend new_buffers $inst
  lappend changed_nets $net $buffer
  puts "input buffer [$inst getName] for [$bterm getName]"
}
set input_buffers [llength $new_buffers]

if {[llength $new_buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 30}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# congestion left here goes to the detailed route, as in the ECO stage
global_route -end_incremental -allow_congestion -verbose
# An incremental detailed route can stop on a pin that has lost its access
# points (DRT-1231, on a report queue flop of a clean build, beside none of
# the changed cells). The pins are read from this stage's log, the wires of
# their nets are removed, and the route runs again.
proc access_failures {log} {
  set pins {}
  if {[file readable $log]} {
    set handle [open $log]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      lappend pins $pin
    }
    close $handle
  }
  return [lsort -unique $pins]
}

if {[llength $new_buffers] > 0} {
  set log [file join $out_dir logs 11_vt.log]
  set attempts 0
  while {[catch {detailed_route -output_drc $out_dir/reports/11_vt_drc.rpt -verbose 1} message]} {
    flush stdout
    set pins [access_failures $log]
    if {[incr attempts] > 3 || $pins eq {}} {
      error "detailed route stopped: $message"
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route stopped on $pin, which is not found"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "detailed route stopped on $pin: wires of [$net getName] removed"
    }
  }
  set violations [drt::detailed_route_num_drvs]
  if {![design_is_routed] || $violations > 0} {
    error "input buffers: $violations router violations or nets left unrouted"
  }
}
puts "input buffers added: $input_buffers"

write_db $out_dir/11_vt.odb
