# Hold misses that the last ECO round's route leaves, fixed by Vt swaps
#
# The second ECO round repairs hold on the first round's extracted wires,
# with the nets that it adds only estimated, and then routes those nets. In
# the clean build of 4e37af6 a clock group pad of that round came out later on
# its routed wire than estimated: the worst hold at FF went from +5.4 ps
# before that route to -0.7 ps on the final extraction, on the port path from
# rpt_ready to u_reports.u_output.count[1]_reg. Here, on the final extraction, the cells of the
# worst hold path to each endpoint under the target, from the endpoint back to
# where the path starts, take slower Vt flavours of the same footprint. A swap
# stays only if every setup path through the cell keeps setup_margin ps, its
# worst setup path neither starts nor ends at a slice pin, and, for a
# register, no path into it falls under the target. No wire moves.
#
# The finish asks for 8 ps at every corner: flat timing read the same
# rpt_ready path 4.5 ps worse than the top's own timing does (-5.2 against
# -0.7 ps), and a slice register's paths 2.8 ps worse than the slice alone.
#
# Slack is read from find_timing_paths, not from a pin's slack property,
# which can read stale between searches (port_budgets.tcl, hold_through).

proc hold_vt_slack {pin side} {
  set worst 1e9
  foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Worst setup slack through the pins, or -1e9 when that worst path starts or
# ends at a slice pin, whose share of the path the slice port budgets bound
proc hold_vt_setup_through {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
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
proc fix_hold_by_vt {target setup_margin handle} {
  set slower [dict create SL {L R} L {R} R {}]
  set swaps 0
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  puts $handle [format "hold under %.1f ps on the final extraction: %d endpoints" $target [llength $endpoints]]
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set before [hold_vt_slack $pin min]
    if {$before >= $target} {
      continue
    }
    set end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    set end_inst [sta::sta_to_db_inst [$pin instance]]
    set cells {}
    set sta_cells [dict create]
    foreach path_pin [[$end path] pins] {
      if {[$path_pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$path_pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "hold path to $name: no database instance for [get_full_name $path_pin]"
      }
      if {$inst eq $end_inst || $inst in $cells} {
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
      if {[hold_vt_slack $pin min] >= $target} {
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
      foreach option [dict get $slower $vt] {
        set input_hold [lmap input $data_inputs {hold_vt_slack $input min}]
        set endpoint_hold [hold_vt_slack $pin min]
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$option] 0]
        set setup [hold_vt_setup_through $outputs]
        set ok [expr {$setup >= $setup_margin && [hold_vt_slack $pin min] > $endpoint_hold}]
        foreach input $data_inputs was $input_hold {
          set now [hold_vt_slack $input min]
          if {$now < min($was, $target)} {
            set ok 0
          }
        }
        if {!$ok} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          break
        }
        set master ${base}_ASAP7_75t_$option
        incr swaps
        set line [format "  %s on the hold path to %s: %s, hold %.1f ps, setup through it %.1f ps" \
          [$inst getName] $name $master [hold_vt_slack $pin min] $setup]
        puts $handle $line
        puts $line
        if {[hold_vt_slack $pin min] >= $target} {
          break
        }
      }
    }
    set line [format "hold at %s: %.1f ps before, %.1f ps after" $name $before [hold_vt_slack $pin min]]
    puts $handle $line
    puts $line
  }
  puts $handle "Vt swaps for hold: $swaps"
  return $swaps
}
