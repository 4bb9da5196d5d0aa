include = "signoff/ssb_part.limits.toml"
design = "designs/ssb_part.json"

[files]
synth = "build/ssb_part/synth/ssb_part.v"
def = "build/ssb_part/6_final.def"
gds = "build/ssb_part/6_final.gds"

# Port budgets of the partition, derived in the specification ("Port budgets"): every clk port is
# registered at its pin in both levels, so each side takes 400 ps of the 941 ps period. The ring
# and shift ports take 4 ns of their 10 ns periods.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The LLR bus drives the next copy's input across the channel: its pin and the channel's wire
[[timing.port]]
name = "llr_out_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram_models/fakeram7_64x28.sv"]

# Scan is stitched after global placement: the RTL ties scan_out low and leaves scan_in unread
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on the launching clock where a scan chain passes from ring_clk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers that test_mode bypasses are at the top; the partition only carries the pin"

# Crossings of the ring node's handshake between ring_clk and clk, and the copy number
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack", "u_ring_node.request"]
reason = "four-phase request and acknowledge, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.ring_out_data"]
reason = "held by the clk side while ack is high, and taken by the ring side only once the synchronized ack is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "loaded only while no request is held and the ring is out of reset, so stable while request or its synchronized copy is high, and copied by the clk side only once the synchronized request is seen"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to the copy's number at the top and never changes"

[[mode]]
name = "func"
sdc = ["constraints/ssb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_part_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_part_bist.sdc"]

# Release 1.4's power goal, 90 % of release 1.3's 27.49 mW on the same workload, and the guard band
# that the power recovery keeps on setup (specification, Power)
[[goal]]
figure = "power_mw"
max = 24.74

[[goal]]
figure = "setup_slack_ns"
min = 0.020
