# The feed points are written by flow/scripts/feed_points.tcl (make flow-feed)
# and committed, so that sign-off reads them without a build.
include = ["signoff/orx_cal.limits.toml", "signoff/orx_cal.feed.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[rebuilt]]
committed = "signoff/orx_cal.feed.toml"
built = "build/flow/results/feed_points.toml"

# The block's LEF and Liberty views are written by make views (flow/views.mk)
# and committed for the top.
[[rebuilt]]
committed = "views/orx_cal.lef"
built = "build/flow/views/orx_cal.lef"

[[rebuilt]]
committed = "views/orx_cal_*.lib"
built = "build/flow/views/orx_cal_*.lib"

# Timing modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port budgets in shift, where the tester drives and strobes every port on
# scan_clk: 2.0 ns each way, and the AHB side as in capture. Static test
# pins have a bound and no budget.
[[timing.port]]
name = ["rx_*", "tone_*", "lrn_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
load_ff = 10

# Scan is stitched in the layout: SDFH flops with SE on scan_en, and the
# chains between the RTL's scan_in and scan_out ports, which the RTL leaves
# unread and tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from one clock root to another"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes SEQ and NONSEQ transfers alike, so only HTRANS[1] is read"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_bridge.ack_toggle", "u_dsp_bridge.request_toggle", "u_orx_bridge.ack_toggle", "u_orx_bridge.request_toggle", "u_dsp_regs.irq_level", "u_orx_regs.irq_level", "u_sample_fifo.rd_gray", "u_sample_fifo.wr_gray", "u_sample_fifo.rd_binary[4]", "u_sample_fifo.wr_binary[4]"]
reason = "bridge request and acknowledge toggles, interrupt levels and the FIFO's Gray pointers, each into a two-flop synchronizer; a pointer's top Gray bit equals its binary count's top bit, and synthesis merged the two registers"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_dsp_rst_sync.u_sync.stage1_q", "u_dsp_rst_in_orx.u_sync.stage1_q", "u_dsp_rst_in_ahb.u_sync.stage1_q"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["orx_rst_n"]
to = ["u_orx_rst_sync.u_sync.stage1_q", "u_orx_rst_in_dsp.u_sync.stage1_q", "u_orx_rst_in_ahb.u_sync.stage1_q"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_ahb_rst_in_dsp.u_sync.stage1_q", "u_ahb_rst_in_orx.u_sync.stage1_q"]
modes = ["func"]
reason = "the bus reset is synchronous to hclk, and reaches the dsp and orx domains only through their reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_entry[*].value"]
reason = "FIFO entries are written before the write pointer moves past them and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_dsp_bridge.far_addr", "u_dsp_bridge.far_wdata", "u_dsp_bridge.far_write", "u_orx_bridge.far_addr", "u_orx_bridge.far_wdata", "u_orx_bridge.far_write", "u_dsp_bridge.near_rdata", "u_orx_bridge.near_rdata"]
reason = "bridge address, write data and direction are held from the request toggle until the acknowledge returns, and read data from the acknowledge until the next request; each side samples them after its synchronized toggle"

[[crossing]]
scheme = "static"
from = ["scan_pulses"]
reason = "the tester sets the pulse count before a capture and holds it through the capture, and functional mode holds it at 0"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "orx_rst_n", "ahb_hresetn"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, so the tester's resets reach the flops directly; the tester holds them inactive through shift and capture"

# macros: the kit's views, our own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
