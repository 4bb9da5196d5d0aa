include = ["signoff/ssb_top.limits.toml", "signoff/ssb_top.bumps.toml"]
design = "designs/ssb_top.json"

[files]
synth = "build/ssb_top/synth/ssb_top.v"
def = "build/ssb_top/6_final.def"
gds = "build/ssb_top/6_final.gds"

# Port budgets beyond the locked ones: every port's driver and load; the locked IQ, report and
# LLR budgets held in the test modes as well; scan ports at 300 ps in func and bist and 3.8 ns of
# the 10 ns shift period in the test modes, inside the partition's own; the resets are synchronous inputs
# in the test modes, where test_mode bypasses their synchronizers.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "iq_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "llr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "*rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

# Scan is stitched by the layout flow after global placement. The RTL joins each copy's scan pins
# straight to the top's ports and ties the top chains' outputs low; the layout adds exit segments
# behind some copies' chains and the top's own chains. With scan_en at 0 a copy's scan_in pins
# reach only deselected SI pins inside it, so the comparison holds them at 0 in both netlists.
[[inserted]]
hold = { scan_en = 0, "ssb_part/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain leaves a copy for top flops, or passes between ring_clk and clk flops"

# Crossings of the top's own ring node, the same handshake as in each copy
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

# BIST between the TAP (tck) and the controller (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_select", "u_tap.bist_launch", "u_bist_ctrl.done"]
reason = "the BIST select and the launch toggle enter the clk synchronizer, done enters the tck one"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.cycles", "u_bist_ctrl.fail"]
to = ["u_tap.dr_shift"]
reason = "written only at a run's end, while done is low, and captured by the TAP only once the synchronized done is seen; a launch or rst_n clears done alone"

# Resets. Each synchronizer asserts its output at once through the second stage's set and releases
# it two edges after the pin. The registers behind it reset synchronously, so an assertion can meet
# an edge at any time; the reset is then held for its minimum length (16 clk or 8 ring_clk cycles),
# and every later edge takes it cleanly. In the test modes test_mode bypasses the synchronizers and
# the tester drives the resets in step with the clocks.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_stage1", "u_rst_sync.u_stage2"]
modes = ["func", "bist"]
reason = "two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.u_stage1", "u_ring_rst_sync.u_stage2"]
modes = ["func", "bist"]
reason = "two-flop reset synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion through the synchronizer's set, held for the reset's minimum length, with a synchronous release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_rst_sync.u_stage1", "u_rst_sync.u_stage2", "u_ring_rst_sync.u_stage1", "u_ring_rst_sync.u_stage2"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the synchronizers, which are not scanned, so their state is never read in the test modes"

# trst_n clears every TAP flop directly, as IEEE 1149.1 allows, and its release meets tck with TMS
# high, so the controller stays in Test-Logic-Reset for that edge
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_done_sync.stage1", "u_tap.u_done_sync.sync_out"]
reason = "clears the done synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset on flops with an asynchronous clear, released while TMS is high"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram_models/fakeram7_64x28.sv"]

# The partition as hardened: its routed layout and the views written from it, one corner a session
[[macro]]
name = "ssb_part"
lef = "build/ssb_part/abstract/ssb_part.lef"
gds = "build/ssb_part/6_final.gds"
# The partition's own whole sign-off run (make signoff writes it there)
report = "build/signoff/ssb_part/report.json"
lib = { slow = "build/ssb_part/abstract/ssb_part_slow.lib", typical = "build/ssb_part/abstract/ssb_part_typical.lib", fast = "build/ssb_part/abstract/ssb_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ssb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_top_bist.sdc"]

# Release 1.4's power goal, 90 % of release 1.3's 225.93 mW on the same workload, and the guard band
# that the power recovery keeps on setup (specification, Power)
[[goal]]
figure = "power_mw"
max = 203.3

[[goal]]
figure = "setup_slack_ns"
min = 0.020
