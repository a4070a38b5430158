# Slice timing at the slice pins, in the top timed with the slice views or flat (sta)
#
# One session times condor_urr at one corner in func mode, either with every
# urr_slice as its timing view (VIEW_CHECK_KIND view) or flat, with the
# slice's netlist and SPEF in each instance as scripts/flat_timing times it
# (VIEW_CHECK_KIND flat). It writes pins.tsv: for every slice port of every
# instance, the figures that the slice's side of the boundary sets, early and
# late, for paths of clk:
#
#   output  the arrival of the paths that the slice launches, at the cells
#           that the port's net reaches outside the slice (the same cells in
#           both kinds, so that the slice's own wire to its pin counts on the
#           slice's side); a net that reaches only other slices is read at
#           their pins (view) or at the cells behind them (flat)
#   input   the worst slack of the paths that the slice captures through
#           the pin of the view, or through the cells that the pin feeds
#           inside the flat slice. The top alone sets the arrival there, so a
#           difference in slack is one in the required time at the pin.
#           (The required time read at a cell inside the flat slice, by the
#           path tags as scripts/flat_timing reads it, came out up to 60 ps
#           from the required time of the worst path through that cell.)
#
# Early is the earliest arrival of hold paths or the worst hold slack, late
# the latest arrival of setup paths or the worst setup slack. scripts/view_check/compare.tcl compares the two kinds.

set kind $::env(VIEW_CHECK_KIND)
set corner $::env(VIEW_CHECK_CORNER)
set out_dir $::env(VIEW_CHECK_OUT)
# the top's constraints are read as sign-off reads them
unset -nocomplain ::env(URR_FLOW)
file mkdir $out_dir
file delete -force $out_dir/pins.tsv $out_dir/summary.tsv

set start [clock seconds]
proc step {label} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::start}] $label]
}

proc need {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# A bad-input case may change the inputs here (view_lib, the slice's view)
set view_lib {}
if {$kind eq "view"} {
  set view_lib [need VIEW_CHECK_LIB]
}
if {[info exists ::env(VIEW_CHECK_CASE)] && $::env(VIEW_CHECK_CASE) ne {}} {
  puts "applying $::env(VIEW_CHECK_CASE)"
  source $::env(VIEW_CHECK_CASE)
}

# Liberty of the corner, and in a view session the slice's view
source flow/common/asap7.tcl
suppress_msg 1212
foreach lib [asap7_liberty $corner] {
  read_liberty $lib
}
if {$kind eq "view"} {
  puts "view: $view_lib"
  read_liberty $view_lib
} elseif {$kind eq "flat"} {
  read_verilog [need VIEW_CHECK_SLICE_NETLIST]
} else {
  error "VIEW_CHECK_KIND must be view or flat, not $kind"
}
read_verilog [need VIEW_CHECK_TOP_NETLIST]
link_design condor_urr
step linked

set instances {}
foreach cell [get_cells -filter {ref_name == urr_slice} *] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
if {[llength $instances] != 8} {
  error "expected 8 instances of urr_slice, found [llength $instances]"
}

# Parasitics: the top's, and in a flat session the slice's in each instance
read_spef [need VIEW_CHECK_TOP_SPEF]
if {$kind eq "flat"} {
  set slice_spef [need VIEW_CHECK_SLICE_SPEF]
  foreach instance $instances {
    read_spef -path $instance $slice_spef
  }
}
step "parasitics read"

set ::clock_tree_built 1
read_sdc [need VIEW_CHECK_SDC]
set_propagated_clock [all_clocks]
# The SRAM has a typical view only, so it gets 10% as in the flat sessions
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
step "constraints read"

sta::find_requireds
step timed

# Port groups of the slice, by interface
proc port_group {name} {
  foreach {pattern group} {
    eva_* event evb_* event ev_credit event
    qh_* notice
    lko_* linked lki_* linked
    lw_* limit ready limit
    rpt_* report
    tick tick rst_n rst_n clk clk
    scan_* scan VDD supply VSS supply
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "port $name belongs to no group"
}

# Paths of clk at a pin, of one side (max for setup paths, min for hold)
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

# The extreme of a figure over paths: value max|min, or {} with no path.
# A path that no endpoint constrains has an infinite required time.
proc extreme {pins side what pick} {
  set values {}
  foreach pin $pins {
    foreach path [clock_paths $pin $side] {
      set time [$path $what]
      if {abs($time) < 1e-6} {
        lappend values $time
      }
    }
  }
  if {$values eq {}} {
    return {}
  }
  return [ps [tcl::mathfunc::$pick {*}$values]]
}

# The worst slack of the paths of clk through each of a set of pins, by
# side, as a dict {side pin} -> ps. One search through all of them, with the
# worst paths to each endpoint that pass different pins: a path through one
# pin per slice port at an endpoint, so every port through which an endpoint
# is reached gets its worst path (the slice registers each port beside its
# pin). The vertex slack (get_property slack_max) of a cell inside a flat
# slice came out up to 60 ps from the slack of the worst path through it.
proc through_slacks {pins} {
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted [get_full_name $pin] 1
  }
  set slacks [dict create]
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 16 -unique_paths_to_endpoint]
    foreach end $ends {
      set clock [$end target_clk]
      if {$clock eq "NULL" || [get_name $clock] ne "clk"} {
        continue
      }
      set slack [ps [$end slack]]
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[dict exists $wanted $name]} {
          set key [list $side $name]
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
          }
        }
      }
    }
  }
  return $slacks
}
proc worst_slack {pins side} {
  global slacks
  set values {}
  foreach pin $pins {
    set key [list $side [get_full_name $pin]]
    if {[dict exists $slacks $key]} {
      lappend values [dict get $slacks $key]
    }
  }
  if {$values eq {}} {
    return {}
  }
  return [format %.2f [tcl::mathfunc::min {*}$values]]
}

proc inside {pin instance} {
  return [string match "$instance/*" [get_full_name $pin]]
}

# Leaf pins and top ports on the flat net through a pin
proc net_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

set port_names {}
foreach pin [get_pins [lindex $instances 0]/*] {
  lappend port_names [$pin port_name]
}

set rows {}
set counted 0
foreach instance $instances {
  foreach name $port_names {
    set pin [get_pins -quiet $instance/$name]
    set group [port_group $name]
    if {$pin eq {} || $group in {clk supply}} {
      continue
    }
    set direction [get_property $pin direction]
    if {[$pin net] eq "NULL"} {
      continue
    }
    set connected [net_pins $pin]
    if {$direction eq "output"} {
      # the cells the net reaches outside this slice, or else the other slices
      set outside {}
      set slices {}
      foreach other $connected {
        if {![$other is_load] || [inside $other $instance]} {
          continue
        }
        set in_slice 0
        foreach other_instance $instances {
          if {[get_full_name $other] eq "$other_instance/[$other port_name]" && $kind eq "view"} {
            set in_slice 1
          } elseif {[inside $other $other_instance]} {
            set in_slice 1
          }
        }
        if {$in_slice} {
          lappend slices $other
        } else {
          lappend outside $other
        }
      }
      set point outside
      set targets $outside
      if {$targets eq {}} {
        set point slice
        set targets $slices
      }
      set early [extreme $targets min arrival min]
      set late [extreme $targets max arrival max]
    } else {
      if {$kind eq "view"} {
        set point pin
        set targets [list $pin]
      } else {
        set point cells
        set targets {}
        foreach other $connected {
          if {[$other is_load] && [inside $other $instance]} {
            lappend targets $other
          }
        }
      }
      set early [list slack $targets min]
      set late [list slack $targets max]
    }
    lappend rows [list $instance $name $group $direction $point $early $late]
    incr counted
  }
}
# the inputs' slacks, from one search through all their pins
set through {}
foreach row $rows {
  lassign $row - - - direction - early
  if {$direction eq "input"} {
    lappend through {*}[lindex $early 1]
  }
}
step "ports listed"
set slacks [through_slacks $through]
step "paths through [llength $through] input pins"
set pins_out [open $out_dir/pins.tsv w]
puts $pins_out "instance\tport\tgroup\tdirection\tpoint\tearly_ps\tlate_ps"
foreach row $rows {
  lassign $row instance name group direction point early late
  if {$direction eq "input"} {
    set early [worst_slack [lindex $early 1] [lindex $early 2]]
    set late [worst_slack [lindex $late 1] [lindex $late 2]]
  }
  puts $pins_out [join [list $instance $name $group $direction $point $early $late] \t]
}
close $pins_out
step "pins measured"

# In a view session, the slews that the top brings to the slice's inputs, for
# the clock and data slews at which the views are written
if {$kind eq "view"} {
  set slews_out [open $out_dir/slews.tsv w]
  puts $slews_out "instance\tport\tslew_ps"
  foreach instance $instances {
    foreach name $port_names {
      set pin [get_pins -quiet $instance/$name]
      if {$pin eq {} || [get_property $pin direction] ne "input" || [port_group $name] eq "supply"} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew ne {} && $slew ne "INF"} {
        puts $slews_out [join [list $instance $name [format %.2f $slew]] \t]
      }
    }
  }
  close $slews_out
}

set summary [open $out_dir/summary.tsv w]
puts $summary "kind\t$kind"
puts $summary "corner\t$corner"
puts $summary "instances\t[join $instances { }]"
puts $summary "pins\t$counted"
foreach side {max min} check {setup hold} {
  puts $summary "${check}_worst_ps\t[format %.1f [sta::worst_slack -$side]]"
}
puts $summary "runtime_s\t[expr {[clock seconds] - $start}]"
puts $summary "complete\t1"
close $summary
