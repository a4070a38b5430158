# Port budgets and clock figures of an SDC, read without a timer
#
# An SDC is run in an interpreter of its own in which the commands that set
# clocks, port delays and case analysis are recorded, and those that cannot
# move a budget do nothing. Any other command stops the run.
proc sdc_record {key args} {
  global constraints
  dict lappend constraints $key $args
}

proc read_sdc {files} {
  global constraints
  set constraints [dict create]
  set reader [interp create]
  foreach command [interp eval $reader {info commands}] {
    if {$command in {source unknown exit}} {
      interp eval $reader [list rename $command {}]
    }
  }
  interp eval $reader {
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "source $file"
      }
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc get_ports {patterns} {
      return [list ports $patterns]
    }
    proc get_clocks {patterns} {
      return [list clocks $patterns]
    }
    proc get_lib_cells {patterns} {
      return [list cells $patterns]
    }
    proc all_inputs {} {
      return [list ports *]
    }
    proc all_outputs {} {
      return [list ports *]
    }
    foreach command {set_driving_cell set_load set_timing_derate set_clock_latency set_max_delay
                     set_false_path set_multicycle_path set_propagated_clock} {
      proc $command {args} {}
    }
  }
  foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis} {
    interp alias $reader $command {} [namespace which sdc_record] $command
  }
  foreach file $files {
    if {![file readable $file]} {
      interp delete $reader
      error "cannot read $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[catch {interp eval $reader $text} message]} {
      interp delete $reader
      error "$file: $message"
    }
  }
  interp delete $reader
  return $constraints
}

# Option values and the objects at the end of an SDC command
proc sdc_options {words flags switches} {
  set options [dict create]
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $flags} {
      dict set options $word [lindex $words [incr index]]
    } elseif {$word in $switches} {
      dict set options $word 1
    } elseif {[string index $word 0] eq "-" && ![string is double $word]} {
      error "unexpected option $word in '$words'"
    } else {
      lappend rest $word
    }
  }
  return [list $options $rest]
}

proc port_matches {object name} {
  lassign $object kind patterns
  if {$kind ne "ports"} {
    error "expected ports, found '$object'"
  }
  regsub {\[\d+\]$} $name {} base
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    if {[string match $pattern $name] || [string match $pattern $base]} {
      return 1
    }
  }
  return 0
}

proc commands {constraints name} {
  if {[dict exists $constraints $name]} {
    return [dict get $constraints $name]
  }
  return {}
}

# Budgets of every port of a level: {port {max ps min ps case value clock name}}
proc port_budgets {constraints ports} {
  set budgets [dict create]
  foreach name $ports {
    dict set budgets $name {}
  }
  foreach {command key} {create_clock clock set_case_analysis case} {
    foreach words [commands $constraints $command] {
      lassign [sdc_options $words {-name -period -waveform} {-add}] options rest
      foreach name $ports {
        if {[port_matches [lindex $rest end] $name]} {
          dict set budgets $name $key [lindex $rest 0]
        }
      }
    }
  }
  foreach command {set_input_delay set_output_delay} {
    foreach words [commands $constraints $command] {
      lassign [sdc_options $words {-clock -reference_pin} {-max -min -add_delay -rise -fall -clock_fall}] options rest
      foreach option {-add_delay -rise -fall -clock_fall} {
        if {[dict exists $options $option]} {
          error "$command $option is not handled: '$words'"
        }
      }
      if {[llength $rest] != 2 || ![string is double [lindex $rest 0]]} {
        error "cannot read '$command $words'"
      }
      lassign $rest delay object
      set sides {}
      foreach side {max min} {
        if {[dict exists $options -$side]} {
          lappend sides $side
        }
      }
      if {$sides eq {}} {
        set sides {max min}
      }
      foreach name $ports {
        if {[port_matches $object $name]} {
          foreach side $sides {
            dict set budgets $name $side $delay
            dict set budgets $name clock_of_delay [dict get $options -clock]
          }
        }
      }
    }
  }
  return $budgets
}

# Period and uncertainties of clk
proc clock_figures {constraints} {
  set figures [dict create]
  foreach words [commands $constraints create_clock] {
    lassign [sdc_options $words {-name -period -waveform} {-add}] options rest
    if {[dict get $options -name] eq "clk"} {
      dict set figures period [dict get $options -period]
    }
  }
  foreach words [commands $constraints set_clock_uncertainty] {
    lassign [sdc_options $words {} {-setup -hold}] options rest
    lassign $rest value object
    lassign $object kind names
    if {$kind eq "clocks" && "clk" in $names} {
      foreach check {setup hold} {
        if {[dict exists $options -$check] || ![dict exists $options -setup] && ![dict exists $options -hold]} {
          dict set figures $check $value
        }
      }
    }
  }
  foreach key {period setup hold} {
    if {![dict exists $figures $key]} {
      error "no $key figure for clk"
    }
  }
  return $figures
}
