# Setup misses that the last ECO round's route leaves, fixed by Vt swaps
#
# The second ECO round repairs setup on the first round's extracted wires,
# with 10 ps of margin, and the nets that it changes are only estimated when
# it does; their routed wires can come out slower. Here, on the final
# extraction, the cells of the worst setup path to each endpoint under the
# target, from the endpoint back to where the path starts, take faster Vt
# flavours of the same footprint (RVT to LVT to SLVT). A swap stays only if
# the endpoint's setup slack rises, hold through the cell stays at the
# target or at what it was if that was less, no hold path through the cell
# starts or ends at a slice pin (whose share of the path the slice port
# budgets bound), and, for a register, no path into it falls under the
# target. No wire moves.
#
# Slack is read from find_timing_paths, as in hold_vt.tcl, which this file
# needs for hold_vt_slack.

# Worst hold slack through the pins, or -1e9 when a hold path through them
# starts or ends at a slice pin
proc setup_vt_hold_through {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
      set worst [expr {min($worst, [get_property $end slack])}]
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[regexp {^u_slice[0-9]+/} [get_full_name $point]]} {
          return -1e9
        }
      }
    }
  }
  return $worst
}

# Returns the number of swaps; writes each to handle and to the log
proc fix_setup_by_vt {target hold_target handle} {
  set faster [dict create R {L SL} L {SL} SL {}]
  set swaps 0
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  puts $handle [format "setup under %.1f ps on the final extraction: %d endpoints" $target [llength $endpoints]]
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set before [hold_vt_slack $pin max]
    if {$before >= $target} {
      continue
    }
    set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set end_inst {}
    if {![$pin is_top_level_port]} {
      set end_inst [sta::sta_to_db_inst [$pin instance]]
    }
    set cells {}
    set sta_cells [dict create]
    foreach path_pin [[$end path] pins] {
      if {[$path_pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$path_pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "setup path to $name: no database instance for [get_full_name $path_pin]"
      }
      if {$inst eq $end_inst || $inst in $cells || [$inst isBlock]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell && ![$inst isDoNotTouch]} {
        lappend cells $inst
        dict set sta_cells $inst [$path_pin instance]
      }
    }
    foreach inst $cells {
      if {[hold_vt_slack $pin max] >= $target} {
        break
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
        continue
      }
      set cell [dict get $sta_cells $inst]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set data_inputs {}
      if {[[$inst getMaster] isSequential]} {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {![get_property $input is_register_clock]} {
            lappend data_inputs $input
          }
        }
      }
      foreach option [dict get $faster $vt] {
        set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$option] 0]
        if {$lib_cell eq ""} {
          break
        }
        set input_hold [lmap input $data_inputs {hold_vt_slack $input min}]
        set hold_before [setup_vt_hold_through $outputs]
        set endpoint_setup [hold_vt_slack $pin max]
        replace_cell $cell $lib_cell
        set hold [setup_vt_hold_through $outputs]
        set setup [hold_vt_slack $pin max]
        set ok [expr {$hold >= min($hold_before, $hold_target) && $setup > $endpoint_setup}]
        foreach input $data_inputs was $input_hold {
          set now [hold_vt_slack $input min]
          if {$now < min($was, $hold_target)} {
            set ok 0
          }
        }
        if {!$ok} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          break
        }
        set master ${base}_ASAP7_75t_$option
        incr swaps
        set line [format "  %s on the setup path to %s: %s, setup %.1f ps, hold through it %.1f ps" \
          [$inst getName] $name $master $setup $hold]
        puts $handle $line
        puts $line
        if {$setup >= $target} {
          break
        }
      }
    }
    set line [format "setup at %s: %.1f ps before, %.1f ps after" $name $before [hold_vt_slack $pin max]]
    puts $handle $line
    puts $line
  }
  puts $handle "Vt swaps for setup: $swaps"
  return $swaps
}
