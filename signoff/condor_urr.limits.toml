# Condor-URR subsystem top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling, twice the top estimate of 14,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% flat static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# events in, ready out, west edge
[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# quota-hold notices out, west edge
[[timing.port]]
name = "qh_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# time base tick in
[[timing.port]]
name = "tb_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# report stream out, ready in, east edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on reg_clk, north edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port and mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_spread_events_per_kcycle"   # two events per cycle, rules spread over slices
min = 2000

[[goal]]
figure = "bench_hot_events_per_kcycle"      # one event per cycle on a single hot rule
min = 1000

[[goal]]
figure = "bench_notice_latency_cycles"      # event in to quota-hold notice out, no contention
max = 12

# Outline at RTL freeze: four columns of slices with 12 um channels, two rows
# about the spine and the keep-out's lift, 970.2 x 375.9 um die
[[goal]]
figure = "die_area_um2"
max = 366000
