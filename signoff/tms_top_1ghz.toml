include = ["signoff/tms_top_1ghz.limits.toml", "signoff/tms_top_1ghz_bumps.toml"]
design = "designs/tms_top_1ghz.json"

# the routed slice by default; CI gives the placed slice's netlist and views with -D
[vars]
slice_netlist = "build/1ghz/tms_slice/results/asap7/tms_slice/base/6_final.v"
slice_views = "build/1ghz/tms_slice/views"

[files]
synth = "build/1ghz/tms_top/synth/tms_top.v"
def = "build/1ghz/tms_top/reports/final.def"
gds = "build/1ghz/tms_top/results/asap7/tms_top/base/6_final.gds"

# ports that the locked limits leave out: the resets take the budgets of their own domain's ports,
# the core clock's scan ports in functional mode take 40% of its period, and every port in shift mode
# takes the enqueue budget
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bus_rst_n"
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/tms_top_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tms_top_1ghz_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The slice's routed netlist stands in for each instance in the top's netlist simulations. Its power at the
# top is then given here, as the slice's own sign-off records it.
[power]
macro_mw.tms_slice = 56.43

[[macro]]
name = "tms_slice"
model = ["$slice_netlist"]
lef = "$slice_views/tms_slice.lef"
gds = "build/1ghz/tms_slice/results/asap7/tms_slice/base/6_final.gds"
report = "build/1ghz/signoff/tms_slice_1ghz/report.json"
lib = { slow = "$slice_views/tms_slice_ss.lib", typical = "$slice_views/tms_slice_tt.lib", fast = "$slice_views/tms_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# the bump source points, generated from the floorplan and committed
[[rebuilt]]
committed = "signoff/tms_top_1ghz_bumps.toml"
built = "build/1ghz/tms_top/bumps.toml"

# fields that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = ["deq_desc[47]", "deq_desc[48]", "deq_desc[49]", "deq_desc[50]", "deq_desc[51]", "deq_desc[52]",
         "deq_desc[53]", "deq_desc[54]", "deq_desc[55]", "deq_desc[56]", "deq_desc[57]", "deq_desc[58]",
         "deq_desc[59]", "deq_desc[60]", "deq_desc[61]", "deq_desc[62]", "deq_desc[63]"]
reason = "bits 63 to 47 of the dequeue descriptor are reserved and driven low (interface specification, Descriptor formats)"

[[allow]]
what = "unread_input"
names = ["enq_desc[46]", "enq_desc[47]", "enq_desc[48]", "enq_desc[49]", "enq_desc[50]", "enq_desc[51]",
         "enq_desc[52]", "enq_desc[53]", "enq_desc[54]", "enq_desc[55]", "enq_desc[56]", "enq_desc[57]",
         "enq_desc[58]", "enq_desc[59]", "enq_desc[60]", "enq_desc[61]", "enq_desc[62]", "enq_desc[63]"]
reason = "bits 63 to 46 of the enqueue descriptor are reserved and ignored (interface specification, Descriptor formats)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every register access is a word access to the aligned address, NONSEQ and SEQ are served alike, and bursts and protection are ignored (interface specification, Configuration registers)"

# configuration crossing between bus_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.bus_ack", "u_cfg_crossing.bus_request", "u_cfg_crossing.core_ack", "u_cfg_crossing.core_request", "u_cfg_crossing.read_gray", "u_cfg_crossing.reply_toggle", "u_cfg_crossing.write_gray"]
reason = "the FIFO's Gray-coded pointers, the reset handshake's request and acknowledge, and the reply toggle each enter the other domain through a two-flop synchroniser (design plan, section Clocks and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.g_slot[*].word"]
reason = "a FIFO slot is read on the core side only once the synchronised write pointer has passed it, and is not written again until the synchronised read pointer has left it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.reply_hold"]
reason = "the read reply is loaded a cycle before its toggle flips and holds until the next read, which the bus side issues only after it has taken the reply on the synchronised toggle"
