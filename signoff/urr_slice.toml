# urr_slice: the hardened rule slice, placed eight times
include = "signoff/urr_slice.limits.toml"
design = "designs/urr_slice.json"
patience = 3

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/urr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urr_slice_shift.sdc"]

# The seconds WRAP run needs about 9.5 million cycles (27 s of RTL simulation), too
# long for the gate-level repeats of the main runs, so it stands as a bench of its own.
[[extra_bench]]
top = "urr_slice_tb"
files = ["rtl/model/ICGx1_ASAP7_75t_R.sv", "tb/urr_ref_model.sv", "tb/urr_slice_tb.sv"]
plusargs = ["+test=wrap"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# Slice port budgets by interface, derived in the specification (section Slice
# port budgets). The specific entries come first, since the first entry that
# matches binds.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.075, 3.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.075, 0.785]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [-0.090, 0.575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eva_*"
input_ns = [0.020, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evb_*"
input_ns = [0.020, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ev_credit"
output_ns = [-0.070, 0.665]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qh_credit"
input_ns = [0.070, 0.655]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qh_valid"
output_ns = [-0.010, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qh_data*"
output_ns = [-0.090, 0.715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lko_credit"
input_ns = [0.025, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lki_valid"
input_ns = [0.025, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lki_data*"
input_ns = [0.025, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lko_valid"
output_ns = [-0.080, 0.615]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lko_data*"
output_ns = [-0.080, 0.615]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lki_credit"
output_ns = [-0.080, 0.615]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lw_*"
input_ns = [0.065, 0.600]
output_ns = [-0.020, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ready"
output_ns = [-0.020, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rpt_credit"
input_ns = [0.035, 0.230]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rpt_*"
output_ns = [-0.125, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tick"
input_ns = [0.100, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.100, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.02, 0.75]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
