# Slice Vt swaps on the routed database for outputs left short of setup

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SLICE_BUILD)
flow_load $out_dir/11_eco.odb
set ::clock_tree_built 1
flow_read_sdc $::env(SLICE_SDC)
flow_derate
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/11_eco.spef
}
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
global_route -end_incremental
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
puts "input buffers added: [llength $new_buffers]"

write_db $out_dir/11_vt.odb
