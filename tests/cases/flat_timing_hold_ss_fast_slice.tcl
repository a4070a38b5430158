# Every cell of u_slice1 20% faster on early paths: hold at SS fails on the
# paths that the slice launches into the top
set fast_cells [get_cells u_slice1/*]
puts "derated cells: [llength $fast_cells]"
set_timing_derate -early -cell_delay 0.80 $fast_cells
