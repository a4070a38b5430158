# urr_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Source latency of clk at the slice pin, as measured at the top after its
# clock tree (mean over the eight pins; they spread by about 40 ps at SS). It
# moves no slack here, since every slice path and port budget counts from the
# slice's own registers, but it gives the clock figures their true size.
set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
}
if {[info exists ::env(URR_CORNER)]} {
  set corner $::env(URR_CORNER)
}
set pin_latency [dict create SS 377 TT 298 FF 254]
if {[dict exists $pin_latency $corner]} {
  set_clock_latency -source [dict get $pin_latency $corner] [get_clocks clk]
}

# test mode: scan_en is left free in the flow so that shift paths get hold repair
if {![info exists ::env(URR_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation, and more on the SRAM, which has a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets by interface, counted from the mean register arrival. A
# negative minimum output delay makes the slice hold that output past the
# edge with its own cells at the port: the top's capture flops see the clock
# later than the slice's registers by the OCV of the unshared clock paths.
set outside [at_mean_arrival clk]

# event buses
set_input_delay {*}$outside -max 750 [get_ports {eva_* evb_*}]
set_input_delay {*}$outside -min 20 [get_ports {eva_* evb_*}]
set_output_delay {*}$outside -max 665 [get_ports ev_credit]
set_output_delay {*}$outside -min -70 [get_ports ev_credit]

# notices
set_input_delay {*}$outside -max 655 [get_ports qh_credit]
set_input_delay {*}$outside -min 70 [get_ports qh_credit]
set_output_delay {*}$outside -max 800 [get_ports qh_valid]
set_output_delay {*}$outside -min -10 [get_ports qh_valid]
set_output_delay {*}$outside -max 715 [get_ports qh_data*]
set_output_delay {*}$outside -min -90 [get_ports qh_data*]

# linked commands
set_input_delay {*}$outside -max 490 [get_ports {lko_credit lki_valid lki_data*}]
set_input_delay {*}$outside -min 25 [get_ports {lko_credit lki_valid lki_data*}]
set_output_delay {*}$outside -max 615 [get_ports {lko_valid lko_data* lki_credit}]
set_output_delay {*}$outside -min -80 [get_ports {lko_valid lko_data* lki_credit}]

# limit write
set_input_delay {*}$outside -max 600 [get_ports {lw_valid lw_data*}]
set_input_delay {*}$outside -min 65 [get_ports {lw_valid lw_data*}]
set_output_delay {*}$outside -max 705 [get_ports {lw_done ready}]
set_output_delay {*}$outside -min -20 [get_ports {lw_done ready}]

# reports
set_input_delay {*}$outside -max 230 [get_ports rpt_credit]
set_input_delay {*}$outside -min 35 [get_ports rpt_credit]
set_output_delay {*}$outside -max 415 [get_ports {rpt_valid rpt_last rpt_data*}]
set_output_delay {*}$outside -min -125 [get_ports {rpt_valid rpt_last rpt_data*}]

# time base and reset
set_input_delay {*}$outside -max 690 [get_ports {tick rst_n}]
set_input_delay {*}$outside -min 100 [get_ports {tick rst_n}]

# Scan ports. With scan_en at 0 the scan flops ignore SI, but the kit's
# Liberty times SI either way, so scan_in is timed here like any data port,
# as the top times its own scan_in ports in this mode.
set_input_delay {*}$outside -max 785 [get_ports scan_in*]
set_input_delay {*}$outside -min 75 [get_ports scan_in*]
set_output_delay {*}$outside -max 575 [get_ports scan_out*]
set_output_delay {*}$outside -min -90 [get_ports scan_out*]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In the flow scan_en is free, and it changes only between shift and capture at the
# 10 ns test clock. Its setup to the scan flops and clock gates is allowed ten core
# cycles, as the shift-mode constraints time it. Sign-off holds it constant instead.
if {[info exists ::env(URR_FLOW)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
