# Flat timing of condor_urr with every urr_slice in place, one mode and corner per session (sta)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set out_dir $::env(FLAT_OUT)
# the top's constraints are read as sign-off reads them
unset -nocomplain ::env(URR_FLOW)
file mkdir $out_dir
file delete -force $out_dir/summary.tsv $out_dir/ports.tsv

set start [clock seconds]
proc step {label} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::start}] $label]
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Run a script and return what it printed, or stop on an error
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $log
    error $message
  }
  return $log
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

foreach name {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SLICE_SPEF FLAT_TOP_SPEF FLAT_TOP_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

# Liberty of the corner
source flow/common/asap7.tcl
# the kit's Liberty has output-pin timing groups that OpenSTA flags by the hundred
suppress_msg 1212
foreach lib [asap7_liberty $corner] {
  read_liberty $lib
}

# Netlists
set log [captured {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design condor_urr
}]

step linked

# Tap cells have a layout view only, so the linker leaves them as black
# boxes. Any other unknown module or port is a fault of the netlists.
set black_boxes {}
foreach line [split [string trim $log] \n] {
  if {[regexp {^Warning 198: .* module (\S+) not found\.} $line -> module]
      && [string match TAPCELL_ASAP7_75t_* $module]} {
    lappend black_boxes $module
  } elseif {$line ne {}} {
    fail "link: $line"
  }
}

# Slice instances
set instances {}
foreach cell [get_cells -filter {ref_name == urr_slice} *] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
if {[llength $instances] != 8} {
  fail "expected 8 instances of urr_slice, found [llength $instances]: $instances"
}
if {[llength $instances] == 0} {
  error "no urr_slice instance in condor_urr"
}

# Port connections
#
# Every slice port needs a net on both sides, and the flat net through it
# exactly one driver.
set port_names {}
foreach pin [get_pins [lindex $instances 0]/*] {
  lappend port_names [$pin port_name]
}
set multiple_drivers {}
foreach instance $instances {
  foreach name $port_names {
    set pin [get_pins -quiet $instance/$name]
    if {$pin eq {}} {
      fail "$instance/$name: no such pin"
      continue
    }
    if {[$pin net] eq "NULL"} {
      fail "$instance/$name: not connected in condor_urr"
      continue
    }
    set inside [[$pin term] net]
    if {$inside eq "NULL" || [get_pins -quiet -of_objects $inside] eq {}} {
      fail "$instance/$name: not connected inside urr_slice"
    }
    set drivers {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend drivers [get_full_name $other]
      }
    }
    $pins finish
    if {[llength $drivers] != 1} {
      lappend multiple_drivers "$instance/$name ([llength $drivers] drivers: [join $drivers {, }])"
    }
  }
}
foreach item $multiple_drivers {
  fail "net through $item"
}
puts "ports: [llength $port_names] on each of [llength $instances] instances"

# Parasitics
#
# One slice SPEF serves every instance. A bad-input case may edit the list.
set spef_files [dict create {} $::env(FLAT_TOP_SPEF)]
foreach instance $instances {
  dict set spef_files $instance $::env(FLAT_SLICE_SPEF)
}
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne {}} {
  puts "applying $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}
dict for {instance file} $spef_files {
  if {$instance eq {}} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
step "parasitics read"
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set fh [open $out_dir/annotation.rpt w]
puts -nonewline $fh $annotation
close $fh

# Classify the drivers left without parasitics. A driver whose net reaches
# no load (clock-tree dummy loads, unused inputs) has no wire to annotate.
proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "annotation report names $name, which is no pin"
  }
  return $pin
}
proc has_load {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $pins finish
  return $found
}
set section {}
set expected [dict create]
set listed [dict create unannotated 0 partial 0]
set unloaded 0
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set expected unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set expected partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne {}} {
    dict incr listed $section
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[has_load [find_pin $name]]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    lappend partial "  $name"
  } elseif {[string trim $line] ne {}} {
    error "annotation report: cannot read line '$line'"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $expected $section] || [dict get $expected $section] != [dict get $listed $section]} {
    error "annotation report: the $section section is missing or its count does not match"
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] nets with loads have no parasitics, first: [lrange $unannotated 0 9]"
}
set partial_drivers [llength [lsearch -all -not $partial { *}]]
if {$partial_drivers > 0} {
  fail "$partial_drivers drivers have parasitics to only some of their loads: [lrange $partial 0 11]"
}

# Constraints of the top, after its tree
#
# The slice's constraint set is not read: the top's clock reaches the slice
# registers through the slice's own tree.
set ::clock_tree_built 1
set log [captured {read_sdc $::env(FLAT_TOP_SDC)}]
foreach line [split [string trim $log] \n] {
  if {$line ne {}} {
    fail "sdc: $line"
  }
}
set_propagated_clock [all_clocks]

# In shift mode the SDC holds scan_en at 1. OpenSTA then passes no rising
# edge through an ICG cell whose test enable is held at 1, and the second run
# left 8,579 registers of each slice and 5,820 of the top with no clock. The
# hold moves from the port to the scan flops' SE pins, so that shift paths
# stay selected, and each clock gate's test enable is left free: the gate then
# passes the clock, as it does in silicon with its test enable at 1.
if {$mode eq "shift"} {
  set scan_enable_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_enable_pins $pin
    }
  }
  if {[llength $scan_enable_pins] == 0} {
    fail "shift: no scan flop SE pins found"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enable_pins
  puts "shift: scan_en held at 1 on [llength $scan_enable_pins] scan flop SE pins, clock gates left free"
}
step "constraints read"

# The SRAM has a typical view only, so it gets 10% as in the slice constraints
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Whole design
sta::find_requireds
set summary [open $out_dir/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "checks\t$checks"
puts $summary "instances\t[join $instances { }]"
puts $summary "period_ps\t[ps [[sta::find_clock clk] period]]"
puts $summary "black_boxes\t[lsort -unique $black_boxes]"
puts $summary "unloaded_drivers\t$unloaded"
puts $summary "unannotated_nets\t[llength $unannotated]"
puts $summary "partial_drivers\t$partial_drivers"
foreach side {max min} check {setup hold} {
  puts $summary "${check}_worst_ps\t[format %.1f [sta::worst_slack -$side]]"
  puts $summary "${check}_total_ps\t[format %.1f [sta::total_negative_slack -$side]]"
  puts $summary "${check}_violations\t[sta::endpoint_violation_count $side]"
}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/paths_$check.rpt
}

step "timed"

# Clock arrivals
#
# The slice constraints count port delays from the clock arrival at the
# register nearest the mean, its late arrival for setup and its early
# arrival for hold. We take the mean of the late and of the early arrivals
# over each instance's registers. A register that no clock reaches is timed
# by nothing, so it is counted.
set groups [concat $instances top]
foreach group $groups {
  dict set arrivals $group {late {} early {}}
  dict set unclocked $group 0
}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq {}} {
    continue
  }
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni $instances} {
    set group top
  }
  set clocked 0
  foreach side {max min} name {late early} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      set clocked 1
      if {[lindex $key 0] eq "clk"} {
        lappend times $time
      }
    }
    if {$times ne {}} {
      dict with arrivals $group {
        lappend $name [tcl::mathfunc::$side {*}$times]
      }
    }
  }
  if {!$clocked} {
    dict incr unclocked $group
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach group $groups {
  set late [dict get $arrivals $group late]
  set early [dict get $arrivals $group early]
  if {[llength $late] == 0 || [llength $late] != [llength $early]} {
    error "$group: no clk arrival at its registers"
  }
  dict set means $group late [mean $late]
  dict set means $group early [mean $early]
  puts $summary "clock\t$group\t[llength $late]\t[ps [mean $early]]\t[ps [mean $late]]"
  puts $summary "unclocked\t$group\t[dict get $unclocked $group]"
  if {[dict get $unclocked $group] > 0} {
    fail "$group: [dict get $unclocked $group] registers get no clock arrival"
  }
}

# The slice pin has no timing node, so the clock is read at the cells that it
# feeds inside the slice.
foreach instance $instances {
  set times {}
  foreach pin [get_pins -of_objects [[[get_pins $instance/clk] term] net]] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival clk]} {
      lappend times {*}[dict values [dict get $arrival clk]]
    }
  }
  if {$times eq {}} {
    error "$instance/clk: no clock arrival"
  }
  puts $summary "clock_pin\t$instance\t[ps [mean $times]]"
}

# Port figures
#
# The slice pin itself has no timing node either. An input is read at the
# cells that its pin feeds inside the slice, and an output at the cell that
# drives its pin, so the short wire between pin and port buffer counts with
# the outside. Only paths launched by clk are taken.
proc clock_paths {pin side} {
  set paths {}
  foreach vertex [$pin vertices] {
    foreach rise_fall {rise fall} {
      set iterator [$vertex path_iterator $rise_fall $side]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {[regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] } [$path tag] -> clock] && $clock eq "clk"} {
          lappend paths $path
        }
      }
      $iterator finish
    }
  }
  return $paths
}

set ports [open $out_dir/ports.tsv w]
foreach instance $instances {
  foreach name $port_names {
    set pin [get_pins -quiet $instance/$name]
    if {$pin eq {} || [$pin net] eq "NULL"} {
      continue
    }
    set direction [get_property $pin direction]
    set inside [[$pin term] net]
    set cells {}
    if {$inside ne "NULL"} {
      foreach other [get_pins -quiet -of_objects $inside] {
        if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
          lappend cells $other
        }
      }
    }
    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      set status timed
      set value {}
      if {$cells eq {}} {
        set status unconnected
      } elseif {[sta::is_clock [lindex $cells 0]]} {
        set status clock
      } elseif {[sta::pin_sim_logic_value [lindex $cells 0]] in {0 1}} {
        set status constant
      } else {
        # A path that no endpoint constrains has an infinite required time.
        set values {}
        foreach cell $cells {
          foreach path [clock_paths $cell $side] {
            set time [expr {$direction eq "input" ? [$path arrival] : [$path required]}]
            if {abs($time) < 1e-6} {
              lappend values $time
            }
          }
        }
        if {$values eq {}} {
          set status untimed
        } elseif {$direction eq "input"} {
          set value [ps [tcl::mathfunc::$side {*}$values]]
        } else {
          # setup: the earliest required time binds, hold: the latest
          set value [ps [tcl::mathfunc::[dict get {max min min max} $side] {*}$values]]
        }
      }
      puts $ports [join [list $check $name $direction $instance $status $value] \t]
    }
  }
}
close $ports

step "ports measured"
puts $summary "runtime_s\t[expr {[clock seconds] - $start}]"
foreach message $failures {
  puts $summary "fail\t$message"
}
puts $summary "complete\t1"
close $summary
