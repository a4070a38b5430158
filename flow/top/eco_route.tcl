# condor_urr ECO route, in an OpenROAD session of its own (11_eco.tcl runs it)
#
# Reads the round's database as the repair left it (ECO_ROUTE_IN: the nets
# that the repair changed have no wires, the global route has given them
# guides), removes the wires of every net on the instances named in
# ECO_ROUTE_CLEAR (one per line), or of every signal and clock net when
# ECO_ROUTE_FULL is 1, and runs the detailed route. It writes ECO_ROUTE_RESULT,
# a Tcl dictionary of:
#   status  routed | no_access | failed
#   instance  the instance of the pin without access points (DRT-1231)
#   message  the router's error message
#   violations  router violations after the route
#   antenna  nets that break the antenna rules
#   routed  1 when every net is routed
# and, when the route ran to its end, the routed database ECO_ROUTE_OUT.
#
# Why a session of its own: when the detailed route stops on DRT-1231, a
# second detailed route in the same session does not recover. On the top
# built on the slice of the first runs from an empty folder, the first ECO
# round's route, started again in its session with that instance's wires
# removed, stood at 37 to 66 violations until stopped, and the full route
# that followed it there at 64 to 73. The same database, written before the
# route and routed in a new session with the same wires removed, routed with
# no violation.
source flow/common/openroad.tcl

set block_in $::env(ECO_ROUTE_IN)
set result_file $::env(ECO_ROUTE_RESULT)
set drc_file $::env(ECO_ROUTE_DRC)
flow_load $block_in
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc write_result {pairs} {
  global result_file
  set handle [open $result_file w]
  puts $handle $pairs
  close $handle
}

set cleared 0
if {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL) == 1} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
} elseif {[info exists ::env(ECO_ROUTE_CLEAR)] && [file exists $::env(ECO_ROUTE_CLEAR)]} {
  set handle [open $::env(ECO_ROUTE_CLEAR)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    if {$name eq {}} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO route: no instance $name to clear"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
}
puts "ECO route: wires of $cleared more nets removed"

# The instance of the last pin that the router reported without access
# points (DRT-1231) in TEXT, the router's messages, or {}. The messages are
# taken from the logger as they are printed (utl::teeString), since the
# session's log file is not yet flushed when the error is caught.
proc no_access_instance {text} {
  set pin {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set pin $name
  }
  if {$pin eq {}} {
    return {}
  }
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set name [no_access_instance $text]
  write_result [list status [expr {$name eq {} ? "failed" : "no_access"}] instance $name message $message]
  exit 0
}

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(ECO_ROUTE_ANTENNA)]
set routed [design_is_routed]
write_db $::env(ECO_ROUTE_OUT)
write_result [list status routed violations $violations antenna $antenna_nets routed $routed cleared $cleared]
