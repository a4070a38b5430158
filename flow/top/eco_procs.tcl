# Procedures of the top's last ECO round

# Registers on a tree net that also feeds other branches get a leaf buffer of
# their own, so that the group padding can reach them. In the second pass,
# 17 registers of report station 3 and the report output hung on one leaf
# net beside another branch: no group held them, nothing padded them, and
# they sat 80 ps before the mean arrival at SS. Far registers' own leaf
# buffers (clk_far_*) on such a net move with the registers.
proc split_mixed_leaves {root_net master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set pending [list $root_net]
  set index 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clk_far_* [$inst getName]] && [$iterm isInputSignal]} {
        lappend registers $iterm
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        incr branches
      } elseif {[is_branch $iterm]} {
        lappend pending [[$inst findITerm Y] getNet]
        incr branches
      } elseif {[is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0 || $branches == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf
      $inst setDoNotTouch $held
    }
    $buffer setDoNotTouch 1
    puts "[$net getName]: [llength $registers] registers beside $branches branches moved onto $name"
    incr index
  }
  return $index
}

# Buffers too weak for the wires they drive. A repair buffer beside a slice
# can drive a wire across the slice, where no cell can stand: in the second
# pass two BUFx2 drove wires over slice 4, one of 21 fF, with 305 and 333 ps
# of slew at SS on the next pins. Each buffer whose loads see more than
# SLEW_LIMIT ps takes the drive DRIVE ("12f") of its own Vt, unless it is as
# strong already. The slews are the worst over the corners loaded, on the
# parasitics loaded, extracted or from global route.
proc upsize_weak_buffers {slew_limit drive handle} {
  set count 0
  foreach cell [get_cells -quiet -filter "ref_name =~ BUFx*"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $slew_limit || $size >= [string trimright $drive f]} {
      continue
    }
    set new_master BUFx${drive}_ASAP7_75t_$vt
    replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
    puts $handle [format "  %s: %s to %s, %.1f ps of slew at its loads" [$inst getName] $master $new_master $worst]
    incr count
  }
  return $count
}

# A buffer already at the strongest drive can still see more than the limit
# at a load at the end of a long detour (wire19421 into wire19427 on the
# reset spine, 440 ps against 320 at the first two-round finish). A buffer
# of the same drive goes halfway along the wire to that load.
proc split_long_wires {slew_limit handle} {
  set count 0
  foreach cell [get_cells -quiet -filter "ref_name =~ BUFx*"] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^BUFx(12f|16f)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {$slew <= $slew_limit} {
        continue
      }
      set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [$inst getLocation] x0 y0
      lassign [$load_inst getLocation] x1 y1
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -load_pins $load -buffer_name long_wire -net_name long_wire_net
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
      set new_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      $new_inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $new_inst setPlacementStatus PLACED
      puts $handle [format "  %s -> %s: %.1f ps of slew, %s placed halfway" [$inst getName] \
        [get_full_name $load] $slew [$new_inst getName]]
      incr count
    }
  }
  return $count
}

# Only new, resized and moved cells may move, so the rest keeps its wires.
# BEFORE holds each instance's master and location at the start of the round.
# The cells that move keep a site clear on each side, as in the slice's ECO,
# where a new cell against a flop left the flop's SE pin without access
# points (DRT-1231).
proc place_changed_cells {before} {
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] && \
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $inst
    }
  }
  # set_placement_padding -instances takes names as patterns, which the
  # escaped brackets of these names defeat; it sets each one so
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement -max_displacement {60 30}
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $moving]
}

# global_connect passes over an instance marked do not touch, and the clock
# pads that the ECO adds are so marked: in the second pass 98 of their supply
# pins were left on no net. The mark is lifted for the connection.
proc connect_supplies {} {
  set held_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts $inst
    }
  }
  global_connect
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
}

# The buffers that a port's net passes through, in order, while each net has
# one load and that load is a buffer
proc port_buffer_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Scan inputs 0 to 7 enter on the north edge above the channel between
# slices 4 and 5 and run down it to the spine. In the second pass the repair
# had put three buffers of scan_in[5]'s chain on the strip between slice 4
# and the die edge, 60 um west of the channel, so that one wire crossed the
# slice to the spine: 148 ps on that stage at SS, 60 ps short of setup. A
# buffer of a port's chain that stands on the strip beyond a slice moves
# into the channel beside the port, spaced evenly between the port and the
# next buffer of the chain that stays; the detailed placement of the round
# then finds it a site. Returns the number of buffers moved.
proc move_chain_into_channel {port handle} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set port_box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set north [expr {$port_y > $middle_y}]
  # the slices of the port's row, and the channel between them under the port
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "urr_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 > $middle_y) == $north} {
      lappend row $box
    }
  }
  set left ""
  set right ""
  foreach box $row {
    if {[$box xMax] <= $port_x && ($left eq "" || [$box xMax] > $left)} {
      set left [$box xMax]
    }
    if {[$box xMin] >= $port_x && ($right eq "" || [$box xMin] < $right)} {
      set right [$box xMin]
    }
  }
  if {$left eq "" || $right eq ""} {
    error "$port stands over no channel"
  }
  set channel_x [expr {($left + $right) / 2}]
  # buffers on the strip between a slice of the row and the die edge, away
  # from the port, up to the first buffer of the chain that stays
  set moved {}
  set next_y ""
  foreach inst [port_buffer_chain $port] {
    lassign [$inst getLocation] x y
    set beyond 0
    foreach box $row {
      set outside [expr {$north ? $y > [$box yMax] : $y < [$box yMin]}]
      if {$outside && $x > [$box xMin] && $x < [$box xMax] && abs($x - $port_x) > 20 * $dbu} {
        set beyond 1
      }
    }
    if {$beyond} {
      lappend moved $inst
    } elseif {[llength $moved] > 0} {
      set next_y $y
      break
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }
  if {$next_y eq ""} {
    error "$port: its chain ends on the strip beyond a slice"
  }
  set step [expr {($port_y - $next_y) / ([llength $moved] + 1)}]
  set index 1
  foreach inst $moved {
    lassign [$inst getLocation] x y
    set new_y [expr {$port_y - $index * $step}]
    $inst setLocation $channel_x $new_y
    puts $handle [format "  %s %s: (%.1f, %.1f) to (%.1f, %.1f) um" $port [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($channel_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    incr index
  }
  return [llength $moved]
}

# Hold of paths that a slice launches, with a margin of their own. The
# top's timing reads a slice through its timing view; flat timing, with the
# slice netlist and its wires in all eight places, reads these paths worse
# than the view does. After the fourth round it put 40 endpoints (slice report
# outputs into report station 3) at -3.7 ps at FF where the top's own timing
# read +7.1 ps or more, about 11 ps too good; after the fifth it put 35
# endpoints (slice 0 and 1 report outputs into report station 1) at up to
# -7.2 ps at SS where the view read +12.1 ps, 19 to 20 ps too good on every
# slice-launched endpoint of the 120 worst. MARGINS gives a margin for each
# scene (corner). An endpoint whose worst hold path in a scene starts at a
# slice and misses that scene's margin gets a delay cell in front of it,
# while its setup slack keeps SETUP_RESERVE, for up to ROUNDS rounds. Returns
# the number of cells added.
proc slice_launched_hold_short {pin margins} {
  foreach {scene margin} $margins {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
    if {$path eq ""} {
      continue
    }
    if {![string match u_slice* [get_full_name [get_property $path startpoint]]]} {
      continue
    }
    if {[get_property $path slack] < $margin} {
      return 1
    }
  }
  return 0
}

proc pad_slice_launched_hold {margins cell setup_reserve {rounds 3}} {
  set widest 0
  foreach {scene margin} $margins {
    set widest [expr {max($widest, $margin)}]
  }
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set misses {}
    foreach pin [sta::endpoints] {
      if {[$pin is_top_level_port] || [get_property $pin slack_min] >= $widest} {
        continue
      }
      if {![slice_launched_hold_short $pin $margins]} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_reserve} {
        puts "slice-launched hold miss left for setup: [get_full_name $pin]"
        continue
      }
      lappend misses $pin
    }
    if {[llength $misses] == 0} {
      break
    }
    foreach pin $misses {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name slice_hold_delay \
        -net_name slice_hold_delay_net
      incr count
    }
  }
  return $count
}

# The extra hold margin of paths that a slice launches, one value a corner,
# over the margin of the repair that asks. It stands for the error of the
# slice's timing view, so it is 0 once the view is right. It is set in one
# place, TOP_SLICE_HOLD_EXTRA in flow/top/backend.mk, and reaches the
# session as SLICE_HOLD_EXTRA ("SS 0 FF 0"). Before the view was corrected,
# flat timing found it about 20 ps optimistic at SS and 11 ps at FF on these
# paths (runs/2026-12-26-eco-round6.rst).
proc slice_hold_extra {} {
  set extra {SS 0 FF 0}
  if {[info exists ::env(SLICE_HOLD_EXTRA)] && [string trim $::env(SLICE_HOLD_EXTRA)] ne ""} {
    set extra $::env(SLICE_HOLD_EXTRA)
  }
  if {[llength $extra] % 2 != 0} {
    error "SLICE_HOLD_EXTRA wants corner and ps pairs, got '$extra'"
  }
  return $extra
}

# Setup, slew and hold repair shared by the global-route stage and the ECO
# rounds: setup to SETUP_MARGIN, hold to HOLD_MARGIN with the small HB cells
# freed for it alone, delay cells where repair_timing leaves a miss, then
# the slice-launched paths to HOLD_MARGIN plus their extra, and hold cells
# made smaller where they cost setup. Writes the counts to HANDLE.
proc repair_margins {setup_margin hold_margin handle} {
  global asap7_primary_suffix
  set delay_cell HB1xp67_ASAP7_75t_$asap7_primary_suffix
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  set misses [fix_hold_misses $hold_margin $delay_cell ""]
  puts $handle "setup margin $setup_margin ps, hold margin $hold_margin ps, delay cells on hold misses $misses"
  set margins {}
  set any 0
  foreach {corner extra} [slice_hold_extra] {
    lappend margins $corner [expr {$hold_margin + $extra}]
    if {$extra > 0} {
      set any 1
    }
  }
  if {$any} {
    set padded [pad_slice_launched_hold $margins $delay_cell 40]
    puts $handle "delay cells on slice-launched hold paths under $margins ps: $padded"
  } else {
    puts $handle "no extra hold margin on slice-launched paths (SLICE_HOLD_EXTRA [slice_hold_extra])"
  }
  trim_hold_cells 40 $hold_margin
  flush $handle
}

# Instances and signal and clock nets as they stand, to find what an edit
# touches: a dict of instance name to master and location, and one of net
# name to its sorted pins.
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

proc snapshot_insts {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

proc snapshot_nets {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Signal and clock nets whose pins changed, or one of whose cells is new,
# moved or took another master since the snapshots
proc changed_nets {before pins_before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $before $inst_name]} {
          set touched 1
          break
        }
        set inst [$iterm getInst]
        if {[dict get $before $inst_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend changed $net
    }
  }
  return $changed
}

# Worst path of each endpoint with under 100 ps of slack, for setup at SS
# and hold at SS and FF, one line each: kind, scene, endpoint, slack, the
# clock arrival at the endpoint's register (or -), and whether the data
# path or its launch clock runs through a net in TOUCHED (a dict of names).
# Comparing two such files around a route shows how far the route moved the
# paths that it did not touch.
proc dump_endpoint_slacks {file touched} {
  set clock_pins [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$clock_pin instance]] $clock_pin
  }
  set out [open $file w]
  foreach {kind scene} {max SS min SS min FF} {
    foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 100] {
      set pin [$path_end pin]
      set through 0
      foreach path_pin [[$path_end path] pins] {
        set net [$path_pin net]
        if {$net ne "NULL" && $net ne "" && [dict exists $touched [get_full_name $net]]} {
          set through 1
          break
        }
      }
      set arrival -
      if {![$pin is_top_level_port]} {
        set cell_name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $cell_name]} {
          set arrivals [::clock_arrival::at_vertex [lindex [[dict get $clock_pins $cell_name] vertices] 0] rise]
          foreach clock [dict keys $arrivals] {
            if {[dict exists $arrivals $clock $scene]} {
              set arrival [format %.2f [expr {1e12 * [dict get $arrivals $clock $scene]}]]
            }
          }
        }
      }
      puts $out [format "%s %s %s %.2f %s %d" $kind $scene [get_full_name $pin] \
        [get_property $path_end slack] $arrival $through]
    }
  }
  close $out
}
