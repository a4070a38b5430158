# Slice clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] channel_fences.tcl]
source [file join [file dirname [info script]] backend_procs.tcl]

set out_dir $::env(SLICE_BUILD)
set report_dir $out_dir/reports
flow_load $out_dir/6_repair.odb
flow_read_sdc $::env(SLICE_SDC)
flow_derate
set_routing_layers -signal $slice_min_layer-$slice_max_layer -clock $slice_clock_min_layer-$slice_max_layer

# The platform's clock wire estimate (51 ohm/um) is for the lower layers.
# The tree is routed on M4 to M6, so it is estimated with M5's RC.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Every output leaves through a buffer of its own. The scan chains are
# stitched after the ports were buffered, so the chains' last flops drive
# scan_out directly; each such port gets its buffer here, beside its pin.
set port_buffer BUFx2_ASAP7_75t_$asap7_primary_suffix
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] \
        && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  # The port's net keeps its name and the port, and the buffer drives it.
  # The old driver and any other loads move to a new inner net: a net left
  # with the port's name but off the port would be joined to the port again
  # by name in the written netlist.
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] output_[string map {[ _ ] {}} $name]]
  set bbox [$bterm getBBox]
  $buffer setLocation [$bbox xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  set inner_net [odb::dbNet_create $block [$buffer getName]_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  puts "buffer added at output $name"
}

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before the flops that read them. Their clock pins are left off while
# the tree is built and hung on its ungated leaves afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on the core clock"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

# tree from one Vt, the flops' own
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$asap7_primary_suffix
}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# A register left about 90 um from its leaf buffer read 75.5 ps of clock
# slew at TT after routing, against 60, with the leaf buffer at BUFx12.
source [file join [file dirname [info script]] .. common clock_leaves.tcl]
lassign [move_far_registers $block 40 [[ord::get_db] findMaster BUFx4_ASAP7_75t_$asap7_primary_suffix]] moved far_index
puts "registers far from their leaf: $moved moved, $far_index given a leaf buffer of their own"

# Port budgets follow the tree, so the constraints are read again with the
# clocks propagated and the inputs referred to the mean register arrival.
set ::clock_tree_built 1
flow_read_sdc $::env(SLICE_SDC)
flow_derate
estimate_parasitics -placement

# Nets of the ungated tree: from the clock port through tree buffers only,
# stopping at clock gates and registers.
set ungated {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# each net with the slow-corner arrival and place of its driver
set taps {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      lappend taps [list $net $arrival $x $y]
    }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# ungated net whose arrival comes closest to the mean arrival of the flops
# that take the SRAM's read data. Those flops are behind clock gates, so the
# SRAM cannot share their leaves. The first choice allows for the buffer
# and its input wire by estimate. Two more rounds measure the SRAM's
# arrival and aim the choice earlier or later by the error. Distance is
# charged as well, since a long input wire loads the tree net that it taps.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer BUFx4_ASAP7_75t_$asap7_primary_suffix
set sram_buffer_delay 30.0
set wire_delay_per_um 0.4
set distance_charge_per_um 0.3

proc closest_tap {x y aim} {
  global taps dbu wire_delay_per_um distance_charge_per_um
  set best {}
  set best_error {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set error [expr {abs($arrival + $wire_delay_per_um * $distance - $aim) + $distance_charge_per_um * $distance}]
    if {$best_error eq {} || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

set srams {}
set index 0
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  set readers {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set inst [$sink getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
        lappend readers [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {[llength $readers] == 0} {
    error "no flop takes the read data of [$sram getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]

  # the buffer stands one micron into the channel from the pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set sram_box [$sram getBBox]
  set side [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
  set buffer_x [expr {$pin_x + $side * $dbu}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clkbuf_$index]
  $buffer setLocation $buffer_x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clk_$index]
  $sram_net setSigType CLOCK
  set aim [expr {$target - $sram_buffer_delay}]
  [$buffer findITerm A] connect [closest_tap $buffer_x $pin_y $aim]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  lappend srams [list $sram $buffer $target $aim]
  incr index
}

for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set aimed {}
  foreach entry $srams {
    lassign $entry sram buffer target aim
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    set aim [expr {$aim - ($arrival - $target)}]
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    $input disconnect
    $input connect [closest_tap $x $y $aim]
    lappend aimed [list $sram $buffer $target $aim]
  }
  set srams $aimed
}

global_connect
join_channel_fences
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement

proc report_stage {handle label} {
  global flow_corners
  puts $handle "$label"
  foreach name $flow_corners {
    puts $handle [format "  %-3s worst setup %7.1f ps  total negative %9.1f ps  worst hold %7.1f ps" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name]]
  }
}
set handle [open $report_dir/8_cts_timing.rpt w]
report_stage $handle "after the clock tree"

# Setup first, then hold with a margin. Hold inside the slice reads 4 to 6 ps
# worse in flat timing with the top than alone, so the margin covers that
# and some of the change from estimated to extracted wires.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $slice_repair_utilization}]

# Every scan connection is a flop's output straight into its neighbour's SI,
# about 18 ps of hold slack at FF before skew, so most chain links take a
# hold cell. The platform bars the small HB delay cells with the other
# fractional drives. They are freed for this repair only, to keep the
# number of hold cells down.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_utilization [expr {100 * $slice_repair_utilization}]
set_dont_use $hold_cells
fix_hold_misses 10 HB1xp67_ASAP7_75t_R -placement

# hold cells and their legalisation cost a few ps of setup
join_channel_fences
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $slice_repair_utilization}]

join_channel_fences
detailed_placement -max_displacement {60 30}
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $handle "after repair and detailed placement"
close $handle

report_clock_skew -setup -digits 1 >> $report_dir/8_cts_timing.rpt
report_clock_skew -hold -digits 1 >> $report_dir/8_cts_timing.rpt
report_clock_latency -digits 1 >> $report_dir/8_cts_timing.rpt

# SRAM clock arrivals against the flops that read them, slow corner
set handle [open $report_dir/8_cts_timing.rpt a]
puts $handle [format "%-26s %8s %8s %s" sram target arrival fed_from]
foreach entry $srams {
  lassign $entry sram buffer target aim
  puts $handle [format "%-26s %8.1f %8.1f %s" [$sram getName] $target \
    [get_property [get_pins [$sram getName]/clk] arrival_max_rise] [[[$buffer findITerm A] getNet] getName]]
}
close $handle
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/8_cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_dir/8_cts_paths.rpt
report_design_area

write_db $out_dir/8_cts.odb
