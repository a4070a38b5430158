# condor_urr finish: filler, the final database, DEF and netlist, and timing on extracted wires
source flow/top/backend.tcl

flow_load $top_build/11_eco2.odb

# Plain filler in every flavour in use, since the placer matches each gap's
# Vt implant. Decap placed after routing could break spacing to the wires.
set fillers {}
foreach vt $asap7_vts {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[dict get $asap7_vt_suffix $vt]
  }
}
filler_placement $fillers
# global_connect passes over an instance marked do not touch, and the clock
# pads that the ECO adds are so marked: in the second pass 98 of their supply
# pins were left on no net. The mark is lifted for the connection.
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
check_placement -verbose

# The extraction ran on 11_eco2.odb in a session of its own, since it drops
# the router's patches from the database, and the fill adds no wire. The
# timer needs the SPEF: read without it, every wire counted as zero and the
# clock arrivals came out 200 ps early.
foreach corner $flow_corners {
  read_spef -corner $corner $top_build/final.spef
}
read_constraints

set handle [open $top_build/12_finish_timing.rpt w]

# The top's timing through the slice views sees only whole paths, so a path
# can pass with the top's share over the slice port budget (u_slice1/rpt_valid
# 13.2 ps over in the seventh flat run, with 196 ps of setup to spare). Those
# shares get faster cells here, 8 ps inside the budget, since this estimate
# read up to 3.5 ps off the flat figures on inputs, and flat timing read
# outputs up to 7.2 ps over it on run D's layouts once the wire from the pin
# counts twice (port_budgets.tcl).
source flow/top/port_budgets.tcl
meet_port_budgets 8.0 5.0 $handle

# setup left under 10 ps by the last ECO round's route (setup_vt.tcl), with
# 8 ps of hold kept through each swapped cell, then hold left under 8 ps
# (hold_vt.tcl), with 10 ps of setup kept
source flow/top/hold_vt.tcl
source flow/top/setup_vt.tcl
fix_setup_by_vt 10.0 8.0 $handle
fix_hold_by_vt 8.0 10.0 $handle

# the slice ports' hold shares as they stand after the swaps, written only
meet_port_hold_budgets {SS FF} 12.0 30.0 {} $handle 0

write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells $fillers $top_build/final.v

report_stage $handle "extracted, top level with the slice views"
report_latencies $handle

# spread of the clock arrivals at the top's registers and the slice pins
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
puts $handle [format "%-6s %-10s %8s %8s %8s" corner sinks earliest mean latest]
foreach corner $flow_corners {
  set times {}
  dict for {pin corners} $registers {
    lappend times [expr {1e12 * [dict get $corners $corner]}]
  }
  set pins {}
  foreach pin [get_pins u_slice*/clk] {
    lappend pins [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]}]
  }
  foreach {label values} [list "top regs" $times "slice pins" $pins] {
    set values [lsort -real $values]
    puts $handle [format "%-6s %-10s %8.1f %8.1f %8.1f" $corner $label [lindex $values 0] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
}

# Slew at the clock pins of registers, clock gates and slices, per corner.
# The limit of 60 ps holds at TT.
set clock_pins [concat [all_registers -clock_pins] [get_pins u_slice*/clk]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_pins [sta::find_pin [$inst getName]/CLK]
  }
}
set clock_pins [lsort -unique $clock_pins]
puts $handle [format "%-6s %8s %8s  %s" corner pins "over 60" "worst clock pin slew"]
foreach corner $flow_corners {
  set scenes [sta::find_scenes $corner]
  set worst 0.0
  set worst_pin {}
  set over 0
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], \
      [$vertex slew_scenes_string fall $scenes max 0 3])}]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $handle [format "%-6s %8d %8d  %.1f ps at %s" $corner [llength $clock_pins] $over $worst $worst_pin]
}

# Registers on the functional port paths, against the mean arrival of
# their clock's registers
set port_registers [dict create]
foreach {clock inputs outputs} {
  clk {ev0_valid ev0_data* ev1_valid ev1_data* tb_tick rpt_ready} {ev0_ready ev1_ready qh_valid qh_data* rpt_valid rpt_last rpt_data*}
  reg_clk {reg_req reg_we reg_addr* reg_wdata*} {reg_ack reg_rdata*}
} {
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set port_registers $clock [get_full_name $cell] 1
    }
  }
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts $handle [format "%-8s %-6s %8s %10s %10s %10s" clock corner registers mean "port regs" "worst off"]
foreach clock {clk reg_clk} {
  foreach corner $flow_corners {
    set all {}
    set ports {}
    dict for {pin corners} [dict get $latencies $clock] {
      set time [expr {1e12 * [dict get $corners $corner]}]
      lappend all $time
      if {[dict exists $port_registers $clock [get_full_name [$pin instance]]]} {
        lappend ports $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst 0.0
    foreach time $ports {
      set worst [expr {max($worst, abs($time - $mean))}]
    }
    puts $handle [format "%-8s %-6s %8d %10.1f %10d %10.1f" $clock $corner [llength $all] $mean [llength $ports] $worst]
  }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_build/12_finish_checks.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $top_build/12_finish_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $top_build/12_finish_paths.rpt
