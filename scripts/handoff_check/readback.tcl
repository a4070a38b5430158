# The hand-off read as chip integration reads it, one level, mode and corner per session (sta)

set handoff $::env(HANDOFF_DIR)
set kit $::env(READBACK_KIT)
if {![regexp {^(urr_slice|condor_urr)_(func|shift)_(SS|TT|FF)$} $::env(READBACK_SESSION) -> level mode corner]} {
  error "session $::env(READBACK_SESSION) is not LEVEL_MODE_CORNER"
}
set out_dir $::env(READBACK_OUT)
file mkdir $out_dir
file delete -force $out_dir/summary.tsv

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Run a script, stop on an error, and return what it printed
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  return $log
}

proc handoff_file {name} {
  set path [file join $::handoff $name]
  if {![file readable $path]} {
    error "the hand-off has no $name"
  }
  return $path
}

# Kit Liberty of the corner, as the manifest lists it
set handle [open [handoff_file manifest.txt]]
set manifest [read $handle]
close $handle
set kit_liberty {}
foreach line [split $manifest \n] {
  set fields [split $line \t]
  if {[llength $fields] == 3 && [lindex $fields 1] eq $corner && [lindex $fields 2] eq "Liberty"} {
    lappend kit_liberty [file join $kit [lindex $fields 0]]
  }
}
if {$kit_liberty eq {}} {
  error "the manifest names no kit Liberty for $corner"
}
# the kit's Liberty has output-pin timing groups that OpenSTA flags by the hundred
suppress_msg 1212
foreach lib $kit_liberty {
  read_liberty $lib
}

# Level views: the slice alone, or the subsystem with the slice's timing view
if {$level eq "urr_slice"} {
  set netlist [handoff_file slice/urr_slice.v]
  set spef [handoff_file slice/urr_slice.spef]
  set sdc [handoff_file slice/urr_slice_${mode}_$corner.sdc]
} else {
  set slice_liberty [glob -nocomplain -directory $handoff/slice *_$corner.lib]
  if {$slice_liberty eq {}} {
    error "the hand-off has no slice Liberty for $corner"
  }
  foreach lib $slice_liberty {
    read_liberty $lib
  }
  set netlist [handoff_file subsystem/condor_urr.v]
  set spef [handoff_file subsystem/condor_urr.spef]
  set sdc [handoff_file subsystem/condor_urr_${mode}_$corner.sdc]
}
puts "netlist $netlist"
puts "parasitics $spef"
puts "constraints $sdc"

# Tap cells have a layout view only, so the linker leaves them as black boxes.
set log [captured {
  read_verilog $netlist
  link_design $level
}]
foreach line [split [string trim $log] \n] {
  if {$line ne {} && ![regexp {^Warning 198: .* module TAPCELL_ASAP7_75t_\S+ not found\.} $line]} {
    fail "link: $line"
  }
}

set log [captured {read_spef $spef}]
if {[string trim $log] ne {}} {
  fail "parasitics: [string trim $log]"
}

# The constraints must stand alone: no file sourced, no script of the flow
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
  fail "[file tail $sdc] sources a file"
}
foreach word {at_mean_arrival mean_clock_arrival ::env clock_arrival} {
  if {[string first $word $text] >= 0} {
    fail "[file tail $sdc] uses $word"
  }
}
set log [captured {read_sdc $sdc}]
foreach line [split [string trim $log] \n] {
  if {$line ne {}} {
    fail "sdc: $line"
  }
}

# Abstract of the slice against its timing view: every pin of the Liberty
# cell on a routing layer of the slice, the supply pins, obstructions on
# M1 to M6
if {$level eq "condor_urr"} {
  set handle [open [handoff_file slice/urr_slice.lef]]
  set lef [read $handle]
  close $handle
  set pin_layers [dict create]
  set pin_uses [dict create]
  set obstruction_layers {}
  set section {}
  foreach line [split $lef \n] {
    set line [string trim $line]
    if {[regexp {^PIN (\S+)$} $line -> name]} {
      set section $name
      dict set pin_layers $name {}
    } elseif {[regexp {^OBS$} $line]} {
      set section OBS
    } elseif {$section ne {} && ($line eq "END" || $line eq "END $section")} {
      if {$line ne "END" || $section eq "OBS"} {
        set section {}
      }
    } elseif {[regexp {^USE (\S+) ;$} $line -> use] && $section ne {}} {
      dict set pin_uses $section $use
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer] && $section ne {}} {
      if {$section eq "OBS"} {
        lappend obstruction_layers $layer
      } else {
        dict lappend pin_layers $section $layer
      }
    }
  }
  set view_pins {}
  foreach port [get_lib_pins -quiet */urr_slice/*] {
    if {![$port is_bus]} {
      lappend view_pins [get_name $port]
    }
  }
  if {[llength $view_pins] == 0} {
    fail "the slice Liberty has no urr_slice pins"
  }
  foreach name $view_pins {
    if {![dict exists $pin_layers $name]} {
      fail "abstract: no pin $name"
    }
  }
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pin_uses $name] || [dict get $pin_uses $name] ne $use} {
      fail "abstract: no supply pin $name of use $use"
    }
  }
  dict for {name layers} $pin_layers {
    if {$name ni {VDD VSS} && $name ni $view_pins} {
      fail "abstract: pin $name is not in the timing view"
    }
    if {$layers eq {}} {
      fail "abstract: pin $name on no layer"
    }
    foreach layer [lsort -unique $layers] {
      if {$layer ni {M1 M2 M3 M4 M5 M6}} {
        fail "abstract: pin $name on $layer"
      }
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $obstruction_layers} {
      fail "abstract: no obstruction on $layer"
    }
  }
  foreach layer [lsort -unique $obstruction_layers] {
    if {[regexp {^(M[7-9]|Pad)$} $layer]} {
      fail "abstract: obstruction on $layer, above the slice's layers"
    }
  }
  puts "abstract: [dict size $pin_layers] pins, [llength $view_pins] bits in the timing view,\
    obstructions on [lsort -unique $obstruction_layers]"
}

# Worst slacks
set summary [open $out_dir/summary.tsv w]
puts $summary "level\t$level"
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "setup_ps\t[format %.3f [sta::worst_slack -max]]"
puts $summary "hold_ps\t[format %.3f [sta::worst_slack -min]]"
foreach message $failures {
  puts $summary "fail\t$message"
}
puts $summary "complete\t1"
close $summary
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out_dir/hold.rpt
