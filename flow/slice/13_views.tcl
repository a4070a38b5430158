# Slice hand-off views for this session's corner

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SLICE_BUILD)
set view_dir $out_dir/views
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  error "one corner per session, so that no view takes another corner's arcs"
}
file mkdir $view_dir
flow_load $out_dir/final.odb

# Parasitics
if {[info exists ::env(VIEW_SPEF)]} {
  # an earlier extraction of the same database
  read_spef $::env(VIEW_SPEF)
} else {
  # ASAP7 has one set of extraction rules, used at every corner
  set rules $asap7_dir/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $view_dir/urr_slice_$corner.spef
  # The extraction reaches the timer only through a SPEF: without reading it
  # back, the model was timed with every wire at zero (insertion 204.5 ps at SS
  # against 303.1 ps with the extracted wires).
  read_spef $view_dir/urr_slice_$corner.spef
}

# Constraints
#
# The SDC's driving cells and loads are skipped, since the top brings its
# own. A load set after the SPEF stays in the port nets' delays when
# write_timing_model sets it aside, and the model's tables then add the top's
# load on top of it (28 ps on the clock-to-output arcs at SS). Port delays
# are replaced by a zero input delay on clk, from which the input margins are
# measured below.
set skipped {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $skipped {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
flow_read_sdc $::env(SLICE_SDC)
foreach command $skipped {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# arcs start at the slice's clock pin, the top adds its own latency
set_clock_latency -source 0 [all_clocks]

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk VDD VSS} && [get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
}
set_input_delay -clock clk 0 $data_inputs

# Slews at the pins as the top delivers them: the mean over the eight clock
# pins and the median over the data pins (view check, slews.tsv). With ideal
# edges the clock-to-output arcs read 12 to 16 ps fast at SS.
set pin_slews [dict create SS {61.5 52.4} TT {52.2 41.0} FF {47.5 34.8}]
lassign [dict get $pin_slews $corner] clock_slew data_slew
set_input_transition $clock_slew [get_ports clk]
set_input_transition $data_slew $data_inputs

# Mean register insertion
#
# The view gives only the earliest and the latest register behind the clock
# pin, while the slice's port budgets count from the mean arrival over its
# registers: the late arrival for setup and the early one for hold. The
# top's port budget repairs read both means from here, with the derates in,
# as flat timing takes them. The early mean is not the late one scaled by the
# derates: flat timing on the release layouts read 672.8 ps early and 765.8 ps
# late at u_slice6's registers at SS, a ratio of 0.879 against 0.95/1.05.
sta::find_requireds
set arrivals [dict create max {} min {}]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq {}} {
    continue
  }
  foreach side {max min} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 0] eq "clk"} {
        lappend times $time
      }
    }
    if {$times eq {}} {
      error "[get_full_name $pin]: no clk $side arrival"
    }
    dict lappend arrivals $side [tcl::mathfunc::$side {*}$times]
  }
}
set late_arrivals [dict get $arrivals max]
set early_arrivals [dict get $arrivals min]
if {$late_arrivals eq {}} {
  error "no register clock pin with a clk arrival"
}
set mean_late [expr {1e12 * [tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}]
set mean_early [expr {1e12 * [tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]
set handle [open $view_dir/urr_slice_$corner.insertion w]
puts $handle "# Mean late and early clk arrival over the slice's [llength $late_arrivals] registers after its clk pin at $corner, ps (13_views.tcl)"
puts $handle [format "mean_late_register_insertion_ps %.1f" $mean_late]
puts $handle [format "mean_early_register_insertion_ps %.1f" $mean_early]
close $handle
puts [format "mean register insertion %.1f ps late, %.1f ps early, over %d registers" \
  $mean_late $mean_early [llength $late_arrivals]]

# Timing model
#
# write_timing_model sets the derates aside, so its arcs carry none and the
# top's derate counts once. Its clock-to-output arcs hold the late arrival
# only, and its input margins leave the slice's derates out. Both are mended
# in the Liberty below.
set model $view_dir/urr_slice_$corner.model.lib
write_timing_model -library_name urr_slice_$corner -cell_name urr_slice $model

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Input margins with derates
#
# As the writer takes them, but with the derates in, since the top derates
# delays and not checks: setup is the data arrival less the capture clock's
# delay plus the setup time, hold the capture clock's delay less the data
# arrival plus the hold time, the largest over the path ends from the pin.
set margins [dict create]
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach rise_fall {rise fall} {
    foreach side {max min} kind {setup hold} {
      set ends [find_timing_paths -${rise_fall}_from $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set arrival [ps [$end data_arrival_time]]
        set clock_delay [ps [$end target_clk_delay]]
        set check [ps [$end margin]]
        if {$kind eq "setup"} {
          set margin [expr {$arrival - $clock_delay + $check}]
        } else {
          set margin [expr {$clock_delay - $arrival + $check}]
        }
        set key [list $name $kind $rise_fall]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}
puts "input margins: [dict size $margins] from [llength $data_inputs] inputs"

# Arrival of clk paths at a pin, ps
proc clock_arrival {pin rise_fall side} {
  set values {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rise_fall $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] } [$path tag] -> clock] && $clock eq "clk"} {
        lappend values [ps [$path arrival]]
      }
    }
    $iterator finish
  }
  if {$values eq {}} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$values]
}

proc side_arrival {pins side} {
  set values {}
  foreach pin $pins {
    foreach rise_fall {rise fall} {
      set value [clock_arrival $pin $rise_fall $side]
      if {$value ne {}} {
        lappend values $value
      }
    }
  }
  if {$values eq {}} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Slew axes of the checks
#
# The top's tree brings 48 to 77 ps to the eight clock pins at SS, and its
# port drivers 12 to 240 ps to the data pins, so the margins get a clock and
# a data slew axis. The capture clock moves with the clock slew as the port
# registers' clocks do (the mean shift of the outputs' arrivals), and the
# data with the data slew as the cells behind each pin do, both with the
# derates in.
set clock_slews {10 30 50 70 90 120}
set data_slews {10 30 60 100 160 240}

set output_pins {}
foreach port [all_outputs] {
  lappend output_pins [sta::find_pin [get_full_name $port]]
}
set first_stage [dict create]
foreach port $data_inputs {
  set outputs {}
  set iterator [[sta::find_pin [get_full_name $port]] connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && [$other is_leaf]} {
      foreach out [get_pins -of_objects [get_cells -of_objects $other]] {
        if {[get_property $out direction] eq "output"} {
          lappend outputs $out
        }
      }
    }
  }
  $iterator finish
  dict set first_stage [get_full_name $port] $outputs
}

proc clock_means {} {
  global output_pins
  sta::find_requireds
  set result {}
  foreach side {max min} {
    set values {}
    foreach pin $output_pins {
      set value [side_arrival [list $pin] $side]
      if {$value ne {}} {
        lappend values $value
      }
    }
    lappend result [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $result
}

proc data_arrivals {} {
  global first_stage
  sta::find_requireds
  set result [dict create]
  dict for {name outputs} $first_stage {
    foreach side {max min} {
      dict set result $name $side [side_arrival $outputs $side]
    }
  }
  return $result
}

lassign [clock_means] clock_late clock_early
set clock_shift [dict create]
foreach slew $clock_slews {
  set_input_transition $slew [get_ports clk]
  lassign [clock_means] late early
  dict set clock_shift max $slew [expr {$late - $clock_late}]
  dict set clock_shift min $slew [expr {$early - $clock_early}]
}
set_input_transition $clock_slew [get_ports clk]

set data_base [data_arrivals]
set data_shift [dict create]
foreach slew $data_slews {
  set_input_transition $slew $data_inputs
  dict for {name sides} [data_arrivals] {
    foreach side {max min} {
      set now [dict get $sides $side]
      set base [dict get $data_base $name $side]
      dict set data_shift $name $side $slew [expr {$now ne {} && $base ne {} ? $now - $base : 0.0}]
    }
  }
}
set_input_transition $data_slew $data_inputs

# one row a clock slew
proc margin_rows {name kind margin} {
  global clock_slews data_slews clock_shift data_shift
  set rows {}
  foreach clock $clock_slews {
    set row {}
    foreach data $data_slews {
      if {$kind eq "setup"} {
        set value [expr {$margin - [dict get $clock_shift min $clock] + [dict get $data_shift $name max $data]}]
      } else {
        set value [expr {$margin + [dict get $clock_shift max $clock] - [dict get $data_shift $name min $data]}]
      }
      lappend row [format %.5f $value]
    }
    lappend rows "\"[join $row ,]\""
  }
  return $rows
}

# Early and late clock-to-output arrivals
#
# Without derates, as the model's arcs, at each clock slew of the tables'
# axis, and at the slew that the model was written at.
unset_timing_derate
set arrivals [dict create]
foreach slew $clock_slews {
  set_input_transition $slew [get_ports clk]
  sta::find_requireds
  foreach pin $output_pins {
    foreach rise_fall {rise fall} {
      foreach side {max min} {
        dict set arrivals [list [get_full_name $pin] $rise_fall $side $slew] [clock_arrival $pin $rise_fall $side]
      }
    }
  }
}
set_input_transition $clock_slew [get_ports clk]
sta::find_requireds

set shifts [dict create]
foreach pin $output_pins {
  set name [get_full_name $pin]
  foreach rise_fall {rise fall} {
    set model_late [clock_arrival $pin $rise_fall max]
    if {$model_late eq {}} {
      continue
    }
    foreach side {max min} {
      set row {}
      foreach slew $clock_slews {
        lappend row [expr {[dict get $arrivals [list $name $rise_fall $side $slew]] - $model_late}]
      }
      dict set shifts [list $name $rise_fall $side] $row
    }
  }
}

# Liberty
#
# Each clock-to-output arc gets a clock slew axis, and an early twin whose
# tables hold the early arrival. The twin differs by its sdf_cond alone, so
# the timer keeps both arcs and takes the smaller for early paths and the
# larger for late ones. Each check gets the margins with derates, over clock
# and data slew.
proc numbers {line} {
  regexp {\("([^"]*)"\)} $line -> list
  set values {}
  foreach value [split $list ,] {
    lappend values [string trim $value]
  }
  return $values
}

set handle [open $model]
set lines [split [read $handle] \n]
close $handle

set output {}
set pin {}
set direction {}
set group {}
set group_type {}
set table {}
set slew_templates [dict create]
set mended [dict create arcs 0 checks 0]
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set direction {}
  } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
    set group_type {}
    continue
  }
  if {$group eq {}} {
    lappend output $line
    continue
  }

  # checks
  if {[regexp {timing_type : (\w+);} $line -> group_type]} {
  } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    if {$group_type in {setup_rising hold_rising}} {
      set line [regsub {\(scalar\)} $line (check_slew)]
    }
  } elseif {[regexp {values\(} $line] && $group_type in {setup_rising hold_rising}} {
    set kind [dict get {setup_rising setup hold_rising hold} $group_type]
    set key [list $pin $kind [dict get {rise_constraint rise fall_constraint fall} $table]]
    if {![dict exists $margins $key]} {
      error "$pin: the model has a $kind check that no path from the pin gives"
    }
    regexp {^(\s*)} $line -> indent
    lappend group "${indent}index_1(\"[join $clock_slews {, }]\");"
    lappend group "${indent}index_2(\"[join $data_slews {, }]\");"
    set line "${indent}values([join [margin_rows $pin $kind [dict get $margins $key]] ", \\\n$indent  "]);"
    dict incr mended checks
  }
  lappend group $line
  if {$line ne "      \}"} {
    continue
  }
  if {$group_type ne "rising_edge" || $direction ne "output"} {
    lappend output {*}$group
    set group {}
    continue
  }

  # clock-to-output arcs, late and early
  foreach side {max min} {
    set table {}
    foreach member $group {
      if {[regexp {timing_type : rising_edge;} $member] && $side eq "min"} {
        lappend output $member [regsub {timing_type : rising_edge;} $member {sdf_cond : "early";}]
        continue
      }
      if {[regexp {^(\s+)(cell_rise|cell_fall|rise_transition|fall_transition)\(([^)]+)\)} $member -> indent table template]} {
        if {$table in {cell_rise cell_fall}} {
          dict set slew_templates $template 1
          set member [regsub {\(([^)]+)\)} $member "(${template}_slew)"]
        }
      } elseif {[regexp {index_1\(} $member] && $table in {cell_rise cell_fall}} {
        lappend output "$indent  index_1(\"[join $clock_slews {, }]\");"
        set member [regsub {index_1} $member index_2]
      } elseif {[regexp {values\(} $member] && $table in {cell_rise cell_fall}} {
        set key [list $pin [dict get {cell_rise rise cell_fall fall} $table] $side]
        if {![dict exists $shifts $key]} {
          error "$pin: no $side arrival for [lindex $key 1]"
        }
        set rows {}
        foreach shift [dict get $shifts $key] {
          set row {}
          foreach value [numbers $member] {
            lappend row [format %.5f [expr {$value + $shift}]]
          }
          lappend rows "\"[join $row ,]\""
        }
        set member "$indent  values([join $rows ", \\\n$indent    "]);"
      }
      lappend output $member
    }
  }
  dict incr mended arcs
  set group {}
}

# templates of the new tables, beside the writer's
set lines $output
set output {}
set template {}
foreach line $lines {
  if {$template eq {} && [regexp {^  lu_table_template\(} $line] && ![info exists check_template]} {
    set check_template 1
    lappend output "  lu_table_template(check_slew) \{" "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $data_slews {, }]\");" "  \}"
  }
  lappend output $line
  if {[regexp {^  lu_table_template\((\S+)\) \{$} $line -> template]} {
    set loads {}
  } elseif {$template ne {} && [regexp {^    index_1\((.*)\);$} $line -> loads]} {
  } elseif {$template ne {} && $line eq "  \}"} {
    if {[dict exists $slew_templates $template]} {
      lappend output "  lu_table_template(${template}_slew) \{" "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $clock_slews {, }]\");" \
        "    index_2($loads);" "  \}"
    }
    set template {}
  }
}

set handle [open $view_dir/urr_slice_$corner.lib w]
puts -nonewline $handle [join $output \n]
close $handle
puts "view: [dict get $mended arcs] clock-to-output arcs with early twins, [dict get $mended checks] check tables"

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/urr_slice.lef
}
