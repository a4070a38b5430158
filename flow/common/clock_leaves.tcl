# Clock tree leaves of either level: registers far from their leaf buffer

# A free tree is named by its root net, a gated one by its clock gate, so
# that a register never changes clocks when it is moved between leaves.
proc tree_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "free [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return "free [$net getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
    && ![string match ICG* [$master getName]]}]
}

proc is_branch {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[string match ICG* $master]} {
    return 1
  }
  return [expr {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"}]
}

# The tree builder leaves a few registers far from the buffer of their
# leaf, and their clock pins then read well over 60 ps of slew at TT after
# routing. Each register farther than limit_um from its leaf buffer moves
# to the nearest leaf of the same gated or free tree, if one is nearer than
# limit_um and than half the present distance; failing that it gets a leaf
# buffer of its own (buffer_master, named clk_far_N) beside it. Returns the
# counts moved and given a buffer.
proc move_far_registers {block limit_um buffer_master} {
  set dbu [$block getDefUnits]
  set limit [expr {$limit_um * $dbu}]
  set register_nets {}
  set leaves [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" \
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    set branches 0
    foreach iterm [$net getITerms] {
      incr registers [is_register $iterm]
      incr branches [is_branch $iterm]
    }
    if {$registers > 0} {
      lappend register_nets $net
      if {$branches == 0} {
        dict lappend leaves [tree_domain $net] $net
      }
    }
  }
  set moved 0
  set far_registers {}
  foreach net $register_nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set candidates {}
    if {[dict exists $leaves [tree_domain $net]]} {
      set candidates [dict get $leaves [tree_domain $net]]
    }
    foreach iterm [$net getITerms] {
      if {![is_register $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $limit} {
        continue
      }
      set best {}
      set best_distance [expr {min($limit, $distance / 2)}]
      foreach other $candidates {
        lassign [[$other getFirstOutput] getAvgXY] found other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other ne $net && $other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq {}} {
        lappend far_registers $iterm
      } else {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  set far_index 0
  foreach iterm $far_registers {
    lassign [$iterm getAvgXY] found x y
    set name clk_far_$far_index
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    incr far_index
  }
  return [list $moved $far_index]
}
