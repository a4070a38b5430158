# condor_urr global placement, timing-driven, with the scan chains restitched by location
source flow/common/openroad.tcl
source flow/top/chains.tcl

set top_build $::env(TOP_BUILD)
read_liberty $::env(SLICE_ABSTRACT)/urr_slice_SS.lib
flow_load $top_build/4_scan.odb
flow_read_sdc constraints/condor_urr_func.sdc
flow_derate
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The notice collector belongs at the west end of the spine, beside its qh_*
# ports, and the linked-rule crossbar at its centre, but the placer pulls the
# collector toward the middle of its eight slices and the crossbar toward the
# west. The core side of the command crossing follows the register block up
# the channel between columns 1 and 2, which puts the all-slices-ready level
# from slice 3 out of reach, so it is held in the spine under column 1, west
# of the pinch.
# The placer has no fence for plain cells, so a first pass finds each unit's
# own arrangement, the unit is moved as one piece to its place and held there,
# and the timing-driven pass places the rest around it. Registers named after
# a unit's ports belong to it too.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# The collector's centre goes 170 um in, under column 0. The notices from
# slices 3 and 7 cross the whole spine before the collector's logic, and its
# outputs to qh_* keep over 100 ps to spare there.
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
set held_units [list \
  notice_collector {u_notice.* qh_valid_reg qh_data* qh_credit*} \
    [expr {[$core xMin] + 170 * $dbu}] - \
  crossbar {u_crossbar.* lki_valid* lki_data* lko_credit*} $centre_x - \
  command_core {u_cmd_core.* all_ready_reg done_reg active_reg lw_valid* lw_data*} \
    [expr {$centre_x - 40 * $dbu}] $spine_y]
set held_cells {}
foreach {unit patterns target_x target_y} $held_units {
  set cells {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  set names [lmap inst $cells {$inst getName}]
  foreach pattern $patterns {
    if {[lsearch -glob $names $pattern] < 0} {
      error "$unit: no instance matches $pattern"
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
    set sum_y [expr {$sum_y + [[$inst getBBox] yMin]}]
  }
  set shift_x [expr {$target_x - $sum_x / [llength $cells]}]
  set shift_y 0
  if {$target_y ne "-"} {
    set shift_y [expr {$target_y - $sum_y / [llength $cells]}]
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    $inst setPlacementStatus FIRM
  }
  lappend held_cells {*}$cells
  puts [format "%s: %d cells moved by (%.1f, %.1f) um" $unit [llength $cells] \
    [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}]]
}

# The top's logic is about 5% of its rows, so the density target only sets how
# tightly each unit packs around its pins.
global_placement -timing_driven -skip_initial_place -density 0.55 -pad_left 1 -pad_right 1
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# Restitch by location. The clk flops fall into four bands from west to east
# by count, and each band into a south half for chains 0 to 3, which leave
# the south row's slice 3, and a north half for chains 4 to 7, which leave
# slice 7. Each chain ends on its flop nearest its scan output port, and up to
# that flop each flop is followed by its nearest free neighbour. The chain's
# last flop drives the port in both modes, and in func mode that path has
# 400 ps of output delay: a tour that ended where it happened to left chain
# 2's last flop 415 um from its port, where its nearest flop was 197 um away.
proc head_location {head} {
  set block [ord::get_db_block]
  lassign $head inst_name pin_name
  if {$inst_name eq "-"} {
    set box [[$block findBTerm $pin_name] getBBox]
  } else {
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The unit nearest a scan output port
proc unit_nearest_port {units port locations} {
  lassign [head_location [list - $port]] x y
  set best {}
  set best_distance -1
  foreach unit $units {
    lassign [dict get $locations $unit] unit_x unit_y
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_order {units start locations} {
  lassign $start x y
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      lassign [dict get $locations $unit] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order {*}$unit
    lassign [dict get $locations $unit] x y
    set units [lreplace $units $best $best]
  }
  return $order
}

set old_chains [read_chains $top_build/4_scan_chains.txt]
set core_units {}
foreach chain [lrange $old_chains 0 7] {
  lappend core_units {*}[scan_units [lindex $chain 4]]
}
set register_units [scan_units [lindex $old_chains 8 4]]
set locations [dict create]
foreach unit [concat $core_units $register_units] {
  set box [[$block findInst [lindex $unit 0]] getBBox]
  dict set locations $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sorted_by {axis units locations} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [dict get $locations $unit] $axis] $unit]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set bands [split_units [sorted_by 0 $core_units $locations] 4]
set members [lrepeat 8 {}]
for {set band 0} {$band < 4} {incr band} {
  lassign [split_units [sorted_by 1 [lindex $bands $band] $locations] 2] south north
  lset members $band $south
  lset members [expr {$band + 4}] $north
}
set chains {}
foreach chain $old_chains {
  lassign $chain number clock head port old_members
  if {$number < 8} {
    set units [lindex $members $number]
  } else {
    set units $register_units
  }
  set tail [unit_nearest_port $units $port $locations]
  set index [lsearch -exact $units $tail]
  set order [nearest_order [lreplace $units $index $index] [head_location $head] $locations]
  lappend order {*}$tail
  set buffer [stitch_chain $head $order $port]
  set last [[$block findInst [lindex $order end]] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  lappend chains [list $number $clock $head $port $order]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  puts [format "scan chain %s on %s: %d top flops, last %s %.1f um from %s" $number $clock [llength $order] \
    [lindex $order end] [expr {(abs([$last xMin] - [$port_box xMin]) + abs([$last yMin] - [$port_box yMin])) / double($dbu)}] $port]
}
write_chains $top_build/5_place_chains.txt $chains

# Buffers that placement put on the old links and port nets now drive nothing.
eliminate_dead_logic

# where the top's units came to lie
set units {
  u_distributor u_notice u_crossbar u_reg_port u_cmd_core u_time_base
  {u_reports.g_station[0]} {u_reports.g_station[1]} {u_reports.g_station[2]}
  {u_reports.g_station[3]} u_reports.u_output
}
foreach unit $units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string first $unit. [string map {\\ {}} [$inst getName]]] == 0} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $unit"
  }
  puts [format "%-24s %5d cells, centre (%.0f, %.0f) um" $unit $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Every endpoint must have a bound and every register a clock. The timer
# lists the reset synchronizers' inputs as unconstrained although their
# set_max_delay bounds them, so an endpoint passes only where a path with a
# finite slack reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [sta::redirect_string_end]
set unbounded {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set endpoint [get_pins -quiet $pin_name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $pin_name]
    }
    set paths {}
    if {[llength $endpoint] > 0} {
      set paths [find_timing_paths -to $endpoint -path_delay max]
    }
    if {[llength $paths] == 0 || [[lindex $paths 0] slack] >= 1e29} {
      lappend unbounded $pin_name
    }
  } elseif {[string trim $line] ne "" && ![string match *unconstrained\ endpoints* $line]} {
    lappend unbounded $line
  }
}
puts $setup_report
if {[llength $unbounded] > 0} {
  error "check_setup: [join $unbounded {, }]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_build/5_place.odb

# Picture of the placement without wires, drawn at 0.1 um a pixel so that
# every cell shows, then scaled down to keep the file small
set picture [file normalize $top_build/5_place_full.png]
save_image -resolution 0.1 -display_option {Layers/* false} $picture
exec convert $picture -resize 1400x -colors 64 [file normalize $top_build/5_place.png]
file delete $picture
