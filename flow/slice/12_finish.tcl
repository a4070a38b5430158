# Slice finish and its final database, DEF and netlist

source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SLICE_BUILD)
flow_load $out_dir/11_vt.odb

# Plain filler only. Decap cells placed after routing can break spacing to
# the wires, and the taps stay where the floorplan put them. The placer
# matches each gap's Vt implant, so every flavour in use brings its fillers.
set fillers {}
foreach vt $asap7_vts {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[dict get $asap7_vt_suffix $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# no row may keep a gap, so the cells on each row height cover its sites
set block [ord::get_db_block]
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps row heights are not filled"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fillers $out_dir/final.v
