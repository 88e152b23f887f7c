include = "signoff/vdec_slice.limits.toml"
name = "vdec_slice-$rev"
design = "designs/vdec_slice.json"

[vars]
rev = "base"

[files]
synth = "build/vdec_slice/synth/synth.v"
odb = "build/vdec_slice/$rev/final.odb"
gds = "build/vdec_slice/$rev/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vdec_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_slice.sdc"]

# Port budgets of the slice, functional mode

[[timing.port]]
name = ["bus_*", "out_take", "cfg_slice_id*", "core_rst_n", "scan_in*"]   # from the top's R, take and reset registers
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_valid", "out_data*", "out_avail", "credit_*", "cfg_rvalid", "cfg_rdata*", "scan_out*"]   # to the merge and fetch registers
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# RAMs, with the project's own models

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# Slice bench on the slice's own ports, which the top's pins do not show

[[extra_bench]]
top = "slice_reset_tb"
files = ["tb/bench_pkg.sv", "tb/slice_reset_tb.sv"]
plusargs = ["+slice=2", "+slice=5"]
timescale = "1ns/1ps"
