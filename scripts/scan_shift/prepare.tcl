# Netlist, DUT wrapper and expected chains for the scan shift simulation (openroad)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]
set out_dir $::env(SCAN_OUT)

# The flop that takes a net on SI, looking through repair and hold buffers.
# Returns {} at a port or at a load that is neither.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# Flops of one chain in shift order, from its scan input port. The bad-input
# cases pick the flops that they edit with it.
proc chain_order {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set order {}
  while {[set flop [next_flop $net]] ne {}} {
    if {[llength $order] > 100000} {
      error "chain from $port does not end"
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

# scan_en changes 0.2 ns after a rising edge of clk, inside the 0 to 0.45 ns
# that the Condor-URR interface allows (section Scan protocol). A bad-input case
# may move either change.
set scan_en_rise_ns 0.2
set scan_en_fall_ns 0.2

# a bad-input case edits the design or the scan_en timing here, before the netlist is written
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "applying $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

# Taps and end caps have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/${level}.v

# A net that is not on a port but has the port's name is written under that
# name, which Verilog reads as the port itself, so the two nets are joined in
# the netlist. The simulation then shows it, and this note says why.
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
    puts "note: net $name is not on port $name, but the written netlist joins them by name"
  }
}

# Flop counts per chain, from the stitching reports. The slice report has one
# row per chain. The top's chain file has one Tcl list per chain: number,
# clock, head, port, flops.
set slice_length [dict create]
set handle [open $::env(SCAN_SLICE_CHAINS) r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> chain flops]} {
    dict set slice_length $chain $flops
  }
}
close $handle
if {[dict size $slice_length] == 0} {
  error "no chains in $::env(SCAN_SLICE_CHAINS)"
}

set width 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    set width [expr {max($width, $bit + 1)}]
  }
}

# chains as {scan_in bit, scan_out bit, flops, path}
set chains {}
if {$level eq "urr_slice"} {
  dict for {chain flops} $slice_length {
    lappend chains [list $chain $chain $flops "slice chain $chain"]
  }
} else {
  # A top chain runs from a scan_in port through one chain of each slice in
  # turn and then through its top flops. The slices are found by walking back
  # from the head through the nets between them.
  set handle [open $::env(SCAN_TOP_CHAINS) r]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line chain clock head port members
    regexp {\[(\d+)\]} $port -> out_bit
    set flops [llength $members]
    set path [list "[llength $members] top flops"]
    lassign $head inst_name pin
    while {$inst_name ne "-"} {
      regexp {\[(\d+)\]} $pin -> slice_chain
      set flops [expr {$flops + [dict get $slice_length $slice_chain]}]
      set path [linsert $path 0 "$inst_name chain $slice_chain"]
      set inst [$block findInst $inst_name]
      set net [[$inst findITerm "scan_in\[$slice_chain\]"] getNet]
      set inst_name {}
      while {$inst_name eq {}} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
          set inst_name -
          set pin [[lindex $bterms 0] getName]
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          error "scan_in\[$slice_chain\] of [$inst getName] has no driver"
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {$master eq "urr_slice"} {
          set inst_name [$driver_inst getName]
          set pin [[$driver getMTerm] getName]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set net [[$driver_inst findITerm A] getNet]
        } else {
          error "scan_in\[$slice_chain\] of [$inst getName] is driven by $master"
        }
      }
    }
    if {![regexp {^scan_in\[(\d+)\]$} $pin -> in_bit]} {
      error "chain $chain starts at $pin"
    }
    lappend chains [list $in_bit $out_bit $flops [join $path ", "]]
  }
  close $handle
}

# package with the plan, and the wrapper that passes clock, scan_en and the
# chains and ties every other input low
set handle [open $out_dir/scan_shift_plan.sv w]
puts $handle "// Written by scripts/scan_shift/prepare.tcl from $::env(SCAN_DB)"
puts $handle "package scan_shift_plan;"
puts $handle "  localparam int WIDTH = $width;"
puts $handle "  localparam int CHAINS = [llength $chains];"
puts $handle "  localparam realtime SCAN_EN_RISE_NS = $scan_en_rise_ns;"
puts $handle "  localparam realtime SCAN_EN_FALL_NS = $scan_en_fall_ns;"
foreach {name index} {in_bit 0 out_bit 1 flops 2} {
  puts $handle "  function automatic int ${name}(input int chain);"
  puts $handle "    case (chain)"
  set number 0
  foreach chain $chains {
    puts $handle "      $number: return [lindex $chain $index];"
    incr number
  }
  puts $handle "      default: return -1;"
  puts $handle "    endcase"
  puts $handle "  endfunction"
}
puts $handle "endpackage"
close $handle

set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  dict set ports $base [$bterm getIoType]
}
set connections {}
dict for {base direction} $ports {
  switch -glob -- $direction,$base {
    INPUT,clk - INPUT,reg_clk { lappend connections ".$base\(clock)" }
    INPUT,scan_en { lappend connections ".$base\(scan_en)" }
    INPUT,scan_in { lappend connections ".$base\(scan_in)" }
    OUTPUT,scan_out { lappend connections ".$base\(scan_out)" }
    INPUT,* { lappend connections ".$base\('0)" }
    default { lappend connections ".$base\()" }
  }
}
set handle [open $out_dir/scan_shift_dut.sv w]
puts $handle "// Written by scripts/scan_shift/prepare.tcl from $::env(SCAN_DB)"
puts $handle "module scan_shift_dut ("
puts $handle "  input  logic                              clock,"
puts $handle "  input  logic                              scan_en,"
puts $handle "  input  logic \[scan_shift_plan::WIDTH-1:0\] scan_in,"
puts $handle "  output wire  \[scan_shift_plan::WIDTH-1:0\] scan_out"
puts $handle ");"
puts $handle "  $level dut ("
puts $handle "    [join $connections ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle

foreach chain $chains {
  lassign $chain in_bit out_bit flops path
  puts "chain scan_in\[$in_bit\] to scan_out\[$out_bit\]: $flops flops ($path)"
}
