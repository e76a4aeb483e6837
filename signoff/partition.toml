include = "signoff/partition.limits.toml"
design = "designs/partition.json"

[files]
synth = "build/partition/synth.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the top's hold-off table, simulated around the partition in the tile bench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after global placement"

# partition port budgets, derived in the specification (Timing budgets)
[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["desc_in_*", "hdr_in_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["desc_out_*"]
modes = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
