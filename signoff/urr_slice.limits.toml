# Condor-URR rule slice, the partition placed eight times: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling, twice the slice estimate of 22,000

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% flat static drop

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0     # abstract SRAM model, so an estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_hot_events_per_kcycle"   # one event per cycle on a single hot rule
min = 1000

# Outline at RTL freeze: 53% utilization of the synthesized cells and SRAMs
# (16,749 um2 / 0.53 = 31,602 um2 of core), 230.04 x 137.97 um die
[[goal]]
figure = "die_area_um2"
max = 32000
