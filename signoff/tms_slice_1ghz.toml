include = "signoff/tms_slice_1ghz.limits.toml"
design = "designs/tms_slice_1ghz.json"

[files]
synth = "build/1ghz/tms_slice/synth/tms_slice.v"
def = "build/1ghz/tms_slice/reports/final.def"
gds = "build/1ghz/tms_slice/results/asap7/tms_slice/base/6_final.gds"

# port budgets of the partition, derived in the design plan, section 1 GHz speed grade
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/tms_slice_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tms_slice_1ghz_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# SRAM power for IR at one access per cycle of 1 GHz: the statement of work's figures at 850 MHz (section
# Targets) times 1,000/850, the same energy per access
[power]
macro_mw.fakeram7_256x32 = 3.53
macro_mw.fakeregfile_128x64 = 4.71
