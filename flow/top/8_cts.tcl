# condor_urr clock tree with the slice branch set against the slice's own tree, then setup and hold repair
source flow/top/backend.tcl

set report_file $top_build/8_cts_timing.rpt
flow_load $top_build/6_repair.odb
flow_read_sdc constraints/condor_urr_func.sdc
flow_derate
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate (51 ohm/um) is for the lower layers.
# The tree is routed on M4 to M7, so it is estimated with M5's RC.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# The tree builder put the slices on one tree with the clock gates and
# padded the registers' tree to the slices' insertion delay, which left 600
# ps of skew among the top's registers. The slice pins are left off while
# the top's tree is built and get a branch of their own afterwards.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "urr_slice"} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on the core clock"
    }
    $pin disconnect
    lappend slice_pins $pin
  }
}
if {[llength $slice_pins] != 8} {
  error "expected 8 slice clock pins, found [llength $slice_pins]"
}

# Tree from the slice's own buffers, so that both levels track over the
# corners. The tree builder gives the clock gates a tree of their own and
# pads the ungated registers to match it. With its stock clustering (4 gates
# within 460 um) the top's mean arrival at SS was 722 ps, and with groups of
# up to 16 gates within 60 um it was 576 ps, on 1,100 tree buffers instead
# of 1,500. Register clusters are held to 40 um, since clusters sized by
# load alone ran leaf wires of up to 150 um.
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$asap7_primary_suffix
}
set root_buffer [lindex $clock_buffers end]
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 60 \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
detailed_placement

# Buffer at (x, y) um on net, driving loads from a net of its own
set buffer_master [[ord::get_db] findMaster $root_buffer]
proc clock_buffer {name x y net loads {master {}}} {
  global block dbu buffer_master
  if {$master eq {}} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $output
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Even so, a few registers sit 100 to 160 um from their leaf buffer (one
# station's output registers among the next station's), and their clock
# pins read up to 190 ps of slew; left on the long wire, station 1's
# out_data[121] read 127 ps at TT after routing, against 60.
source flow/top/clock_groups.tcl
lassign [move_far_registers $block 40 [[ord::get_db] findMaster BUFx4_ASAP7_75t_$asap7_primary_suffix]] moved far_index
puts "registers far from their leaf: $moved moved, $far_index given a leaf buffer of their own"

# The tree builder balances each clock gate by its own estimate of the
# tree behind it, and the mean arrivals of the top's register groups at SS
# spread from 531 to 696 ps, with neighbouring report stations 130 ps
# apart after routing and their hold misses at FF. A group is a clock gate
# with its tree, or a leaf buffer that drives registers only, and each
# group gets a chain of BUFx4 ahead of its gate or leaf buffer. A pad
# ahead of a buffer that drives registers beside a further branch would
# move the groups behind that branch as well, and padding such nets made
# the target run away, so their registers are left as they are.
set groups [clock_groups $clock_net]

set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$asap7_primary_suffix]
set pad_counts [lrepeat [llength $groups] 0]
set pad_insts [lrepeat [llength $groups] {}]
proc pad_group {index count} {
  global groups pad_counts pad_insts pad_master block dbu
  lassign [lindex $groups $index] pin net
  $pin disconnect
  $pin connect $net
  foreach inst [lindex $pad_insts $index] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  lassign [$pin getAvgXY] found x y
  set insts {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set name clk_group${index}_pad$stage
    set net [clock_buffer $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net \
      [expr {$stage == $count ? [list $pin] : {}}] $pad_master]
    lappend insts [$block findInst $name]
  }
  lset pad_counts $index $count
  lset pad_insts $index $insts
}

# Pads go on until every group lies within half a pad of the latest group
# that has none. Pads load the tree above them and move the unpadded
# groups too, so the target is measured again each round. A pad count
# seen before ends the loop, since a group at the edge of the band can
# gain and lose a pad in turn.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_delay 24.0
set pad_tolerance 12.0
set seen {}
set last_means {}
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  set means {}
  foreach group $groups {
    lappend means [group_mean [lindex $group 2]]
  }
  set group_target 0.0
  foreach mean $means count $pad_counts {
    if {$count == 0} {
      set group_target [expr {max($group_target, $mean)}]
    }
  }

  # delay of one pad, from the groups whose padding changed last round
  if {$last_means ne {}} {
    set delays {}
    foreach mean $means last $last_means count $pad_counts before $last_counts {
      if {$count != $before} {
        lappend delays [expr {($mean - $last) / ($count - $before)}]
      }
    }
    if {[llength $delays] > 0} {
      set pad_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }
  }

  set changes {}
  set index 0
  foreach mean $means count $pad_counts {
    set error [expr {$group_target - $mean}]
    set steps [expr {max(1, int(round(abs($error) / $pad_delay)))}]
    if {$error > $pad_tolerance} {
      lappend changes $index [expr {$count + $steps}]
    } elseif {$error < -$pad_tolerance && $count > 0} {
      lappend changes $index [expr {max(0, $count - $steps)}]
    }
    incr index
  }
  set sorted [lsort -real $means]
  puts [format "group round %d: target %.1f ps, means %.1f to %.1f ps, %d groups to change, pad %.1f ps, %d pads" \
    $round $group_target [lindex $sorted 0] [lindex $sorted end] [expr {[llength $changes] / 2}] $pad_delay \
    [tcl::mathop::+ {*}$pad_counts]]
  lappend seen $pad_counts
  if {[llength $changes] == 0} {
    break
  }
  set last_means $means
  set last_counts $pad_counts
  foreach {index count} $changes {
    lset pad_counts $index $count
  }
  if {[lsearch -exact $seen $pad_counts] >= 0 || $round == 5} {
    set pad_counts $last_counts
    break
  }
  foreach {index count} $changes {
    pad_group $index $count
  }
  detailed_placement
  estimate_parasitics -placement
}
set group_spread [list [lindex $sorted 0] [lindex $sorted end]]

# Root buffer on the first row beside the clock pin, in the free area south
# of slice 2. Without it the pin's driver would run the trunk's first wire.
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set first_row_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set trunk_net [clock_buffer clk_root $port_x $first_row_y $clock_net [loads_of $clock_net]]

# The trunk runs from the root up to the first net that fans out.
while {1} {
  set loads [loads_of $trunk_net]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set trunk_net [[$inst findITerm Y] getNet]
}
lassign [[$trunk_net getFirstOutput] getAvgXY] found trunk_x trunk_y
set trunk_x [expr {$trunk_x / double($dbu)}]
set trunk_y [expr {$trunk_y / double($dbu)}]
set register_loads [loads_of $trunk_net]
puts [format "trunk ends on %s at (%.1f, %.1f) um with %d loads" [$trunk_net getName] \
  $trunk_x $trunk_y [llength $register_loads]]

# Slice branch: an H-tree of its own from the top of the trunk. Its centre
# lies midway between columns 0 and 3 on the spine's centre line, each half
# splits between its two columns, and each column buffer feeds the south and
# the north slice. The legs are equal by construction, apart from slice 2,
# whose pin stands 50 um nearer the centre line.
set spine_y 0.0
set columns [dict create]
foreach pin $slice_pins {
  lassign [$pin getAvgXY] found x y
  set spine_y [expr {$spine_y + $y / 8.0 / $dbu}]
  dict lappend columns [expr {$x / double($dbu)}] $pin
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "slice clock pins in [llength $column_xs] columns, expected 4"
}
set half_xs [list \
  [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] \
  [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
set centre_x [expr {([lindex $half_xs 0] + [lindex $half_xs 1]) / 2}]

# Each leg is a chain of buffers at most 125 um apart, run along the spine
# or, for the first leg, up out of the channel and then along. Legs of equal
# length get equal chains.
set leg_step 125.0
proc branch_leg {name from_x from_y to_x to_y net loads {first along} {last_master {}}} {
  global leg_step
  set along [expr {abs($to_x - $from_x)}]
  set across [expr {abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil(($along + $across) / $leg_step)))}]
  set step_x [expr {$to_x > $from_x ? 1 : -1}]
  set step_y [expr {$to_y > $from_y ? 1 : -1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {($along + $across) * $stage / $stages}]
    if {$first eq "across"} {
      set y [expr {$from_y + $step_y * min($distance, $across)}]
      set x [expr {$from_x + $step_x * max(0, $distance - $across)}]
    } else {
      set x [expr {$from_x + $step_x * min($distance, $along)}]
      set y [expr {$from_y + $step_y * max(0, $distance - $along)}]
    }
    set label [expr {$stage == $stages ? $name : "${name}_$stage"}]
    set net [clock_buffer $label $x $y $net [expr {$stage == $stages ? $loads : {}}] \
      [expr {$stage == $stages ? $last_master : {}}]]
  }
  return $net
}
# Each column buffer drives the wires to two slice pins, north and south.
# As BUFx12 it gave those pins over 55 ps of slew at SS on the extracted
# wires, and every first ECO round on record took all four to BUFx16f, so
# that round had to route the four column trunks again. The tree is built
# with BUFx16f there.
set column_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$asap7_primary_suffix]
set branch_net [clock_buffer clk_slices_root $trunk_x $trunk_y $trunk_net {}]
set branch_root [$block findInst clk_slices_root]
set centre_net [branch_leg clk_slices_centre $trunk_x $trunk_y $centre_x $spine_y $branch_net {} across]
foreach half {0 1} {
  set half_x [lindex $half_xs $half]
  set half_net [branch_leg clk_slices_half$half $centre_x $spine_y $half_x $spine_y $centre_net {}]
  foreach column [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set index [lsearch -exact $column_xs $column]
    branch_leg clk_slices_column$index $half_x $spine_y $column $spine_y $half_net \
      [dict get $columns $column] along $column_master
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Balance at SS. The registers must be later than the slice pins by the
# slice's insertion delay, so a chain of buffers goes ahead of whichever
# side is early: ahead of the top's trees at the end of the trunk for a
# positive count, ahead of the slice branch for a negative one. Each round
# rebuilds the chain from the last measured error and the delay of one
# buffer, taken as 25 ps until a round has measured it.
set padding {}
proc set_padding {count} {
  global padding trunk_net register_loads branch_root trunk_x trunk_y block
  foreach load [concat $register_loads [list [$branch_root findITerm A]]] {
    $load disconnect
    $load connect $trunk_net
  }
  foreach inst $padding {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set padding {}
  set loads [expr {$count > 0 ? $register_loads : [list [$branch_root findITerm A]]}]
  set net $trunk_net
  for {set index 1} {$index <= abs($count)} {incr index} {
    set net [clock_buffer clk_padding_$index $trunk_x $trunk_y $net \
      [expr {$index == abs($count) ? $loads : {}}]]
    lappend padding [$block findInst clk_padding_$index]
  }
}

set_propagated_clock [all_clocks]
set count 0
set unit 25.0
set last {}
for {set round 0} {$round < 5} {incr round} {
  set means [clock_means SS]
  set gap [expr {[dict get $means SS registers] - [dict get $means SS pins]}]
  set error [expr {[dict get $insertion SS] - $gap}]
  if {$last ne {} && $count != [lindex $last 0]} {
    set unit [expr {abs(($gap - [lindex $last 1]) / ($count - [lindex $last 0]))}]
  }
  puts [format "balance round %d: padding %d, registers %.1f ps, pins %.1f ps, error %.1f ps" \
    $round $count [dict get $means SS registers] [dict get $means SS pins] $error]
  if {abs($error) <= $unit / 2 || $round == 4} {
    break
  }
  set last [list $count $gap]
  incr count [expr {int(round($error / $unit))}]
  set_padding $count
  detailed_placement
  estimate_parasitics -placement
}
if {abs($error) > $unit / 2} {
  error [format "slice branch not balanced: %.1f ps off at SS" $error]
}

# Timing repair swapped tree buffers to SLVT, which took 46 ps off the top's
# registers after the balance, so the tree is held as built. Supplies go on
# first, since global_connect skips an instance marked do not touch.
global_connect
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
  }
}

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated and the inputs referred to the mean register arrival.
read_constraints
estimate_parasitics -placement

set handle [open $report_file w]
report_stage $handle "after the clock tree"

# Setup first, then hold with a margin for the change from estimated to
# routed wires. The small HB delay cells, barred with the other fractional
# drives, are freed for the hold repair only, to keep the number of hold
# cells down on the scan links.
repair_design
repair_timing -setup -repair_tns 100
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage $handle "after repair and detailed placement"

report_latencies $handle
puts $handle "padding buffers [expr {abs($count)}] ahead of the [expr {$count > 0 ? {top's trees} : {slice branch}}]"
puts $handle [format "%d register groups, %d group pads, group means %.1f to %.1f ps at SS before the trunk padding" \
  [llength $groups] [tcl::mathop::+ {*}$pad_counts] {*}$group_spread]
close $handle

report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $top_build/8_cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $top_build/8_cts_paths.rpt
report_design_area

write_db $top_build/8_cts.odb
