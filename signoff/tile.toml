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
