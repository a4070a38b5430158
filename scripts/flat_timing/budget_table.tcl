# Slice port budget table and verdict of the flat timing sessions (tclsh)

set session_dir $::env(FLAT_DIR)
set out_dir $::env(FLAT_TABLE_DIR)
set sessions $::env(FLAT_SESSIONS)
file mkdir $out_dir
foreach name {summary.txt budget_table.txt budget_table.csv budget_table.rst} {
  file delete $out_dir/$name
}

# the constraints are read as sign-off reads them
unset -nocomplain ::env(URR_FLOW)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc read_lines {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# Constraints
source [file join [file dirname [info script]] sdc_budgets.tcl]

# Sessions
set modes {}
set results [dict create]
foreach session $sessions {
  set folder $session_dir/$session
  set summary [dict create fail {}]
  foreach line [read_lines $folder/summary.tsv] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      clock {
        lassign $fields - group count early late
        dict set summary means $group [dict create early $early late $late count $count]
      }
      clock_pin {
        dict set summary pins [lindex $fields 1] [lindex $fields 2]
      }
      unclocked {
        dict set summary unclocked [lindex $fields 1] [lindex $fields 2]
      }
      fail {
        dict lappend summary fail [lindex $fields 1]
      }
      default {
        dict set summary [lindex $fields 0] [lindex $fields 1]
      }
    }
  }
  if {![dict exists $summary complete]} {
    error "$folder/summary.tsv is incomplete: the session did not finish"
  }
  dict set summary ports [read_lines $folder/ports.tsv]
  dict set results $session $summary
  set mode [dict get $summary mode]
  if {$mode ni $modes} {
    lappend modes $mode
  }
}

# Slice ports, with the bits of each bus under its name
set port_bits {}
set directions [dict create]
foreach line [dict get $results [lindex $sessions 0] ports] {
  lassign [split $line \t] check name direction
  if {![dict exists $directions $name]} {
    lappend port_bits $name
    dict set directions $name $direction
  }
}
set groups {}
foreach name $port_bits {
  regsub {\[\d+\]$} $name {} base
  if {$base ni $groups} {
    lappend groups $base
  }
  dict lappend group_bits $base $name
}
set groups [lsort -dictionary $groups]

# Budgets per mode
set extra {}
if {[info exists ::env(FLAT_SDC_EXTRA)] && $::env(FLAT_SDC_EXTRA) ne {}} {
  set extra $::env(FLAT_SDC_EXTRA)
}
foreach mode $modes {
  set slice_sdc [read_sdc [concat [list $::env(FLAT_SLICE_SDC_DIR)/urr_slice_$mode.sdc] $extra]]
  dict set budgets $mode [port_budgets $slice_sdc $port_bits]
  dict set slice_clock $mode [clock_figures $slice_sdc]
  dict set top_clock $mode [clock_figures [read_sdc [list $::env(FLAT_TOP_SDC_DIR)/condor_urr_$mode.sdc]]]
  foreach key {period setup hold} {
    if {[dict get $slice_clock $mode $key] != [dict get $top_clock $mode $key]} {
      fail "$mode: clk $key is [dict get $slice_clock $mode $key] ps in the slice constraints and [dict get $top_clock $mode $key] ps in the top's"
    }
  }
  dict for {name budget} [dict get $budgets $mode] {
    if {[dict exists $budget clock] || [dict exists $budget case]} {
      continue
    }
    foreach side {max min} {
      if {![dict exists $budget $side]} {
        fail "$mode: urr_slice port $name has no $side delay in the slice constraints"
      }
    }
    if {[dict exists $budget clock_of_delay] && [dict get $budget clock_of_delay] ne "clk"} {
      fail "$mode: urr_slice port $name is timed on [dict get $budget clock_of_delay], not clk"
    }
  }
}

# Figures
#
# Inputs: arrival at the slice pin less the mean clock arrival at the
# instance's registers. Outputs: the required time at the slice pin turned
# into the output delay that the slice constraints would give it.
set rows [dict create]
set timed [dict create]
dict for {session summary} $results {
  set mode [dict get $summary mode]
  set clock [dict get $slice_clock $mode]
  if {abs([dict get $summary period_ps] - [dict get $clock period]) > 0.05} {
    fail "$session: flat clk period [dict get $summary period_ps] ps, slice constraints [dict get $clock period] ps"
  }
  foreach line [dict get $summary ports] {
    lassign [split $line \t] check name direction instance status value
    set budget [dict get $budgets $mode $name]
    set side [dict get {setup max hold min} $check]
    dict lappend timed $instance/$name/$check $status
    if {$status ne "timed" || [dict exists $budget clock] || [dict exists $budget case] || ![dict exists $budget $side]} {
      continue
    }
    set mean [dict get $summary means $instance [dict get {setup late hold early} $check]]
    if {$direction eq "input"} {
      set figure [expr {$value - $mean}]
    } elseif {$check eq "setup"} {
      set figure [expr {[dict get $clock period] + $mean - [dict get $clock setup] - $value}]
    } else {
      set figure [expr {$mean + [dict get $clock hold] - $value}]
    }
    set limit [dict get $budget $side]
    set margin [expr {$side eq "max" ? $limit - $figure : $figure - $limit}]
    regsub {\[\d+\]$} $name {} base
    set key [list $mode $base $check]
    if {![dict exists $rows $key] || $margin < [dict get $rows $key margin]} {
      dict set rows $key [dict create figure $figure margin $margin instance $instance bit $name]
    }
    dict lappend budget_values $key $limit
  }
}

# Every port bit of every instance must be timed in some mode, unless it is a
# clock or held constant.
dict for {key statuses} $timed {
  if {"timed" ni $statuses && "clock" ni $statuses && "constant" ni $statuses} {
    fail "$key: no flat path in any mode ([lsort -unique $statuses])"
  }
}

# Verdict of each session
set slack_lines {}
dict for {session summary} $results {
  foreach message [dict get $summary fail] {
    dict lappend session_failures $message $session
  }
  foreach check {setup hold} {
    set worst [dict get $summary ${check}_worst_ps]
    set judged [expr {$check in [dict get $summary checks]}]
    lappend slack_lines [list [dict get $summary mode] [dict get $summary corner] $check $worst \
      [dict get $summary ${check}_total_ps] [dict get $summary ${check}_violations] $judged]
    if {$judged && $worst < 0} {
      fail "$session: worst $check slack $worst ps over [dict get $summary ${check}_violations] endpoints"
    }
  }
}
if {[info exists session_failures]} {
  dict for {message names} $session_failures {
    fail "[join $names {, }]: $message"
  }
}

# Rows of the table
proc budget_text {values} {
  set values [lsort -unique -real $values]
  if {[llength $values] == 1} {
    return [format %g [lindex $values 0]]
  }
  return "[format %g [lindex $values 0]] to [format %g [lindex $values end]]"
}
set table {}
foreach mode $modes {
  foreach base $groups {
    set direction [dict get $directions [lindex [dict get $group_bits $base] 0]]
    set row [dict create mode $mode port $base direction $direction]
    set budget [dict get $budgets $mode [lindex [dict get $group_bits $base] 0]]
    if {[dict exists $budget clock]} {
      dict set row note "clock"
    } elseif {[dict exists $budget case]} {
      dict set row note "constant [dict get $budget case]"
    }
    foreach check {setup hold} {
      set key [list $mode $base $check]
      if {[dict exists $rows $key]} {
        set item [dict get $rows $key]
        dict set row $check [dict create budget [budget_text [dict get $budget_values $key]] \
          figure [format %.1f [dict get $item figure]] margin [format %.1f [dict get $item margin]] \
          instance [dict get $item instance] bit [dict get $item bit]]
        if {[dict get $item margin] < 0} {
          fail "$mode: $base $check margin [format %.1f [dict get $item margin]] ps at [dict get $item instance]/[dict get $item bit]"
        }
      }
    }
    lappend table $row
    dict set row_index $mode $base $row
  }
}

proc cell {row check key} {
  if {[dict exists $row $check $key]} {
    return [dict get $row $check $key]
  }
  if {[dict exists $row note]} {
    return [dict get $row note]
  }
  return "not timed"
}

# CSV
set handle [open $out_dir/budget_table.csv w]
puts $handle "mode,port,direction,check,budget_ps,flat_ps,instance,bit,margin_ps"
foreach row $table {
  foreach check {setup hold} {
    set fields [list [dict get $row mode] [dict get $row port] [dict get $row direction] $check]
    foreach key {budget figure instance bit margin} {
      lappend fields [cell $row $check $key]
    }
    puts $handle [join $fields ,]
  }
}
close $handle

# Text
set handle [open $out_dir/budget_table.txt w]
puts $handle "Slice port budgets against flat timing (ps), maximum (setup at SS) then minimum (hold at SS and FF). Inputs: arrival"
puts $handle "at the slice pin, outputs: required time as an output delay, both from the mean clk arrival at the instance's registers."
foreach mode $modes {
  puts $handle "\nmode $mode"
  set format "%-12s %-4s %9s %9s %-9s %9s  %9s %9s %-9s %9s"
  puts $handle [format $format port dir "budget" "flat" instance margin "budget" flat instance margin]
  foreach row $table {
    if {[dict get $row mode] ne $mode} {
      continue
    }
    set fields [list [dict get $row port] [dict get {input in output out} [dict get $row direction]]]
    foreach check {setup hold} {
      foreach key {budget figure instance margin} {
        lappend fields [cell $row $check $key]
      }
    }
    puts $handle [format $format {*}$fields]
  }
}
close $handle

# reStructuredText block for the budget table document. With an earlier
# table in FLAT_BEFORE it fills both columns, else only the first.
set before {}
set after {}
if {[info exists ::env(FLAT_BEFORE)] && $::env(FLAT_BEFORE) ne {}} {
  set lines [read_lines $::env(FLAT_BEFORE)]
  foreach line $lines {
    if {[string match "#*" $line] || [string match "mode,*" $line] || $line eq {}} {
      continue
    }
    lassign [split $line ,] mode port direction check budget figure instance bit margin
    dict set before $mode $port $check [dict create budget $budget figure $figure instance $instance margin $margin]
  }
  foreach row $table {
    dict set after [dict get $row mode] [dict get $row port] [dict get $row]
  }
} else {
  foreach row $table {
    dict set before [dict get $row mode] [dict get $row port] [dict get $row]
  }
}

proc pair {entries key} {
  if {$entries eq {}} {
    return {}
  }
  set texts {}
  foreach check {setup hold} {
    if {[dict exists $entries $check $key]} {
      lappend texts [dict get $entries $check $key]
    } elseif {[dict exists $entries note]} {
      lappend texts [dict get $entries note]
    } else {
      lappend texts "not timed"
    }
  }
  if {[lindex $texts 0] eq [lindex $texts 1]} {
    return [lindex $texts 0]
  }
  return "[lindex $texts 0] / [lindex $texts 1]"
}

set handle [open $out_dir/budget_table.rst w]
set main_mode [lindex $modes 0]
foreach mode $modes {
  if {$mode eq $main_mode} {
    puts $handle ".. list-table:: Slice port budgets, $mode mode (ps)"
  } else {
    puts $handle ".. list-table:: Slice port budgets, $mode mode, ports whose budget differs (ps)"
  }
  puts $handle "   :header-rows: 1\n"
  foreach title {port direction "budget before" "worst flat before" instance "margin before" "budget after"
                 "worst flat after" "margin after"} {
    puts $handle [expr {$title eq "port" ? "   * - $title" : "     - $title"}]
  }
  foreach row $table {
    if {[dict get $row mode] ne $mode} {
      continue
    }
    set port [dict get $row port]
    if {$mode ne $main_mode && [pair [dict get $row_index $main_mode $port] budget] eq [pair $row budget]} {
      continue
    }
    set first {}
    set second {}
    if {[dict exists $before $mode $port]} {
      set first [dict get $before $mode $port]
    }
    if {[dict exists $after $mode $port]} {
      set second [dict get $after $mode $port]
    }
    set name "``$port``"
    if {[llength [dict get $group_bits $port]] > 1} {
      set name "``$port\[*\]``"
    }
    puts $handle "   * - $name\n     - [dict get {input in output out} [dict get $row direction]]"
    foreach key {budget figure instance margin} {
      puts $handle "     - [pair $first $key]"
    }
    foreach key {budget figure margin} {
      puts $handle "     - [pair $second $key]"
    }
  }
  puts $handle ""
}
close $handle

# Summary and verdict
set handle [open $out_dir/summary.txt w]
puts $handle "Flat timing of condor_urr with [llength [dict get $results [lindex $sessions 0] instances]] urr_slice instances"
puts $handle "\nworst slack (ps)"
puts $handle [format "%-6s %-6s %-6s %9s %11s %10s  %s" mode corner check worst total endpoints judged]
foreach line $slack_lines {
  lassign $line mode corner check worst total count judged
  puts $handle [format "%-6s %-6s %-6s %9s %11s %10s  %s" $mode $corner $check $worst $total $count [expr {$judged ? "yes" : "no"}]]
}
puts $handle "\nclk arrival, mean over each instance's registers and at the cells behind its clk pin (ps),"
puts $handle "with the registers counted and those that no clock reaches"
dict for {session summary} $results {
  puts $handle "$session: [format "%-9s %8s %8s %8s %7s %9s" group early late pin regs unclocked]"
  dict for {group mean} [dict get $summary means] {
    set pin {}
    if {[dict exists $summary pins $group]} {
      set pin [dict get $summary pins $group]
    }
    puts $handle "[string repeat { } [string length "$session: "]][format "%-9s %8s %8s %8s %7s %9s" $group \
      [dict get $mean early] [dict get $mean late] $pin [dict get $mean count] [dict get $summary unclocked $group]]"
  }
}
puts $handle "\nparasitics, black boxes and run time"
dict for {session summary} $results {
  puts $handle "$session: [dict get $summary unannotated_nets] nets with loads have no parasitics,\
    [dict get $summary partial_drivers] drivers have them to some loads only,\
    [dict get $summary unloaded_drivers] drivers without loads have none (not counted).\
    Black boxes: [dict get $summary black_boxes]. Run time [dict get $summary runtime_s] s."
}
puts $handle ""
foreach message $failures {
  puts $handle "FAIL $message"
}
if {[llength $failures] > 0} {
  puts $handle "FLAT TIMING FAIL ([llength $failures])"
} else {
  puts $handle "FLAT TIMING PASS"
}
close $handle

puts [join [read_lines $out_dir/summary.txt] \n]
exit [expr {[llength $failures] > 0}]
