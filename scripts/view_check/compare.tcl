# The slice views against flat timing, by port group (tclsh)
#
# Reads the pins.tsv of a view session and of a flat session at each corner
# (scripts/view_check/view_check.tcl) and compares, for each port group and
# direction, the worst figure over all instances and bits, early and late:
# outputs the earliest and latest arrival of the paths the slice launches,
# inputs the worst hold and setup slack of the paths it captures (the top
# sets the arrival at the pin, so these differ as the required times do). A group fails where the view's worst figure is more than
# VIEW_CHECK_LIMIT_PS from flat timing's, either way. The largest difference
# at one pin is shown beside it.
#
# VIEW_CHECK_DIR holds view_CORNER/ and flat_CORNER/ for each of
# VIEW_CHECK_CORNERS; the table goes to VIEW_CHECK_TABLE.

set dir $::env(VIEW_CHECK_DIR)
set corners $::env(VIEW_CHECK_CORNERS)
set limit $::env(VIEW_CHECK_LIMIT_PS)
set table_file $::env(VIEW_CHECK_TABLE)

proc read_pins {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set header [lindex $lines 0]
  if {$header ne "instance\tport\tgroup\tdirection\tpoint\tearly_ps\tlate_ps"} {
    error "$file: unexpected header"
  }
  set pins [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] instance port group direction point early late
    dict set pins "$instance/$port" [list $group $direction $early $late]
  }
  return $pins
}

set failures {}
set rows {}
foreach corner $corners {
  foreach kind {view flat} {
    set summary $dir/${kind}_$corner/summary.tsv
    if {![file readable $summary] || ![regexp {complete\t1} [read [set h [open $summary]]][close $h]]} {
      error "$kind session at $corner did not finish: $summary"
    }
  }
  set view [read_pins $dir/view_$corner/pins.tsv]
  set flat [read_pins $dir/flat_$corner/pins.tsv]
  if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
    lappend failures "$corner: the sessions measured different pins"
    continue
  }
  # worst figure by group and side in each kind, and the largest difference at a pin
  set worst [dict create]
  set apart [dict create]
  dict for {pin figures} $view {
    lassign $figures group direction view_early view_late
    lassign [dict get $flat $pin] - - flat_early flat_late
    set key [list $group $direction]
    foreach side {early late} view_value [list $view_early $view_late] flat_value [list $flat_early $flat_late] {
      if {($view_value eq {}) != ($flat_value eq {})} {
        lappend failures "$corner: $pin $side is timed in one session only (view '$view_value', flat '$flat_value')"
        continue
      }
      if {$view_value eq {}} {
        continue
      }
      # outputs: early is the earliest arrival, late the latest; inputs: the
      # worst hold and setup slack
      set pick [dict get {output,early min output,late max input,early min input,late min} $direction,$side]
      foreach name {view flat} value [list $view_value $flat_value] {
        set slot [list $key $side $name]
        if {![dict exists $worst $slot]} {
          dict set worst $slot [list $value $pin]
        } elseif {[tcl::mathfunc::$pick $value [lindex [dict get $worst $slot] 0]] != [lindex [dict get $worst $slot] 0]} {
          dict set worst $slot [list $value $pin]
        }
      }
      set difference [expr {$view_value - $flat_value}]
      set slot [list $key $side]
      if {![dict exists $apart $slot] || abs($difference) > abs([lindex [dict get $apart $slot] 0])} {
        dict set apart $slot [list $difference $pin]
      }
    }
  }
  foreach key [lsort -unique [lmap slot [dict keys $worst] {lindex $slot 0}]] {
    lassign $key group direction
    foreach side {early late} {
      if {![dict exists $worst [list $key $side view]]} {
        continue
      }
      lassign [dict get $worst [list $key $side view]] view_value view_pin
      lassign [dict get $worst [list $key $side flat]] flat_value flat_pin
      set difference [expr {$view_value - $flat_value}]
      lassign [dict get $apart [list $key $side]] pin_difference pin
      set verdict pass
      if {abs($difference) > $limit} {
        set verdict FAIL
        lappend failures [format "%s %s %s %s: view %.1f ps against flat %.1f ps (%+.1f)" \
          $corner $group $direction $side $view_value $flat_value $difference]
      }
      lappend rows [list $corner $group $direction $side $view_value $flat_value $difference $pin_difference $pin $verdict]
    }
  }
}

set handle [open $table_file w]
set format "%-6s %-8s %-6s %-5s %9s %9s %7s %9s  %-4s  %s"
set heading [format $format corner group dir side view flat diff "pin diff" "" "largest at"]
puts $handle $heading
puts $heading
foreach row $rows {
  lassign $row corner group direction side view_value flat_value difference pin_difference pin verdict
  set line [format $format $corner $group $direction $side [format %.1f $view_value] [format %.1f $flat_value] \
    [format %+.1f $difference] [format %+.1f $pin_difference] $verdict $pin]
  puts $handle $line
  puts $line
}
close $handle
foreach message $failures {
  puts "FAIL $message"
}
if {$failures ne {}} {
  puts "view check: [llength $failures] findings over ${limit} ps"
  exit 1
}
puts "view check: every port group within ${limit} ps of flat timing at [join $corners {, }]"
