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

# Unread upper write-data bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable partition field reaches above bit 19 (Jerboa-CP interface, Partition registers), so write-data bits 20 to 31 are not read"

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

# Power and static drop
[power]
mode = "func"
corner = "TT"
workload = "test=workload"
# The tile feeds the M6 supply pins from its M7 bundles, so the sources are the crossings:
# a VDD bundle every 5.376 um from x = 5.264 um and a VSS bundle halfway between, from
# x = 2.576 um, on each of the fourteen straps of its net (scripts/partition_sources.py
# writes this block and compares it with the built tile's M6-to-M7 vias).
sources.VDD = [
  ["M6", 5.264, 1.977], ["M6", 10.64, 1.977], ["M6", 16.016, 1.977], ["M6", 21.392, 1.977], ["M6", 26.768, 1.977],
  ["M6", 32.144, 1.977], ["M6", 37.52, 1.977], ["M6", 42.896, 1.977], ["M6", 48.272, 1.977], ["M6", 53.648, 1.977],
  ["M6", 59.024, 1.977], ["M6", 64.4, 1.977], ["M6", 69.776, 1.977], ["M6", 75.152, 1.977], ["M6", 80.528, 1.977],
  ["M6", 85.904, 1.977], ["M6", 91.28, 1.977], ["M6", 96.656, 1.977], ["M6", 102.032, 1.977], ["M6", 107.408, 1.977],
  ["M6", 112.784, 1.977], ["M6", 118.16, 1.977], ["M6", 123.536, 1.977], ["M6", 128.912, 1.977], ["M6", 134.288, 1.977],
  ["M6", 139.664, 1.977], ["M6", 145.04, 1.977], ["M6", 150.416, 1.977], ["M6", 155.792, 1.977], ["M6", 161.168, 1.977],
  ["M6", 166.544, 1.977], ["M6", 171.92, 1.977], ["M6", 177.296, 1.977], ["M6", 182.672, 1.977], ["M6", 188.048, 1.977],
  ["M6", 193.424, 1.977], ["M6", 198.8, 1.977], ["M6", 5.264, 7.377], ["M6", 10.64, 7.377], ["M6", 16.016, 7.377],
  ["M6", 21.392, 7.377], ["M6", 26.768, 7.377], ["M6", 32.144, 7.377], ["M6", 37.52, 7.377], ["M6", 42.896, 7.377],
  ["M6", 48.272, 7.377], ["M6", 53.648, 7.377], ["M6", 59.024, 7.377], ["M6", 64.4, 7.377], ["M6", 69.776, 7.377],
  ["M6", 75.152, 7.377], ["M6", 80.528, 7.377], ["M6", 85.904, 7.377], ["M6", 91.28, 7.377], ["M6", 96.656, 7.377],
  ["M6", 102.032, 7.377], ["M6", 107.408, 7.377], ["M6", 112.784, 7.377], ["M6", 118.16, 7.377], ["M6", 123.536, 7.377],
  ["M6", 128.912, 7.377], ["M6", 134.288, 7.377], ["M6", 139.664, 7.377], ["M6", 145.04, 7.377], ["M6", 150.416, 7.377],
  ["M6", 155.792, 7.377], ["M6", 161.168, 7.377], ["M6", 166.544, 7.377], ["M6", 171.92, 7.377], ["M6", 177.296, 7.377],
  ["M6", 182.672, 7.377], ["M6", 188.048, 7.377], ["M6", 193.424, 7.377], ["M6", 198.8, 7.377], ["M6", 5.264, 12.777],
  ["M6", 10.64, 12.777], ["M6", 16.016, 12.777], ["M6", 21.392, 12.777], ["M6", 26.768, 12.777], ["M6", 32.144, 12.777],
  ["M6", 37.52, 12.777], ["M6", 42.896, 12.777], ["M6", 48.272, 12.777], ["M6", 53.648, 12.777], ["M6", 59.024, 12.777],
  ["M6", 64.4, 12.777], ["M6", 69.776, 12.777], ["M6", 75.152, 12.777], ["M6", 80.528, 12.777], ["M6", 85.904, 12.777],
  ["M6", 91.28, 12.777], ["M6", 96.656, 12.777], ["M6", 102.032, 12.777], ["M6", 107.408, 12.777], ["M6", 112.784, 12.777],
  ["M6", 118.16, 12.777], ["M6", 123.536, 12.777], ["M6", 128.912, 12.777], ["M6", 134.288, 12.777], ["M6", 139.664, 12.777],
  ["M6", 145.04, 12.777], ["M6", 150.416, 12.777], ["M6", 155.792, 12.777], ["M6", 161.168, 12.777], ["M6", 166.544, 12.777],
  ["M6", 171.92, 12.777], ["M6", 177.296, 12.777], ["M6", 182.672, 12.777], ["M6", 188.048, 12.777], ["M6", 193.424, 12.777],
  ["M6", 198.8, 12.777], ["M6", 5.264, 18.177], ["M6", 10.64, 18.177], ["M6", 16.016, 18.177], ["M6", 21.392, 18.177],
  ["M6", 26.768, 18.177], ["M6", 32.144, 18.177], ["M6", 37.52, 18.177], ["M6", 42.896, 18.177], ["M6", 48.272, 18.177],
  ["M6", 53.648, 18.177], ["M6", 59.024, 18.177], ["M6", 64.4, 18.177], ["M6", 69.776, 18.177], ["M6", 75.152, 18.177],
  ["M6", 80.528, 18.177], ["M6", 85.904, 18.177], ["M6", 91.28, 18.177], ["M6", 96.656, 18.177], ["M6", 102.032, 18.177],
  ["M6", 107.408, 18.177], ["M6", 112.784, 18.177], ["M6", 118.16, 18.177], ["M6", 123.536, 18.177], ["M6", 128.912, 18.177],
  ["M6", 134.288, 18.177], ["M6", 139.664, 18.177], ["M6", 145.04, 18.177], ["M6", 150.416, 18.177], ["M6", 155.792, 18.177],
  ["M6", 161.168, 18.177], ["M6", 166.544, 18.177], ["M6", 171.92, 18.177], ["M6", 177.296, 18.177], ["M6", 182.672, 18.177],
  ["M6", 188.048, 18.177], ["M6", 193.424, 18.177], ["M6", 198.8, 18.177], ["M6", 5.264, 23.577], ["M6", 10.64, 23.577],
  ["M6", 16.016, 23.577], ["M6", 21.392, 23.577], ["M6", 26.768, 23.577], ["M6", 32.144, 23.577], ["M6", 37.52, 23.577],
  ["M6", 42.896, 23.577], ["M6", 48.272, 23.577], ["M6", 53.648, 23.577], ["M6", 59.024, 23.577], ["M6", 64.4, 23.577],
  ["M6", 69.776, 23.577], ["M6", 75.152, 23.577], ["M6", 80.528, 23.577], ["M6", 85.904, 23.577], ["M6", 91.28, 23.577],
  ["M6", 96.656, 23.577], ["M6", 102.032, 23.577], ["M6", 107.408, 23.577], ["M6", 112.784, 23.577], ["M6", 118.16, 23.577],
  ["M6", 123.536, 23.577], ["M6", 128.912, 23.577], ["M6", 134.288, 23.577], ["M6", 139.664, 23.577], ["M6", 145.04, 23.577],
  ["M6", 150.416, 23.577], ["M6", 155.792, 23.577], ["M6", 161.168, 23.577], ["M6", 166.544, 23.577], ["M6", 171.92, 23.577],
  ["M6", 177.296, 23.577], ["M6", 182.672, 23.577], ["M6", 188.048, 23.577], ["M6", 193.424, 23.577], ["M6", 198.8, 23.577],
  ["M6", 5.264, 28.977], ["M6", 10.64, 28.977], ["M6", 16.016, 28.977], ["M6", 21.392, 28.977], ["M6", 26.768, 28.977],
  ["M6", 32.144, 28.977], ["M6", 37.52, 28.977], ["M6", 42.896, 28.977], ["M6", 48.272, 28.977], ["M6", 53.648, 28.977],
  ["M6", 59.024, 28.977], ["M6", 64.4, 28.977], ["M6", 69.776, 28.977], ["M6", 75.152, 28.977], ["M6", 80.528, 28.977],
  ["M6", 85.904, 28.977], ["M6", 91.28, 28.977], ["M6", 96.656, 28.977], ["M6", 102.032, 28.977], ["M6", 107.408, 28.977],
  ["M6", 112.784, 28.977], ["M6", 118.16, 28.977], ["M6", 123.536, 28.977], ["M6", 128.912, 28.977], ["M6", 134.288, 28.977],
  ["M6", 139.664, 28.977], ["M6", 145.04, 28.977], ["M6", 150.416, 28.977], ["M6", 155.792, 28.977], ["M6", 161.168, 28.977],
  ["M6", 166.544, 28.977], ["M6", 171.92, 28.977], ["M6", 177.296, 28.977], ["M6", 182.672, 28.977], ["M6", 188.048, 28.977],
  ["M6", 193.424, 28.977], ["M6", 198.8, 28.977], ["M6", 5.264, 34.377], ["M6", 10.64, 34.377], ["M6", 16.016, 34.377],
  ["M6", 21.392, 34.377], ["M6", 26.768, 34.377], ["M6", 32.144, 34.377], ["M6", 37.52, 34.377], ["M6", 42.896, 34.377],
  ["M6", 48.272, 34.377], ["M6", 53.648, 34.377], ["M6", 59.024, 34.377], ["M6", 64.4, 34.377], ["M6", 69.776, 34.377],
  ["M6", 75.152, 34.377], ["M6", 80.528, 34.377], ["M6", 85.904, 34.377], ["M6", 91.28, 34.377], ["M6", 96.656, 34.377],
  ["M6", 102.032, 34.377], ["M6", 107.408, 34.377], ["M6", 112.784, 34.377], ["M6", 118.16, 34.377], ["M6", 123.536, 34.377],
  ["M6", 128.912, 34.377], ["M6", 134.288, 34.377], ["M6", 139.664, 34.377], ["M6", 145.04, 34.377], ["M6", 150.416, 34.377],
  ["M6", 155.792, 34.377], ["M6", 161.168, 34.377], ["M6", 166.544, 34.377], ["M6", 171.92, 34.377], ["M6", 177.296, 34.377],
  ["M6", 182.672, 34.377], ["M6", 188.048, 34.377], ["M6", 193.424, 34.377], ["M6", 198.8, 34.377], ["M6", 5.264, 39.777],
  ["M6", 10.64, 39.777], ["M6", 16.016, 39.777], ["M6", 21.392, 39.777], ["M6", 26.768, 39.777], ["M6", 32.144, 39.777],
  ["M6", 37.52, 39.777], ["M6", 42.896, 39.777], ["M6", 48.272, 39.777], ["M6", 53.648, 39.777], ["M6", 59.024, 39.777],
  ["M6", 64.4, 39.777], ["M6", 69.776, 39.777], ["M6", 75.152, 39.777], ["M6", 80.528, 39.777], ["M6", 85.904, 39.777],
  ["M6", 91.28, 39.777], ["M6", 96.656, 39.777], ["M6", 102.032, 39.777], ["M6", 107.408, 39.777], ["M6", 112.784, 39.777],
  ["M6", 118.16, 39.777], ["M6", 123.536, 39.777], ["M6", 128.912, 39.777], ["M6", 134.288, 39.777], ["M6", 139.664, 39.777],
  ["M6", 145.04, 39.777], ["M6", 150.416, 39.777], ["M6", 155.792, 39.777], ["M6", 161.168, 39.777], ["M6", 166.544, 39.777],
  ["M6", 171.92, 39.777], ["M6", 177.296, 39.777], ["M6", 182.672, 39.777], ["M6", 188.048, 39.777], ["M6", 193.424, 39.777],
  ["M6", 198.8, 39.777], ["M6", 5.264, 45.177], ["M6", 10.64, 45.177], ["M6", 16.016, 45.177], ["M6", 21.392, 45.177],
  ["M6", 26.768, 45.177], ["M6", 32.144, 45.177], ["M6", 37.52, 45.177], ["M6", 42.896, 45.177], ["M6", 48.272, 45.177],
  ["M6", 53.648, 45.177], ["M6", 59.024, 45.177], ["M6", 64.4, 45.177], ["M6", 69.776, 45.177], ["M6", 75.152, 45.177],
  ["M6", 80.528, 45.177], ["M6", 85.904, 45.177], ["M6", 91.28, 45.177], ["M6", 96.656, 45.177], ["M6", 102.032, 45.177],
  ["M6", 107.408, 45.177], ["M6", 112.784, 45.177], ["M6", 118.16, 45.177], ["M6", 123.536, 45.177], ["M6", 128.912, 45.177],
  ["M6", 134.288, 45.177], ["M6", 139.664, 45.177], ["M6", 145.04, 45.177], ["M6", 150.416, 45.177], ["M6", 155.792, 45.177],
  ["M6", 161.168, 45.177], ["M6", 166.544, 45.177], ["M6", 171.92, 45.177], ["M6", 177.296, 45.177], ["M6", 182.672, 45.177],
  ["M6", 188.048, 45.177], ["M6", 193.424, 45.177], ["M6", 198.8, 45.177], ["M6", 5.264, 50.577], ["M6", 10.64, 50.577],
  ["M6", 16.016, 50.577], ["M6", 21.392, 50.577], ["M6", 26.768, 50.577], ["M6", 32.144, 50.577], ["M6", 37.52, 50.577],
  ["M6", 42.896, 50.577], ["M6", 48.272, 50.577], ["M6", 53.648, 50.577], ["M6", 59.024, 50.577], ["M6", 64.4, 50.577],
  ["M6", 69.776, 50.577], ["M6", 75.152, 50.577], ["M6", 80.528, 50.577], ["M6", 85.904, 50.577], ["M6", 91.28, 50.577],
  ["M6", 96.656, 50.577], ["M6", 102.032, 50.577], ["M6", 107.408, 50.577], ["M6", 112.784, 50.577], ["M6", 118.16, 50.577],
  ["M6", 123.536, 50.577], ["M6", 128.912, 50.577], ["M6", 134.288, 50.577], ["M6", 139.664, 50.577], ["M6", 145.04, 50.577],
  ["M6", 150.416, 50.577], ["M6", 155.792, 50.577], ["M6", 161.168, 50.577], ["M6", 166.544, 50.577], ["M6", 171.92, 50.577],
  ["M6", 177.296, 50.577], ["M6", 182.672, 50.577], ["M6", 188.048, 50.577], ["M6", 193.424, 50.577], ["M6", 198.8, 50.577],
  ["M6", 5.264, 55.977], ["M6", 10.64, 55.977], ["M6", 16.016, 55.977], ["M6", 21.392, 55.977], ["M6", 26.768, 55.977],
  ["M6", 32.144, 55.977], ["M6", 37.52, 55.977], ["M6", 42.896, 55.977], ["M6", 48.272, 55.977], ["M6", 53.648, 55.977],
  ["M6", 59.024, 55.977], ["M6", 64.4, 55.977], ["M6", 69.776, 55.977], ["M6", 75.152, 55.977], ["M6", 80.528, 55.977],
  ["M6", 85.904, 55.977], ["M6", 91.28, 55.977], ["M6", 96.656, 55.977], ["M6", 102.032, 55.977], ["M6", 107.408, 55.977],
  ["M6", 112.784, 55.977], ["M6", 118.16, 55.977], ["M6", 123.536, 55.977], ["M6", 128.912, 55.977], ["M6", 134.288, 55.977],
  ["M6", 139.664, 55.977], ["M6", 145.04, 55.977], ["M6", 150.416, 55.977], ["M6", 155.792, 55.977], ["M6", 161.168, 55.977],
  ["M6", 166.544, 55.977], ["M6", 171.92, 55.977], ["M6", 177.296, 55.977], ["M6", 182.672, 55.977], ["M6", 188.048, 55.977],
  ["M6", 193.424, 55.977], ["M6", 198.8, 55.977], ["M6", 5.264, 61.377], ["M6", 10.64, 61.377], ["M6", 16.016, 61.377],
  ["M6", 21.392, 61.377], ["M6", 26.768, 61.377], ["M6", 32.144, 61.377], ["M6", 37.52, 61.377], ["M6", 42.896, 61.377],
  ["M6", 48.272, 61.377], ["M6", 53.648, 61.377], ["M6", 59.024, 61.377], ["M6", 64.4, 61.377], ["M6", 69.776, 61.377],
  ["M6", 75.152, 61.377], ["M6", 80.528, 61.377], ["M6", 85.904, 61.377], ["M6", 91.28, 61.377], ["M6", 96.656, 61.377],
  ["M6", 102.032, 61.377], ["M6", 107.408, 61.377], ["M6", 112.784, 61.377], ["M6", 118.16, 61.377], ["M6", 123.536, 61.377],
  ["M6", 128.912, 61.377], ["M6", 134.288, 61.377], ["M6", 139.664, 61.377], ["M6", 145.04, 61.377], ["M6", 150.416, 61.377],
  ["M6", 155.792, 61.377], ["M6", 161.168, 61.377], ["M6", 166.544, 61.377], ["M6", 171.92, 61.377], ["M6", 177.296, 61.377],
  ["M6", 182.672, 61.377], ["M6", 188.048, 61.377], ["M6", 193.424, 61.377], ["M6", 198.8, 61.377], ["M6", 5.264, 66.777],
  ["M6", 10.64, 66.777], ["M6", 16.016, 66.777], ["M6", 21.392, 66.777], ["M6", 26.768, 66.777], ["M6", 32.144, 66.777],
  ["M6", 37.52, 66.777], ["M6", 42.896, 66.777], ["M6", 48.272, 66.777], ["M6", 53.648, 66.777], ["M6", 59.024, 66.777],
  ["M6", 64.4, 66.777], ["M6", 69.776, 66.777], ["M6", 75.152, 66.777], ["M6", 80.528, 66.777], ["M6", 85.904, 66.777],
  ["M6", 91.28, 66.777], ["M6", 96.656, 66.777], ["M6", 102.032, 66.777], ["M6", 107.408, 66.777], ["M6", 112.784, 66.777],
  ["M6", 118.16, 66.777], ["M6", 123.536, 66.777], ["M6", 128.912, 66.777], ["M6", 134.288, 66.777], ["M6", 139.664, 66.777],
  ["M6", 145.04, 66.777], ["M6", 150.416, 66.777], ["M6", 155.792, 66.777], ["M6", 161.168, 66.777], ["M6", 166.544, 66.777],
  ["M6", 171.92, 66.777], ["M6", 177.296, 66.777], ["M6", 182.672, 66.777], ["M6", 188.048, 66.777], ["M6", 193.424, 66.777],
  ["M6", 198.8, 66.777], ["M6", 5.264, 72.177], ["M6", 10.64, 72.177], ["M6", 16.016, 72.177], ["M6", 21.392, 72.177],
  ["M6", 26.768, 72.177], ["M6", 32.144, 72.177], ["M6", 37.52, 72.177], ["M6", 42.896, 72.177], ["M6", 48.272, 72.177],
  ["M6", 53.648, 72.177], ["M6", 59.024, 72.177], ["M6", 64.4, 72.177], ["M6", 69.776, 72.177], ["M6", 75.152, 72.177],
  ["M6", 80.528, 72.177], ["M6", 85.904, 72.177], ["M6", 91.28, 72.177], ["M6", 96.656, 72.177], ["M6", 102.032, 72.177],
  ["M6", 107.408, 72.177], ["M6", 112.784, 72.177], ["M6", 118.16, 72.177], ["M6", 123.536, 72.177], ["M6", 128.912, 72.177],
  ["M6", 134.288, 72.177], ["M6", 139.664, 72.177], ["M6", 145.04, 72.177], ["M6", 150.416, 72.177], ["M6", 155.792, 72.177],
  ["M6", 161.168, 72.177], ["M6", 166.544, 72.177], ["M6", 171.92, 72.177], ["M6", 177.296, 72.177], ["M6", 182.672, 72.177],
  ["M6", 188.048, 72.177], ["M6", 193.424, 72.177], ["M6", 198.8, 72.177],
]
sources.VSS = [
  ["M6", 2.576, 1.593], ["M6", 7.952, 1.593], ["M6", 13.328, 1.593], ["M6", 18.704, 1.593], ["M6", 24.08, 1.593],
  ["M6", 29.456, 1.593], ["M6", 34.832, 1.593], ["M6", 40.208, 1.593], ["M6", 45.584, 1.593], ["M6", 50.96, 1.593],
  ["M6", 56.336, 1.593], ["M6", 61.712, 1.593], ["M6", 67.088, 1.593], ["M6", 72.464, 1.593], ["M6", 77.84, 1.593],
  ["M6", 83.216, 1.593], ["M6", 88.592, 1.593], ["M6", 93.968, 1.593], ["M6", 99.344, 1.593], ["M6", 104.72, 1.593],
  ["M6", 110.096, 1.593], ["M6", 115.472, 1.593], ["M6", 120.848, 1.593], ["M6", 126.224, 1.593], ["M6", 131.6, 1.593],
  ["M6", 136.976, 1.593], ["M6", 142.352, 1.593], ["M6", 147.728, 1.593], ["M6", 153.104, 1.593], ["M6", 158.48, 1.593],
  ["M6", 163.856, 1.593], ["M6", 169.232, 1.593], ["M6", 174.608, 1.593], ["M6", 179.984, 1.593], ["M6", 185.36, 1.593],
  ["M6", 190.736, 1.593], ["M6", 196.112, 1.593], ["M6", 201.488, 1.593], ["M6", 2.576, 6.993], ["M6", 7.952, 6.993],
  ["M6", 13.328, 6.993], ["M6", 18.704, 6.993], ["M6", 24.08, 6.993], ["M6", 29.456, 6.993], ["M6", 34.832, 6.993],
  ["M6", 40.208, 6.993], ["M6", 45.584, 6.993], ["M6", 50.96, 6.993], ["M6", 56.336, 6.993], ["M6", 61.712, 6.993],
  ["M6", 67.088, 6.993], ["M6", 72.464, 6.993], ["M6", 77.84, 6.993], ["M6", 83.216, 6.993], ["M6", 88.592, 6.993],
  ["M6", 93.968, 6.993], ["M6", 99.344, 6.993], ["M6", 104.72, 6.993], ["M6", 110.096, 6.993], ["M6", 115.472, 6.993],
  ["M6", 120.848, 6.993], ["M6", 126.224, 6.993], ["M6", 131.6, 6.993], ["M6", 136.976, 6.993], ["M6", 142.352, 6.993],
  ["M6", 147.728, 6.993], ["M6", 153.104, 6.993], ["M6", 158.48, 6.993], ["M6", 163.856, 6.993], ["M6", 169.232, 6.993],
  ["M6", 174.608, 6.993], ["M6", 179.984, 6.993], ["M6", 185.36, 6.993], ["M6", 190.736, 6.993], ["M6", 196.112, 6.993],
  ["M6", 201.488, 6.993], ["M6", 2.576, 12.393], ["M6", 7.952, 12.393], ["M6", 13.328, 12.393], ["M6", 18.704, 12.393],
  ["M6", 24.08, 12.393], ["M6", 29.456, 12.393], ["M6", 34.832, 12.393], ["M6", 40.208, 12.393], ["M6", 45.584, 12.393],
  ["M6", 50.96, 12.393], ["M6", 56.336, 12.393], ["M6", 61.712, 12.393], ["M6", 67.088, 12.393], ["M6", 72.464, 12.393],
  ["M6", 77.84, 12.393], ["M6", 83.216, 12.393], ["M6", 88.592, 12.393], ["M6", 93.968, 12.393], ["M6", 99.344, 12.393],
  ["M6", 104.72, 12.393], ["M6", 110.096, 12.393], ["M6", 115.472, 12.393], ["M6", 120.848, 12.393], ["M6", 126.224, 12.393],
  ["M6", 131.6, 12.393], ["M6", 136.976, 12.393], ["M6", 142.352, 12.393], ["M6", 147.728, 12.393], ["M6", 153.104, 12.393],
  ["M6", 158.48, 12.393], ["M6", 163.856, 12.393], ["M6", 169.232, 12.393], ["M6", 174.608, 12.393], ["M6", 179.984, 12.393],
  ["M6", 185.36, 12.393], ["M6", 190.736, 12.393], ["M6", 196.112, 12.393], ["M6", 201.488, 12.393], ["M6", 2.576, 17.793],
  ["M6", 7.952, 17.793], ["M6", 13.328, 17.793], ["M6", 18.704, 17.793], ["M6", 24.08, 17.793], ["M6", 29.456, 17.793],
  ["M6", 34.832, 17.793], ["M6", 40.208, 17.793], ["M6", 45.584, 17.793], ["M6", 50.96, 17.793], ["M6", 56.336, 17.793],
  ["M6", 61.712, 17.793], ["M6", 67.088, 17.793], ["M6", 72.464, 17.793], ["M6", 77.84, 17.793], ["M6", 83.216, 17.793],
  ["M6", 88.592, 17.793], ["M6", 93.968, 17.793], ["M6", 99.344, 17.793], ["M6", 104.72, 17.793], ["M6", 110.096, 17.793],
  ["M6", 115.472, 17.793], ["M6", 120.848, 17.793], ["M6", 126.224, 17.793], ["M6", 131.6, 17.793], ["M6", 136.976, 17.793],
  ["M6", 142.352, 17.793], ["M6", 147.728, 17.793], ["M6", 153.104, 17.793], ["M6", 158.48, 17.793], ["M6", 163.856, 17.793],
  ["M6", 169.232, 17.793], ["M6", 174.608, 17.793], ["M6", 179.984, 17.793], ["M6", 185.36, 17.793], ["M6", 190.736, 17.793],
  ["M6", 196.112, 17.793], ["M6", 201.488, 17.793], ["M6", 2.576, 23.193], ["M6", 7.952, 23.193], ["M6", 13.328, 23.193],
  ["M6", 18.704, 23.193], ["M6", 24.08, 23.193], ["M6", 29.456, 23.193], ["M6", 34.832, 23.193], ["M6", 40.208, 23.193],
  ["M6", 45.584, 23.193], ["M6", 50.96, 23.193], ["M6", 56.336, 23.193], ["M6", 61.712, 23.193], ["M6", 67.088, 23.193],
  ["M6", 72.464, 23.193], ["M6", 77.84, 23.193], ["M6", 83.216, 23.193], ["M6", 88.592, 23.193], ["M6", 93.968, 23.193],
  ["M6", 99.344, 23.193], ["M6", 104.72, 23.193], ["M6", 110.096, 23.193], ["M6", 115.472, 23.193], ["M6", 120.848, 23.193],
  ["M6", 126.224, 23.193], ["M6", 131.6, 23.193], ["M6", 136.976, 23.193], ["M6", 142.352, 23.193], ["M6", 147.728, 23.193],
  ["M6", 153.104, 23.193], ["M6", 158.48, 23.193], ["M6", 163.856, 23.193], ["M6", 169.232, 23.193], ["M6", 174.608, 23.193],
  ["M6", 179.984, 23.193], ["M6", 185.36, 23.193], ["M6", 190.736, 23.193], ["M6", 196.112, 23.193], ["M6", 201.488, 23.193],
  ["M6", 2.576, 28.593], ["M6", 7.952, 28.593], ["M6", 13.328, 28.593], ["M6", 18.704, 28.593], ["M6", 24.08, 28.593],
  ["M6", 29.456, 28.593], ["M6", 34.832, 28.593], ["M6", 40.208, 28.593], ["M6", 45.584, 28.593], ["M6", 50.96, 28.593],
  ["M6", 56.336, 28.593], ["M6", 61.712, 28.593], ["M6", 67.088, 28.593], ["M6", 72.464, 28.593], ["M6", 77.84, 28.593],
  ["M6", 83.216, 28.593], ["M6", 88.592, 28.593], ["M6", 93.968, 28.593], ["M6", 99.344, 28.593], ["M6", 104.72, 28.593],
  ["M6", 110.096, 28.593], ["M6", 115.472, 28.593], ["M6", 120.848, 28.593], ["M6", 126.224, 28.593], ["M6", 131.6, 28.593],
  ["M6", 136.976, 28.593], ["M6", 142.352, 28.593], ["M6", 147.728, 28.593], ["M6", 153.104, 28.593], ["M6", 158.48, 28.593],
  ["M6", 163.856, 28.593], ["M6", 169.232, 28.593], ["M6", 174.608, 28.593], ["M6", 179.984, 28.593], ["M6", 185.36, 28.593],
  ["M6", 190.736, 28.593], ["M6", 196.112, 28.593], ["M6", 201.488, 28.593], ["M6", 2.576, 33.993], ["M6", 7.952, 33.993],
  ["M6", 13.328, 33.993], ["M6", 18.704, 33.993], ["M6", 24.08, 33.993], ["M6", 29.456, 33.993], ["M6", 34.832, 33.993],
  ["M6", 40.208, 33.993], ["M6", 45.584, 33.993], ["M6", 50.96, 33.993], ["M6", 56.336, 33.993], ["M6", 61.712, 33.993],
  ["M6", 67.088, 33.993], ["M6", 72.464, 33.993], ["M6", 77.84, 33.993], ["M6", 83.216, 33.993], ["M6", 88.592, 33.993],
  ["M6", 93.968, 33.993], ["M6", 99.344, 33.993], ["M6", 104.72, 33.993], ["M6", 110.096, 33.993], ["M6", 115.472, 33.993],
  ["M6", 120.848, 33.993], ["M6", 126.224, 33.993], ["M6", 131.6, 33.993], ["M6", 136.976, 33.993], ["M6", 142.352, 33.993],
  ["M6", 147.728, 33.993], ["M6", 153.104, 33.993], ["M6", 158.48, 33.993], ["M6", 163.856, 33.993], ["M6", 169.232, 33.993],
  ["M6", 174.608, 33.993], ["M6", 179.984, 33.993], ["M6", 185.36, 33.993], ["M6", 190.736, 33.993], ["M6", 196.112, 33.993],
  ["M6", 201.488, 33.993], ["M6", 2.576, 39.393], ["M6", 7.952, 39.393], ["M6", 13.328, 39.393], ["M6", 18.704, 39.393],
  ["M6", 24.08, 39.393], ["M6", 29.456, 39.393], ["M6", 34.832, 39.393], ["M6", 40.208, 39.393], ["M6", 45.584, 39.393],
  ["M6", 50.96, 39.393], ["M6", 56.336, 39.393], ["M6", 61.712, 39.393], ["M6", 67.088, 39.393], ["M6", 72.464, 39.393],
  ["M6", 77.84, 39.393], ["M6", 83.216, 39.393], ["M6", 88.592, 39.393], ["M6", 93.968, 39.393], ["M6", 99.344, 39.393],
  ["M6", 104.72, 39.393], ["M6", 110.096, 39.393], ["M6", 115.472, 39.393], ["M6", 120.848, 39.393], ["M6", 126.224, 39.393],
  ["M6", 131.6, 39.393], ["M6", 136.976, 39.393], ["M6", 142.352, 39.393], ["M6", 147.728, 39.393], ["M6", 153.104, 39.393],
  ["M6", 158.48, 39.393], ["M6", 163.856, 39.393], ["M6", 169.232, 39.393], ["M6", 174.608, 39.393], ["M6", 179.984, 39.393],
  ["M6", 185.36, 39.393], ["M6", 190.736, 39.393], ["M6", 196.112, 39.393], ["M6", 201.488, 39.393], ["M6", 2.576, 44.793],
  ["M6", 7.952, 44.793], ["M6", 13.328, 44.793], ["M6", 18.704, 44.793], ["M6", 24.08, 44.793], ["M6", 29.456, 44.793],
  ["M6", 34.832, 44.793], ["M6", 40.208, 44.793], ["M6", 45.584, 44.793], ["M6", 50.96, 44.793], ["M6", 56.336, 44.793],
  ["M6", 61.712, 44.793], ["M6", 67.088, 44.793], ["M6", 72.464, 44.793], ["M6", 77.84, 44.793], ["M6", 83.216, 44.793],
  ["M6", 88.592, 44.793], ["M6", 93.968, 44.793], ["M6", 99.344, 44.793], ["M6", 104.72, 44.793], ["M6", 110.096, 44.793],
  ["M6", 115.472, 44.793], ["M6", 120.848, 44.793], ["M6", 126.224, 44.793], ["M6", 131.6, 44.793], ["M6", 136.976, 44.793],
  ["M6", 142.352, 44.793], ["M6", 147.728, 44.793], ["M6", 153.104, 44.793], ["M6", 158.48, 44.793], ["M6", 163.856, 44.793],
  ["M6", 169.232, 44.793], ["M6", 174.608, 44.793], ["M6", 179.984, 44.793], ["M6", 185.36, 44.793], ["M6", 190.736, 44.793],
  ["M6", 196.112, 44.793], ["M6", 201.488, 44.793], ["M6", 2.576, 50.193], ["M6", 7.952, 50.193], ["M6", 13.328, 50.193],
  ["M6", 18.704, 50.193], ["M6", 24.08, 50.193], ["M6", 29.456, 50.193], ["M6", 34.832, 50.193], ["M6", 40.208, 50.193],
  ["M6", 45.584, 50.193], ["M6", 50.96, 50.193], ["M6", 56.336, 50.193], ["M6", 61.712, 50.193], ["M6", 67.088, 50.193],
  ["M6", 72.464, 50.193], ["M6", 77.84, 50.193], ["M6", 83.216, 50.193], ["M6", 88.592, 50.193], ["M6", 93.968, 50.193],
  ["M6", 99.344, 50.193], ["M6", 104.72, 50.193], ["M6", 110.096, 50.193], ["M6", 115.472, 50.193], ["M6", 120.848, 50.193],
  ["M6", 126.224, 50.193], ["M6", 131.6, 50.193], ["M6", 136.976, 50.193], ["M6", 142.352, 50.193], ["M6", 147.728, 50.193],
  ["M6", 153.104, 50.193], ["M6", 158.48, 50.193], ["M6", 163.856, 50.193], ["M6", 169.232, 50.193], ["M6", 174.608, 50.193],
  ["M6", 179.984, 50.193], ["M6", 185.36, 50.193], ["M6", 190.736, 50.193], ["M6", 196.112, 50.193], ["M6", 201.488, 50.193],
  ["M6", 2.576, 55.593], ["M6", 7.952, 55.593], ["M6", 13.328, 55.593], ["M6", 18.704, 55.593], ["M6", 24.08, 55.593],
  ["M6", 29.456, 55.593], ["M6", 34.832, 55.593], ["M6", 40.208, 55.593], ["M6", 45.584, 55.593], ["M6", 50.96, 55.593],
  ["M6", 56.336, 55.593], ["M6", 61.712, 55.593], ["M6", 67.088, 55.593], ["M6", 72.464, 55.593], ["M6", 77.84, 55.593],
  ["M6", 83.216, 55.593], ["M6", 88.592, 55.593], ["M6", 93.968, 55.593], ["M6", 99.344, 55.593], ["M6", 104.72, 55.593],
  ["M6", 110.096, 55.593], ["M6", 115.472, 55.593], ["M6", 120.848, 55.593], ["M6", 126.224, 55.593], ["M6", 131.6, 55.593],
  ["M6", 136.976, 55.593], ["M6", 142.352, 55.593], ["M6", 147.728, 55.593], ["M6", 153.104, 55.593], ["M6", 158.48, 55.593],
  ["M6", 163.856, 55.593], ["M6", 169.232, 55.593], ["M6", 174.608, 55.593], ["M6", 179.984, 55.593], ["M6", 185.36, 55.593],
  ["M6", 190.736, 55.593], ["M6", 196.112, 55.593], ["M6", 201.488, 55.593], ["M6", 2.576, 60.993], ["M6", 7.952, 60.993],
  ["M6", 13.328, 60.993], ["M6", 18.704, 60.993], ["M6", 24.08, 60.993], ["M6", 29.456, 60.993], ["M6", 34.832, 60.993],
  ["M6", 40.208, 60.993], ["M6", 45.584, 60.993], ["M6", 50.96, 60.993], ["M6", 56.336, 60.993], ["M6", 61.712, 60.993],
  ["M6", 67.088, 60.993], ["M6", 72.464, 60.993], ["M6", 77.84, 60.993], ["M6", 83.216, 60.993], ["M6", 88.592, 60.993],
  ["M6", 93.968, 60.993], ["M6", 99.344, 60.993], ["M6", 104.72, 60.993], ["M6", 110.096, 60.993], ["M6", 115.472, 60.993],
  ["M6", 120.848, 60.993], ["M6", 126.224, 60.993], ["M6", 131.6, 60.993], ["M6", 136.976, 60.993], ["M6", 142.352, 60.993],
  ["M6", 147.728, 60.993], ["M6", 153.104, 60.993], ["M6", 158.48, 60.993], ["M6", 163.856, 60.993], ["M6", 169.232, 60.993],
  ["M6", 174.608, 60.993], ["M6", 179.984, 60.993], ["M6", 185.36, 60.993], ["M6", 190.736, 60.993], ["M6", 196.112, 60.993],
  ["M6", 201.488, 60.993], ["M6", 2.576, 66.393], ["M6", 7.952, 66.393], ["M6", 13.328, 66.393], ["M6", 18.704, 66.393],
  ["M6", 24.08, 66.393], ["M6", 29.456, 66.393], ["M6", 34.832, 66.393], ["M6", 40.208, 66.393], ["M6", 45.584, 66.393],
  ["M6", 50.96, 66.393], ["M6", 56.336, 66.393], ["M6", 61.712, 66.393], ["M6", 67.088, 66.393], ["M6", 72.464, 66.393],
  ["M6", 77.84, 66.393], ["M6", 83.216, 66.393], ["M6", 88.592, 66.393], ["M6", 93.968, 66.393], ["M6", 99.344, 66.393],
  ["M6", 104.72, 66.393], ["M6", 110.096, 66.393], ["M6", 115.472, 66.393], ["M6", 120.848, 66.393], ["M6", 126.224, 66.393],
  ["M6", 131.6, 66.393], ["M6", 136.976, 66.393], ["M6", 142.352, 66.393], ["M6", 147.728, 66.393], ["M6", 153.104, 66.393],
  ["M6", 158.48, 66.393], ["M6", 163.856, 66.393], ["M6", 169.232, 66.393], ["M6", 174.608, 66.393], ["M6", 179.984, 66.393],
  ["M6", 185.36, 66.393], ["M6", 190.736, 66.393], ["M6", 196.112, 66.393], ["M6", 201.488, 66.393], ["M6", 2.576, 71.793],
  ["M6", 7.952, 71.793], ["M6", 13.328, 71.793], ["M6", 18.704, 71.793], ["M6", 24.08, 71.793], ["M6", 29.456, 71.793],
  ["M6", 34.832, 71.793], ["M6", 40.208, 71.793], ["M6", 45.584, 71.793], ["M6", 50.96, 71.793], ["M6", 56.336, 71.793],
  ["M6", 61.712, 71.793], ["M6", 67.088, 71.793], ["M6", 72.464, 71.793], ["M6", 77.84, 71.793], ["M6", 83.216, 71.793],
  ["M6", 88.592, 71.793], ["M6", 93.968, 71.793], ["M6", 99.344, 71.793], ["M6", 104.72, 71.793], ["M6", 110.096, 71.793],
  ["M6", 115.472, 71.793], ["M6", 120.848, 71.793], ["M6", 126.224, 71.793], ["M6", 131.6, 71.793], ["M6", 136.976, 71.793],
  ["M6", 142.352, 71.793], ["M6", 147.728, 71.793], ["M6", 153.104, 71.793], ["M6", 158.48, 71.793], ["M6", 163.856, 71.793],
  ["M6", 169.232, 71.793], ["M6", 174.608, 71.793], ["M6", 179.984, 71.793], ["M6", 185.36, 71.793], ["M6", 190.736, 71.793],
  ["M6", 196.112, 71.793], ["M6", 201.488, 71.793],
]
