# Clock tree groups of the top, shared by the tree stage and the ECO
#
# A group is a clock gate with the tree behind it, or a leaf buffer that
# drives registers only. Each group can carry a chain of BUFx4 pads ahead
# of its gate or leaf buffer, which sets its mean arrival against the rest.

source flow/common/clock_leaves.tcl

# Register clock pins behind a net, through tree buffers and clock gates.
# Dummy loads have no output net and are passed over.
proc register_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_branch $iterm]} {
        set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
        lappend pending [$output getNet]
      } elseif {[is_register $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean rise arrival at a corner over register clock pins, ps. The arrivals
# are those of the timer's last update, so callers update it first.
proc group_mean {sinks {corner SS}} {
  set sum 0.0
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    if {[dict exists $arrivals clk $corner]} {
      set arrival [dict get $arrivals clk $corner]
    } elseif {[dict exists $arrivals clk] && [dict size [dict get $arrivals clk]] == 1} {
      set arrival [lindex [dict get $arrivals clk] 1]
    } else {
      error "no clk arrival at $name"
    }
    set sum [expr {$sum + 1e12 * $arrival}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# The groups below a net: each is {input pin, net above it, register sinks}.
# A buffer that drives registers beside a further branch is no group, since
# a pad ahead of it would move the groups behind that branch as well.
proc clock_groups {root_net} {
  set groups {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clk_far_* [$inst getName]]} {
        # a far register's own leaf buffer counts as its register
        incr registers
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend groups [list $iterm $net [register_sinks [[$inst findITerm GCLK] getNet]]]
        incr branches
      } elseif {[is_branch $iterm]} {
        lappend pending [[$inst findITerm Y] getNet]
        incr branches
      } else {
        incr registers [is_register $iterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$registers == 0 || $driver eq "NULL"} {
      continue
    }
    if {$branches > 0} {
      puts "[$net getName] drives $registers registers beside other branches, left unpadded"
      continue
    }
    set input [[$driver getInst] findITerm A]
    lappend groups [list $input [$input getNet] [register_sinks $net]]
  }
  return $groups
}

# The pads ahead of a group's input pin, nearest the pin first
proc group_pads {pin} {
  set pads {}
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match clk_*group*_pad* [$inst getName]]} {
      break
    }
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# One more pad right ahead of the pin, placed on it; held like the tree
proc add_group_pad {pin name master} {
  set block [ord::get_db_block]
  set above [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $above
  [$inst findITerm Y] connect $output
  set held [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  $pin connect $output
  [$pin getInst] setDoNotTouch $held
  $inst setDoNotTouch 1
}

# The pad nearest the pin taken out, the pin back on the net above it
proc remove_group_pad {pin} {
  set inst [[[$pin getNet] getFirstOutput] getInst]
  set output [[$inst findITerm Y] getNet]
  set above [[$inst findITerm A] getNet]
  set held [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  $pin connect $above
  [$pin getInst] setDoNotTouch $held
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
