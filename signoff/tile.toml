include = "signoff/tile.limits.toml"
design = "design.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "jcp_partition"
lef = "build/partition/abstract/jcp_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/abstract/jcp_partition_slow.lib", typical = "build/partition/abstract/jcp_partition_typical.lib", fast = "build/partition/abstract/jcp_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after global placement"

# Register ring handshake between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle"]
to = ["u_ring_core.u_request_sync.sync_stage1"]
reason = "the ring side's request toggle, taken into clk_core by the two-flop jcp_sync u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_unit", "request_addr", "request_wdata"]
reason = "the ring side holds the request from its toggle's flip until the answer, and the core side takes it only while the synchronized request toggle differs from its acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["answer_toggle"]
to = ["u_ring_node.u_answer_sync.sync_stage1"]
reason = "the core side's acknowledge toggle, taken into clk_ring by the two-flop jcp_sync u_answer_sync"

[[crossing]]
scheme = "qualified"
from = ["answer_done", "answer_rdata"]
reason = "the core side writes the done flag and the read data at the edge that sets its acknowledge toggle and keeps them until the next request, and the ring side takes them only when the synchronized acknowledge toggle equals its request toggle"

# Shift mode only shifts the scan chains and is not searched, so no test-mode entry is needed.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ring_node.u_core_reset_sync.sync_stage1"]
modes = ["func"]
reason = "the core domain's registered reset, taken into clk_ring by the two-flop jcp_sync u_core_reset_sync; the ring side refuses accesses while it is low and for 8 ring cycles after"

# The functional mode does not check the scan inputs' setup (specification, Timing
# exceptions), so the search takes them as asynchronous there. Each reaches only the SI pin
# of its chain's first scan flop inside u_part0 (scripts/check_scan_ports.py), and
# scan_en = 0 holds that flop's mux on D.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part0.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en = 0 holds every scan flop's mux on D, so scan_in, which reaches only the SI pins of the chains' first flops in u_part0, is captured by no register; the scan inputs are timed in shift mode"

# Power and static drop
[power]
mode = "func"
corner = "TT"
workload = "test=workload"
# Supply bumps on the M9 straps, VDD at 20 + 40k um and VSS at 40k um in x and y. Each
# bump feeds its strap at three points across its 10 um footprint, because the solver takes
# a source as a square of the strap's width.
sources.VDD = [
  ["M9", 20.0, 16.0], ["M9", 20.0, 20.0], ["M9", 20.0, 24.0],
  ["M9", 20.0, 56.0], ["M9", 20.0, 60.0], ["M9", 20.0, 64.0],
  ["M9", 20.0, 96.0], ["M9", 20.0, 100.0], ["M9", 20.0, 104.0],
  ["M9", 20.0, 136.0], ["M9", 20.0, 140.0], ["M9", 20.0, 144.0],
  ["M9", 20.0, 176.0], ["M9", 20.0, 180.0], ["M9", 20.0, 184.0],
  ["M9", 20.0, 216.0], ["M9", 20.0, 220.0], ["M9", 20.0, 224.0],
  ["M9", 20.0, 256.0], ["M9", 20.0, 260.0], ["M9", 20.0, 264.0],
  ["M9", 20.0, 296.0], ["M9", 20.0, 300.0], ["M9", 20.0, 304.0],
  ["M9", 20.0, 336.0], ["M9", 20.0, 340.0], ["M9", 20.0, 344.0],
  ["M9", 60.0, 16.0], ["M9", 60.0, 20.0], ["M9", 60.0, 24.0],
  ["M9", 60.0, 56.0], ["M9", 60.0, 60.0], ["M9", 60.0, 64.0],
  ["M9", 60.0, 96.0], ["M9", 60.0, 100.0], ["M9", 60.0, 104.0],
  ["M9", 60.0, 136.0], ["M9", 60.0, 140.0], ["M9", 60.0, 144.0],
  ["M9", 60.0, 176.0], ["M9", 60.0, 180.0], ["M9", 60.0, 184.0],
  ["M9", 60.0, 216.0], ["M9", 60.0, 220.0], ["M9", 60.0, 224.0],
  ["M9", 60.0, 256.0], ["M9", 60.0, 260.0], ["M9", 60.0, 264.0],
  ["M9", 60.0, 296.0], ["M9", 60.0, 300.0], ["M9", 60.0, 304.0],
  ["M9", 60.0, 336.0], ["M9", 60.0, 340.0], ["M9", 60.0, 344.0],
  ["M9", 100.0, 16.0], ["M9", 100.0, 20.0], ["M9", 100.0, 24.0],
  ["M9", 100.0, 56.0], ["M9", 100.0, 60.0], ["M9", 100.0, 64.0],
  ["M9", 100.0, 96.0], ["M9", 100.0, 100.0], ["M9", 100.0, 104.0],
  ["M9", 100.0, 136.0], ["M9", 100.0, 140.0], ["M9", 100.0, 144.0],
  ["M9", 100.0, 176.0], ["M9", 100.0, 180.0], ["M9", 100.0, 184.0],
  ["M9", 100.0, 216.0], ["M9", 100.0, 220.0], ["M9", 100.0, 224.0],
  ["M9", 100.0, 256.0], ["M9", 100.0, 260.0], ["M9", 100.0, 264.0],
  ["M9", 100.0, 296.0], ["M9", 100.0, 300.0], ["M9", 100.0, 304.0],
  ["M9", 100.0, 336.0], ["M9", 100.0, 340.0], ["M9", 100.0, 344.0],
  ["M9", 140.0, 16.0], ["M9", 140.0, 20.0], ["M9", 140.0, 24.0],
  ["M9", 140.0, 56.0], ["M9", 140.0, 60.0], ["M9", 140.0, 64.0],
  ["M9", 140.0, 96.0], ["M9", 140.0, 100.0], ["M9", 140.0, 104.0],
  ["M9", 140.0, 136.0], ["M9", 140.0, 140.0], ["M9", 140.0, 144.0],
  ["M9", 140.0, 176.0], ["M9", 140.0, 180.0], ["M9", 140.0, 184.0],
  ["M9", 140.0, 216.0], ["M9", 140.0, 220.0], ["M9", 140.0, 224.0],
  ["M9", 140.0, 256.0], ["M9", 140.0, 260.0], ["M9", 140.0, 264.0],
  ["M9", 140.0, 296.0], ["M9", 140.0, 300.0], ["M9", 140.0, 304.0],
  ["M9", 140.0, 336.0], ["M9", 140.0, 340.0], ["M9", 140.0, 344.0],
  ["M9", 180.0, 16.0], ["M9", 180.0, 20.0], ["M9", 180.0, 24.0],
  ["M9", 180.0, 56.0], ["M9", 180.0, 60.0], ["M9", 180.0, 64.0],
  ["M9", 180.0, 96.0], ["M9", 180.0, 100.0], ["M9", 180.0, 104.0],
  ["M9", 180.0, 136.0], ["M9", 180.0, 140.0], ["M9", 180.0, 144.0],
  ["M9", 180.0, 176.0], ["M9", 180.0, 180.0], ["M9", 180.0, 184.0],
  ["M9", 180.0, 216.0], ["M9", 180.0, 220.0], ["M9", 180.0, 224.0],
  ["M9", 180.0, 256.0], ["M9", 180.0, 260.0], ["M9", 180.0, 264.0],
  ["M9", 180.0, 296.0], ["M9", 180.0, 300.0], ["M9", 180.0, 304.0],
  ["M9", 180.0, 336.0], ["M9", 180.0, 340.0], ["M9", 180.0, 344.0],
  ["M9", 220.0, 16.0], ["M9", 220.0, 20.0], ["M9", 220.0, 24.0],
  ["M9", 220.0, 56.0], ["M9", 220.0, 60.0], ["M9", 220.0, 64.0],
  ["M9", 220.0, 96.0], ["M9", 220.0, 100.0], ["M9", 220.0, 104.0],
  ["M9", 220.0, 136.0], ["M9", 220.0, 140.0], ["M9", 220.0, 144.0],
  ["M9", 220.0, 176.0], ["M9", 220.0, 180.0], ["M9", 220.0, 184.0],
  ["M9", 220.0, 216.0], ["M9", 220.0, 220.0], ["M9", 220.0, 224.0],
  ["M9", 220.0, 256.0], ["M9", 220.0, 260.0], ["M9", 220.0, 264.0],
  ["M9", 220.0, 296.0], ["M9", 220.0, 300.0], ["M9", 220.0, 304.0],
  ["M9", 220.0, 336.0], ["M9", 220.0, 340.0], ["M9", 220.0, 344.0],
]
sources.VSS = [
  ["M9", 40.0, 36.0], ["M9", 40.0, 40.0], ["M9", 40.0, 44.0],
  ["M9", 40.0, 76.0], ["M9", 40.0, 80.0], ["M9", 40.0, 84.0],
  ["M9", 40.0, 116.0], ["M9", 40.0, 120.0], ["M9", 40.0, 124.0],
  ["M9", 40.0, 156.0], ["M9", 40.0, 160.0], ["M9", 40.0, 164.0],
  ["M9", 40.0, 196.0], ["M9", 40.0, 200.0], ["M9", 40.0, 204.0],
  ["M9", 40.0, 236.0], ["M9", 40.0, 240.0], ["M9", 40.0, 244.0],
  ["M9", 40.0, 276.0], ["M9", 40.0, 280.0], ["M9", 40.0, 284.0],
  ["M9", 40.0, 316.0], ["M9", 40.0, 320.0], ["M9", 40.0, 324.0],
  ["M9", 80.0, 36.0], ["M9", 80.0, 40.0], ["M9", 80.0, 44.0],
  ["M9", 80.0, 76.0], ["M9", 80.0, 80.0], ["M9", 80.0, 84.0],
  ["M9", 80.0, 116.0], ["M9", 80.0, 120.0], ["M9", 80.0, 124.0],
  ["M9", 80.0, 156.0], ["M9", 80.0, 160.0], ["M9", 80.0, 164.0],
  ["M9", 80.0, 196.0], ["M9", 80.0, 200.0], ["M9", 80.0, 204.0],
  ["M9", 80.0, 236.0], ["M9", 80.0, 240.0], ["M9", 80.0, 244.0],
  ["M9", 80.0, 276.0], ["M9", 80.0, 280.0], ["M9", 80.0, 284.0],
  ["M9", 80.0, 316.0], ["M9", 80.0, 320.0], ["M9", 80.0, 324.0],
  ["M9", 120.0, 36.0], ["M9", 120.0, 40.0], ["M9", 120.0, 44.0],
  ["M9", 120.0, 76.0], ["M9", 120.0, 80.0], ["M9", 120.0, 84.0],
  ["M9", 120.0, 116.0], ["M9", 120.0, 120.0], ["M9", 120.0, 124.0],
  ["M9", 120.0, 156.0], ["M9", 120.0, 160.0], ["M9", 120.0, 164.0],
  ["M9", 120.0, 196.0], ["M9", 120.0, 200.0], ["M9", 120.0, 204.0],
  ["M9", 120.0, 236.0], ["M9", 120.0, 240.0], ["M9", 120.0, 244.0],
  ["M9", 120.0, 276.0], ["M9", 120.0, 280.0], ["M9", 120.0, 284.0],
  ["M9", 120.0, 316.0], ["M9", 120.0, 320.0], ["M9", 120.0, 324.0],
  ["M9", 160.0, 36.0], ["M9", 160.0, 40.0], ["M9", 160.0, 44.0],
  ["M9", 160.0, 76.0], ["M9", 160.0, 80.0], ["M9", 160.0, 84.0],
  ["M9", 160.0, 116.0], ["M9", 160.0, 120.0], ["M9", 160.0, 124.0],
  ["M9", 160.0, 156.0], ["M9", 160.0, 160.0], ["M9", 160.0, 164.0],
  ["M9", 160.0, 196.0], ["M9", 160.0, 200.0], ["M9", 160.0, 204.0],
  ["M9", 160.0, 236.0], ["M9", 160.0, 240.0], ["M9", 160.0, 244.0],
  ["M9", 160.0, 276.0], ["M9", 160.0, 280.0], ["M9", 160.0, 284.0],
  ["M9", 160.0, 316.0], ["M9", 160.0, 320.0], ["M9", 160.0, 324.0],
  ["M9", 200.0, 36.0], ["M9", 200.0, 40.0], ["M9", 200.0, 44.0],
  ["M9", 200.0, 76.0], ["M9", 200.0, 80.0], ["M9", 200.0, 84.0],
  ["M9", 200.0, 116.0], ["M9", 200.0, 120.0], ["M9", 200.0, 124.0],
  ["M9", 200.0, 156.0], ["M9", 200.0, 160.0], ["M9", 200.0, 164.0],
  ["M9", 200.0, 196.0], ["M9", 200.0, 200.0], ["M9", 200.0, 204.0],
  ["M9", 200.0, 236.0], ["M9", 200.0, 240.0], ["M9", 200.0, 244.0],
  ["M9", 200.0, 276.0], ["M9", 200.0, 280.0], ["M9", 200.0, 284.0],
  ["M9", 200.0, 316.0], ["M9", 200.0, 320.0], ["M9", 200.0, 324.0],
  ["M9", 240.0, 36.0], ["M9", 240.0, 40.0], ["M9", 240.0, 44.0],
  ["M9", 240.0, 76.0], ["M9", 240.0, 80.0], ["M9", 240.0, 84.0],
  ["M9", 240.0, 116.0], ["M9", 240.0, 120.0], ["M9", 240.0, 124.0],
  ["M9", 240.0, 156.0], ["M9", 240.0, 160.0], ["M9", 240.0, 164.0],
  ["M9", 240.0, 196.0], ["M9", 240.0, 200.0], ["M9", 240.0, 204.0],
  ["M9", 240.0, 236.0], ["M9", 240.0, 240.0], ["M9", 240.0, 244.0],
  ["M9", 240.0, 276.0], ["M9", 240.0, 280.0], ["M9", 240.0, 284.0],
  ["M9", 240.0, 316.0], ["M9", 240.0, 320.0], ["M9", 240.0, 324.0],
]
