# Top's share of the slice port paths against the slice's budgets, with Vt swaps where it misses

namespace eval ::slice_budgets {
  source scripts/flat_timing/sdc_budgets.tcl
}

# Mean late clock arrival at the slice's registers after its clk pin, at SS.
# The timing view gives only the earliest and the latest register, so the
# slice's view stage writes the mean beside the view (13_views.tcl, with the
# derates in and the clock pin at the view's slew), and it is added to the
# late arrival at each instance's clk pin. On the layouts of the ninth flat
# run this read 750.9, 775.4, 752.2 and 764.3 ps at u_slice0, 1, 4 and 7,
# against flat timing's 750.4, 773.3, 752.1 and 760.8 ps (0.1 to 3.5 ps
# late). The fixed figure used before, from the seventh flat run, read 4.4
# to 5.0 ps early there.
proc read_register_insertion {file} {
  if {![file readable $file]} {
    error "$file: no mean register insertion of the slice"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^mean_late_register_insertion_ps ([0-9.]+)$} $text -> value]} {
    error "$file: no mean_late_register_insertion_ps line"
  }
  return $value
}
set slice_register_insertion [read_register_insertion $::env(SLICE_VIEWS)/urr_slice_SS.insertion]
puts "slice mean late register insertion at SS: $slice_register_insertion ps"

# Budgets of the functional mode, as sign-off reads the slice constraints
proc slice_port_budgets {ports} {
  set flow_setting [array get ::env URR_FLOW]
  unset -nocomplain ::env(URR_FLOW)
  set constraints [::slice_budgets::read_sdc [list constraints/urr_slice_func.sdc]]
  array set ::env $flow_setting
  return [list [::slice_budgets::port_budgets $constraints $ports] [::slice_budgets::clock_figures $constraints]]
}

# The top's share of the worst path at SS that ends at an input pin or
# starts from an output pin of a slice, as the budget table gives it: an
# input's latest arrival, or an output's earliest required time as an output
# delay, both from the mean late arrival at the slice's registers. Returns
# the figure and the top's cells on that path, slowest stage first.
#
# Flat timing reads an output at the slice's port driver, since the slice pin
# has no timing node there, so its share holds the whole net from that driver
# to the top's first load. The view's arc ends at the pin with the net's load
# lumped there, and the top times the wire from the pin. On run D's layouts
# this read u_slice7/qh_data[3] 25.9 ps under flat timing (703.7 against
# 729.6 ps): the slice's BUFx2 port driver sees 24.7 fF, where the slice's
# constraints give it 10 fF, and flat timing put 55.2 ps on the wire where
# the top put 32.1 ps. An output's share therefore counts the wire from the
# pin to its first load once more. Over every output within 30 ps of its
# budget in that run, flat timing then read at most 1.7 ps over this figure,
# and within 150 ps at most 7.2 ps over it, under the 8 ps guard of the
# finish stage (12_finish.tcl).
proc port_share {pin direction clock register_arrival} {
  set name [get_full_name $pin]
  set slice [get_full_name [get_cells -of_objects $pin]]
  set figure {}
  set cells {}
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${edge}_to $pin -path_delay max -scenes SS -group_path_count 1]
    } else {
      set ends [find_timing_paths -${edge}_through $pin -path_delay max -scenes SS -group_path_count 1]
    }
    if {$ends eq {}} {
      continue
    }
    set end [lindex $ends 0]
    set at_pin {}
    set first_load {}
    set previous {}
    set stages {}
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$at_pin ne {} && $first_load eq {}} {
        set first_load $arrival
      }
      if {[get_full_name $point_pin] eq $name} {
        set at_pin $arrival
      }
      if {$previous ne {} && [$point_pin is_driver]} {
        set cell [get_cells -of_objects $point_pin]
        set top_side [expr {$direction eq "input" ? $at_pin eq {} : $at_pin ne {}}]
        if {$top_side && [get_full_name $cell] ne $slice} {
          lappend stages [list $cell [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    if {$at_pin eq {}} {
      continue
    }
    if {$direction eq "input"} {
      set value [expr {$at_pin - $register_arrival}]
    } else {
      if {$first_load eq {}} {
        error "$name: no load after the pin on its worst path"
      }
      set required [expr {$at_pin + [get_property $end slack]}]
      set value [expr {[dict get $clock period] + $register_arrival - [dict get $clock setup] - $required
                       + ($first_load - $at_pin)}]
    }
    if {$figure eq {} || $value > $figure} {
      set figure $value
      set cells [lsort -real -decreasing -index 1 $stages]
    }
  }
  if {$figure eq {}} {
    return {}
  }
  return [list $figure $cells]
}

# Mean late arrival at an instance's registers at SS, ps: the late arrival
# at its clk pin plus the slice's mean late register insertion
proc late_register_arrival {instance} {
  set clock_pin [get_pins $instance/clk]
  set late [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise max]
  if {![dict exists $late [list clk SS rise]]} {
    error "no late clk arrival at $instance/clk at SS"
  }
  return [expr {1e12 * [dict get $late [list clk SS rise]] + $::slice_register_insertion}]
}

# A -through search leaves its filter on the timer until the next search
proc clear_path_filter {} {
  find_timing_paths -path_delay max -scenes SS -group_path_count 1
}

# Worst hold slack over the paths through a pin, at any corner. A pin's
# slack property is not used here: read between -through searches, it left
# the timer's required times at zero (-1.5 ns of setup over the design).
proc hold_through {pin} {
  set worst 1e9
  foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Every slice data pin whose share misses its setup budget by less than
# guard ps gets faster Vt flavours on the top's cells of its worst path,
# slowest stage first, as long as no path through the cell falls under
# hold_margin ps of hold at any corner. Every flavour has the same
# footprint, so the routing stands.
proc meet_port_budgets {guard hold_margin handle} {
  set slices [get_cells u_slice*]
  set master [[[ord::get_db_block] findInst [get_full_name [lindex $slices 0]]] getMaster]
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend ports [$mterm getName]
    }
  }
  lassign [slice_port_budgets $ports] budgets clock
  set faster [dict create R {L SL} L {SL} SL {}]
  # arrivals are there only once the timer has run
  sta::worst_slack -max -scene SS
  set swapped 0
  set short 0
  foreach slice $slices {
    set instance [get_full_name $slice]
    set register_arrival [late_register_arrival $instance]
    foreach port $ports {
      set budget [dict get $budgets $port]
      if {[dict exists $budget clock] || [dict exists $budget case] || ![dict exists $budget max]} {
        continue
      }
      set pin [get_pins -quiet $instance/$port]
      if {$pin eq {}} {
        continue
      }
      set direction [get_property $pin direction]
      set share [port_share $pin $direction $clock $register_arrival]
      if {$share eq {}} {
        continue
      }
      lassign $share figure cells
      set limit [dict get $budget max]
      if {$limit - $figure >= $guard} {
        continue
      }
      puts $handle [format "%s/%s: top share %.1f ps against a budget of %s ps" $instance $port $figure $limit]
      foreach item $cells {
        lassign $item cell delay
        set master_name [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
          continue
        }
        foreach option [dict get $faster $vt] {
          replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$option] 0]
          set hold [hold_through [get_pins -of_objects $cell -filter "direction == output"]]
          if {$hold < $hold_margin} {
            replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
            break
          }
          set master_name ${base}_ASAP7_75t_$option
          incr swapped
          lassign [port_share $pin $direction $clock $register_arrival] figure
          puts $handle [format "  %s to %s (%.1f ps stage), share %.1f ps, hold through it %.1f ps" \
            [get_full_name $cell] $master_name $delay $figure $hold]
          if {$limit - $figure >= $guard} {
            break
          }
        }
        if {$limit - $figure >= $guard} {
          break
        }
      }
      if {$limit - $figure < 0} {
        puts $handle [format "  still over its budget by %.1f ps" [expr {$figure - $limit}]]
        incr short
      }
    }
  }
  clear_path_filter
  puts $handle "Vt swaps for the slice port budgets: $swapped, ports left over their budget: $short"
  return $swapped
}

# Hold shares of the slice ports
#
# The top's timing sees a slice port only inside whole paths, so a path can
# meet hold while the top's share of it breaks the slice's hold budget. The
# release run's flat timing read u_slice6/lko_data[0] at -91.5 ps against a
# budget of -80 ps: the pin drives u_crossbar.entries[169]_reg/D over 7 ps of
# wire, and that register's clock comes about 50 ps after the mean through
# its group's pads, while the path's own hold slack was positive. Here the
# share is figured as flat timing figures it. For an output, the latest hold
# required time at the pin as an output delay: the mean early arrival at the
# slice's registers plus the hold uncertainty less the required time. For an
# input, the earliest arrival at the pin less that mean. The mean is the early
# arrival at the instance's clk pin plus the slice's mean early register
# insertion, which its view stage writes for each corner (13_views.tcl).

proc read_insertion_value {file key} {
  if {![file readable $file]} {
    error "$file: no mean register insertion of the slice"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key (\[0-9.\]+)\$" $text -> value]} {
    error "$file: no $key line"
  }
  return $value
}

# Early arrival of clk at an instance's clk pin in a scene, ps
proc early_pin_arrival {instance scene} {
  set clock_pin [get_pins $instance/clk]
  set early [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise min]
  if {![dict exists $early [list clk $scene rise]]} {
    error "no early clk arrival at $instance/clk at $scene"
  }
  return [expr {1e12 * [dict get $early [list clk $scene rise]]}]
}

# The hold share of one pin in one scene: {figure endpoint_pin}, or {} when
# no clk path is timed through it. The endpoint is that of the path that
# sets the figure, where a delay cell goes for an output.
proc port_hold_share {pin direction scene register_early hold_uncertainty} {
  set name [get_full_name $pin]
  set figure {}
  set endpoint {}
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${edge}_to $pin -path_delay min -scenes $scene -group_path_count 1]
    } else {
      set ends [find_timing_paths -${edge}_through $pin -path_delay min -scenes $scene -group_path_count 1]
    }
    foreach end $ends {
      set at_pin {}
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          set at_pin [get_property $point arrival]
        }
      }
      if {$at_pin eq {}} {
        continue
      }
      if {$direction eq "input"} {
        set value [expr {$at_pin - $register_early}]
      } else {
        set required [expr {$at_pin - [get_property $end slack]}]
        set value [expr {$register_early + $hold_uncertainty - $required}]
      }
      if {$figure eq {} || $value < $figure} {
        set figure $value
        set endpoint [get_property $end endpoint]
      }
    }
  }
  if {$figure eq {}} {
    return {}
  }
  return [list $figure $endpoint]
}

# Every slice data pin whose hold share in any of SCENES comes within GUARD
# ps of its budget gets a delay cell (CELL): an output right after the pin,
# driving every load of its net, an input in front of the pin itself. A cell
# goes in only while the pin's setup share keeps SETUP_ROOM ps inside its
# budget and the cell's loads SETUP_ROOM ps of setup slack, for up to ROUNDS
# cells a pin. With REPAIR at 0 the shares are only written. Returns the
# number of cells added.
#
# An output's cell drives all its loads, not only the endpoint that sets the
# share: on the release layouts a cell in front of one crossbar register
# took 22 fF off the slice pin's net, its other register then saw 7.7 ps less
# wire delay, and u_slice6/lko_data[4] went from 8 ps of margin to -2.7 ps in
# flat timing. The guard covers that movement and the estimate's error: the
# mean early register arrival here (the view's insertion at the view's one
# clock slew) read 3.1 to 5.3 ps later than flat timing's there.
proc meet_port_hold_budgets {scenes guard setup_room cell handle {repair 1} {rounds 3}} {
  set slices [get_cells u_slice*]
  set master [[[ord::get_db_block] findInst [get_full_name [lindex $slices 0]]] getMaster]
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend ports [$mterm getName]
    }
  }
  lassign [slice_port_budgets $ports] budgets clock
  set hold_uncertainty [dict get $clock hold]
  set insertion [dict create]
  foreach scene $scenes {
    dict set insertion $scene [read_insertion_value $::env(SLICE_VIEWS)/urr_slice_$scene.insertion \
      mean_early_register_insertion_ps]
  }
  sta::worst_slack -max -scene [lindex $scenes 0]
  set added 0
  set short 0
  set worst {}
  foreach slice $slices {
    set instance [get_full_name $slice]
    set register_early [dict create]
    foreach scene $scenes {
      dict set register_early $scene [expr {[early_pin_arrival $instance $scene] + [dict get $insertion $scene]}]
    }
    foreach port $ports {
      set budget [dict get $budgets $port]
      if {[dict exists $budget clock] || [dict exists $budget case] || ![dict exists $budget min]} {
        continue
      }
      set pin [get_pins -quiet $instance/$port]
      if {$pin eq {}} {
        continue
      }
      set direction [get_property $pin direction]
      set limit [dict get $budget min]
      for {set round 0} {$round <= $rounds} {incr round} {
        # the smallest margin over the scenes, and where it is set
        set margin {}
        foreach scene $scenes {
          set share [port_hold_share $pin $direction $scene [dict get $register_early $scene] $hold_uncertainty]
          if {$share eq {}} {
            continue
          }
          lassign $share figure endpoint
          set value [expr {$figure - $limit}]
          if {$margin eq {} || $value < $margin} {
            set margin $value
            set at [list $scene $figure $endpoint]
          }
        }
        if {$margin eq {}} {
          break
        }
        if {$worst eq {} || $margin < [lindex $worst 0]} {
          set worst [list $margin $instance/$port [lindex $at 0]]
        }
        if {$margin >= $guard || !$repair || $round == $rounds} {
          break
        }
        lassign $at scene figure endpoint
        if {$direction eq "input"} {
          set targets [list $pin]
        } else {
          set targets [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        }
        set setup_share [port_share $pin $direction $clock [late_register_arrival $instance]]
        clear_path_filter
        set setup_margin [expr {$setup_share eq {} ? 1e9 : [dict get $budget max] - [lindex $setup_share 0]}]
        set setup_slack 1e9
        # every setup path through the pin passes the cell
        foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
          set setup_slack [expr {min($setup_slack, [get_property $end slack])}]
        }
        clear_path_filter
        puts $handle [format "%s/%s: hold share %.1f ps at %s against a budget of %s ps (margin %.1f) to %s, setup share margin %.1f, setup slack through the pin %.1f, %d loads" \
          $instance $port $figure $scene $limit $margin [get_full_name $endpoint] $setup_margin $setup_slack [llength $targets]]
        if {$targets eq {} || $setup_margin < $setup_room || $setup_slack < $setup_room} {
          puts $handle "  left: no setup room for a delay cell"
          break
        }
        insert_buffer -buffer_cell $cell -load_pins $targets -buffer_name port_hold_delay \
          -net_name port_hold_delay_net
        incr added
      }
      if {$margin ne {} && $margin < 0} {
        puts $handle [format "  %s/%s still over its hold budget by %.1f ps" $instance $port [expr {-$margin}]]
        incr short
      }
    }
  }
  clear_path_filter
  if {$worst ne {}} {
    puts $handle [format "slice port hold shares: smallest margin %.1f ps at %s (%s), delay cells %d, ports over their budget %d" \
      {*}$worst $added $short]
  }
  return $added
}
