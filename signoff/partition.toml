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
# VDD bundles every 10.752 um from x = 5.264 um and VSS from x = 10.64 um, on each of the
# fourteen VDD and fourteen VSS straps.
sources.VDD = [
  ["M6", 5.264, 1.977], ["M6", 16.016, 1.977], ["M6", 26.768, 1.977], ["M6", 37.52, 1.977], ["M6", 48.272, 1.977],
  ["M6", 59.024, 1.977], ["M6", 69.776, 1.977], ["M6", 80.528, 1.977], ["M6", 91.28, 1.977], ["M6", 102.032, 1.977],
  ["M6", 112.784, 1.977], ["M6", 123.536, 1.977], ["M6", 134.288, 1.977], ["M6", 145.04, 1.977], ["M6", 155.792, 1.977],
  ["M6", 166.544, 1.977], ["M6", 177.296, 1.977], ["M6", 188.048, 1.977], ["M6", 198.8, 1.977],
  ["M6", 5.264, 7.377], ["M6", 16.016, 7.377], ["M6", 26.768, 7.377], ["M6", 37.52, 7.377], ["M6", 48.272, 7.377],
  ["M6", 59.024, 7.377], ["M6", 69.776, 7.377], ["M6", 80.528, 7.377], ["M6", 91.28, 7.377], ["M6", 102.032, 7.377],
  ["M6", 112.784, 7.377], ["M6", 123.536, 7.377], ["M6", 134.288, 7.377], ["M6", 145.04, 7.377], ["M6", 155.792, 7.377],
  ["M6", 166.544, 7.377], ["M6", 177.296, 7.377], ["M6", 188.048, 7.377], ["M6", 198.8, 7.377],
  ["M6", 5.264, 12.777], ["M6", 16.016, 12.777], ["M6", 26.768, 12.777], ["M6", 37.52, 12.777], ["M6", 48.272, 12.777],
  ["M6", 59.024, 12.777], ["M6", 69.776, 12.777], ["M6", 80.528, 12.777], ["M6", 91.28, 12.777], ["M6", 102.032, 12.777],
  ["M6", 112.784, 12.777], ["M6", 123.536, 12.777], ["M6", 134.288, 12.777], ["M6", 145.04, 12.777], ["M6", 155.792, 12.777],
  ["M6", 166.544, 12.777], ["M6", 177.296, 12.777], ["M6", 188.048, 12.777], ["M6", 198.8, 12.777],
  ["M6", 5.264, 18.177], ["M6", 16.016, 18.177], ["M6", 26.768, 18.177], ["M6", 37.52, 18.177], ["M6", 48.272, 18.177],
  ["M6", 59.024, 18.177], ["M6", 69.776, 18.177], ["M6", 80.528, 18.177], ["M6", 91.28, 18.177], ["M6", 102.032, 18.177],
  ["M6", 112.784, 18.177], ["M6", 123.536, 18.177], ["M6", 134.288, 18.177], ["M6", 145.04, 18.177], ["M6", 155.792, 18.177],
  ["M6", 166.544, 18.177], ["M6", 177.296, 18.177], ["M6", 188.048, 18.177], ["M6", 198.8, 18.177],
  ["M6", 5.264, 23.577], ["M6", 16.016, 23.577], ["M6", 26.768, 23.577], ["M6", 37.52, 23.577], ["M6", 48.272, 23.577],
  ["M6", 59.024, 23.577], ["M6", 69.776, 23.577], ["M6", 80.528, 23.577], ["M6", 91.28, 23.577], ["M6", 102.032, 23.577],
  ["M6", 112.784, 23.577], ["M6", 123.536, 23.577], ["M6", 134.288, 23.577], ["M6", 145.04, 23.577], ["M6", 155.792, 23.577],
  ["M6", 166.544, 23.577], ["M6", 177.296, 23.577], ["M6", 188.048, 23.577], ["M6", 198.8, 23.577],
  ["M6", 5.264, 28.977], ["M6", 16.016, 28.977], ["M6", 26.768, 28.977], ["M6", 37.52, 28.977], ["M6", 48.272, 28.977],
  ["M6", 59.024, 28.977], ["M6", 69.776, 28.977], ["M6", 80.528, 28.977], ["M6", 91.28, 28.977], ["M6", 102.032, 28.977],
  ["M6", 112.784, 28.977], ["M6", 123.536, 28.977], ["M6", 134.288, 28.977], ["M6", 145.04, 28.977], ["M6", 155.792, 28.977],
  ["M6", 166.544, 28.977], ["M6", 177.296, 28.977], ["M6", 188.048, 28.977], ["M6", 198.8, 28.977],
  ["M6", 5.264, 34.377], ["M6", 16.016, 34.377], ["M6", 26.768, 34.377], ["M6", 37.52, 34.377], ["M6", 48.272, 34.377],
  ["M6", 59.024, 34.377], ["M6", 69.776, 34.377], ["M6", 80.528, 34.377], ["M6", 91.28, 34.377], ["M6", 102.032, 34.377],
  ["M6", 112.784, 34.377], ["M6", 123.536, 34.377], ["M6", 134.288, 34.377], ["M6", 145.04, 34.377], ["M6", 155.792, 34.377],
  ["M6", 166.544, 34.377], ["M6", 177.296, 34.377], ["M6", 188.048, 34.377], ["M6", 198.8, 34.377],
  ["M6", 5.264, 39.777], ["M6", 16.016, 39.777], ["M6", 26.768, 39.777], ["M6", 37.52, 39.777], ["M6", 48.272, 39.777],
  ["M6", 59.024, 39.777], ["M6", 69.776, 39.777], ["M6", 80.528, 39.777], ["M6", 91.28, 39.777], ["M6", 102.032, 39.777],
  ["M6", 112.784, 39.777], ["M6", 123.536, 39.777], ["M6", 134.288, 39.777], ["M6", 145.04, 39.777], ["M6", 155.792, 39.777],
  ["M6", 166.544, 39.777], ["M6", 177.296, 39.777], ["M6", 188.048, 39.777], ["M6", 198.8, 39.777],
  ["M6", 5.264, 45.177], ["M6", 16.016, 45.177], ["M6", 26.768, 45.177], ["M6", 37.52, 45.177], ["M6", 48.272, 45.177],
  ["M6", 59.024, 45.177], ["M6", 69.776, 45.177], ["M6", 80.528, 45.177], ["M6", 91.28, 45.177], ["M6", 102.032, 45.177],
  ["M6", 112.784, 45.177], ["M6", 123.536, 45.177], ["M6", 134.288, 45.177], ["M6", 145.04, 45.177], ["M6", 155.792, 45.177],
  ["M6", 166.544, 45.177], ["M6", 177.296, 45.177], ["M6", 188.048, 45.177], ["M6", 198.8, 45.177],
  ["M6", 5.264, 50.577], ["M6", 16.016, 50.577], ["M6", 26.768, 50.577], ["M6", 37.52, 50.577], ["M6", 48.272, 50.577],
  ["M6", 59.024, 50.577], ["M6", 69.776, 50.577], ["M6", 80.528, 50.577], ["M6", 91.28, 50.577], ["M6", 102.032, 50.577],
  ["M6", 112.784, 50.577], ["M6", 123.536, 50.577], ["M6", 134.288, 50.577], ["M6", 145.04, 50.577], ["M6", 155.792, 50.577],
  ["M6", 166.544, 50.577], ["M6", 177.296, 50.577], ["M6", 188.048, 50.577], ["M6", 198.8, 50.577],
  ["M6", 5.264, 55.977], ["M6", 16.016, 55.977], ["M6", 26.768, 55.977], ["M6", 37.52, 55.977], ["M6", 48.272, 55.977],
  ["M6", 59.024, 55.977], ["M6", 69.776, 55.977], ["M6", 80.528, 55.977], ["M6", 91.28, 55.977], ["M6", 102.032, 55.977],
  ["M6", 112.784, 55.977], ["M6", 123.536, 55.977], ["M6", 134.288, 55.977], ["M6", 145.04, 55.977], ["M6", 155.792, 55.977],
  ["M6", 166.544, 55.977], ["M6", 177.296, 55.977], ["M6", 188.048, 55.977], ["M6", 198.8, 55.977],
  ["M6", 5.264, 61.377], ["M6", 16.016, 61.377], ["M6", 26.768, 61.377], ["M6", 37.52, 61.377], ["M6", 48.272, 61.377],
  ["M6", 59.024, 61.377], ["M6", 69.776, 61.377], ["M6", 80.528, 61.377], ["M6", 91.28, 61.377], ["M6", 102.032, 61.377],
  ["M6", 112.784, 61.377], ["M6", 123.536, 61.377], ["M6", 134.288, 61.377], ["M6", 145.04, 61.377], ["M6", 155.792, 61.377],
  ["M6", 166.544, 61.377], ["M6", 177.296, 61.377], ["M6", 188.048, 61.377], ["M6", 198.8, 61.377],
  ["M6", 5.264, 66.777], ["M6", 16.016, 66.777], ["M6", 26.768, 66.777], ["M6", 37.52, 66.777], ["M6", 48.272, 66.777],
  ["M6", 59.024, 66.777], ["M6", 69.776, 66.777], ["M6", 80.528, 66.777], ["M6", 91.28, 66.777], ["M6", 102.032, 66.777],
  ["M6", 112.784, 66.777], ["M6", 123.536, 66.777], ["M6", 134.288, 66.777], ["M6", 145.04, 66.777], ["M6", 155.792, 66.777],
  ["M6", 166.544, 66.777], ["M6", 177.296, 66.777], ["M6", 188.048, 66.777], ["M6", 198.8, 66.777],
  ["M6", 5.264, 72.177], ["M6", 16.016, 72.177], ["M6", 26.768, 72.177], ["M6", 37.52, 72.177], ["M6", 48.272, 72.177],
  ["M6", 59.024, 72.177], ["M6", 69.776, 72.177], ["M6", 80.528, 72.177], ["M6", 91.28, 72.177], ["M6", 102.032, 72.177],
  ["M6", 112.784, 72.177], ["M6", 123.536, 72.177], ["M6", 134.288, 72.177], ["M6", 145.04, 72.177], ["M6", 155.792, 72.177],
  ["M6", 166.544, 72.177], ["M6", 177.296, 72.177], ["M6", 188.048, 72.177], ["M6", 198.8, 72.177],
]
sources.VSS = [
  ["M6", 10.64, 1.593], ["M6", 21.392, 1.593], ["M6", 32.144, 1.593], ["M6", 42.896, 1.593], ["M6", 53.648, 1.593],
  ["M6", 64.4, 1.593], ["M6", 75.152, 1.593], ["M6", 85.904, 1.593], ["M6", 96.656, 1.593], ["M6", 107.408, 1.593],
  ["M6", 118.16, 1.593], ["M6", 128.912, 1.593], ["M6", 139.664, 1.593], ["M6", 150.416, 1.593], ["M6", 161.168, 1.593],
  ["M6", 171.92, 1.593], ["M6", 182.672, 1.593], ["M6", 193.424, 1.593],
  ["M6", 10.64, 6.993], ["M6", 21.392, 6.993], ["M6", 32.144, 6.993], ["M6", 42.896, 6.993], ["M6", 53.648, 6.993],
  ["M6", 64.4, 6.993], ["M6", 75.152, 6.993], ["M6", 85.904, 6.993], ["M6", 96.656, 6.993], ["M6", 107.408, 6.993],
  ["M6", 118.16, 6.993], ["M6", 128.912, 6.993], ["M6", 139.664, 6.993], ["M6", 150.416, 6.993], ["M6", 161.168, 6.993],
  ["M6", 171.92, 6.993], ["M6", 182.672, 6.993], ["M6", 193.424, 6.993],
  ["M6", 10.64, 12.393], ["M6", 21.392, 12.393], ["M6", 32.144, 12.393], ["M6", 42.896, 12.393], ["M6", 53.648, 12.393],
  ["M6", 64.4, 12.393], ["M6", 75.152, 12.393], ["M6", 85.904, 12.393], ["M6", 96.656, 12.393], ["M6", 107.408, 12.393],
  ["M6", 118.16, 12.393], ["M6", 128.912, 12.393], ["M6", 139.664, 12.393], ["M6", 150.416, 12.393], ["M6", 161.168, 12.393],
  ["M6", 171.92, 12.393], ["M6", 182.672, 12.393], ["M6", 193.424, 12.393],
  ["M6", 10.64, 17.793], ["M6", 21.392, 17.793], ["M6", 32.144, 17.793], ["M6", 42.896, 17.793], ["M6", 53.648, 17.793],
  ["M6", 64.4, 17.793], ["M6", 75.152, 17.793], ["M6", 85.904, 17.793], ["M6", 96.656, 17.793], ["M6", 107.408, 17.793],
  ["M6", 118.16, 17.793], ["M6", 128.912, 17.793], ["M6", 139.664, 17.793], ["M6", 150.416, 17.793], ["M6", 161.168, 17.793],
  ["M6", 171.92, 17.793], ["M6", 182.672, 17.793], ["M6", 193.424, 17.793],
  ["M6", 10.64, 23.193], ["M6", 21.392, 23.193], ["M6", 32.144, 23.193], ["M6", 42.896, 23.193], ["M6", 53.648, 23.193],
  ["M6", 64.4, 23.193], ["M6", 75.152, 23.193], ["M6", 85.904, 23.193], ["M6", 96.656, 23.193], ["M6", 107.408, 23.193],
  ["M6", 118.16, 23.193], ["M6", 128.912, 23.193], ["M6", 139.664, 23.193], ["M6", 150.416, 23.193], ["M6", 161.168, 23.193],
  ["M6", 171.92, 23.193], ["M6", 182.672, 23.193], ["M6", 193.424, 23.193],
  ["M6", 10.64, 28.593], ["M6", 21.392, 28.593], ["M6", 32.144, 28.593], ["M6", 42.896, 28.593], ["M6", 53.648, 28.593],
  ["M6", 64.4, 28.593], ["M6", 75.152, 28.593], ["M6", 85.904, 28.593], ["M6", 96.656, 28.593], ["M6", 107.408, 28.593],
  ["M6", 118.16, 28.593], ["M6", 128.912, 28.593], ["M6", 139.664, 28.593], ["M6", 150.416, 28.593], ["M6", 161.168, 28.593],
  ["M6", 171.92, 28.593], ["M6", 182.672, 28.593], ["M6", 193.424, 28.593],
  ["M6", 10.64, 33.993], ["M6", 21.392, 33.993], ["M6", 32.144, 33.993], ["M6", 42.896, 33.993], ["M6", 53.648, 33.993],
  ["M6", 64.4, 33.993], ["M6", 75.152, 33.993], ["M6", 85.904, 33.993], ["M6", 96.656, 33.993], ["M6", 107.408, 33.993],
  ["M6", 118.16, 33.993], ["M6", 128.912, 33.993], ["M6", 139.664, 33.993], ["M6", 150.416, 33.993], ["M6", 161.168, 33.993],
  ["M6", 171.92, 33.993], ["M6", 182.672, 33.993], ["M6", 193.424, 33.993],
  ["M6", 10.64, 39.393], ["M6", 21.392, 39.393], ["M6", 32.144, 39.393], ["M6", 42.896, 39.393], ["M6", 53.648, 39.393],
  ["M6", 64.4, 39.393], ["M6", 75.152, 39.393], ["M6", 85.904, 39.393], ["M6", 96.656, 39.393], ["M6", 107.408, 39.393],
  ["M6", 118.16, 39.393], ["M6", 128.912, 39.393], ["M6", 139.664, 39.393], ["M6", 150.416, 39.393], ["M6", 161.168, 39.393],
  ["M6", 171.92, 39.393], ["M6", 182.672, 39.393], ["M6", 193.424, 39.393],
  ["M6", 10.64, 44.793], ["M6", 21.392, 44.793], ["M6", 32.144, 44.793], ["M6", 42.896, 44.793], ["M6", 53.648, 44.793],
  ["M6", 64.4, 44.793], ["M6", 75.152, 44.793], ["M6", 85.904, 44.793], ["M6", 96.656, 44.793], ["M6", 107.408, 44.793],
  ["M6", 118.16, 44.793], ["M6", 128.912, 44.793], ["M6", 139.664, 44.793], ["M6", 150.416, 44.793], ["M6", 161.168, 44.793],
  ["M6", 171.92, 44.793], ["M6", 182.672, 44.793], ["M6", 193.424, 44.793],
  ["M6", 10.64, 50.193], ["M6", 21.392, 50.193], ["M6", 32.144, 50.193], ["M6", 42.896, 50.193], ["M6", 53.648, 50.193],
  ["M6", 64.4, 50.193], ["M6", 75.152, 50.193], ["M6", 85.904, 50.193], ["M6", 96.656, 50.193], ["M6", 107.408, 50.193],
  ["M6", 118.16, 50.193], ["M6", 128.912, 50.193], ["M6", 139.664, 50.193], ["M6", 150.416, 50.193], ["M6", 161.168, 50.193],
  ["M6", 171.92, 50.193], ["M6", 182.672, 50.193], ["M6", 193.424, 50.193],
  ["M6", 10.64, 55.593], ["M6", 21.392, 55.593], ["M6", 32.144, 55.593], ["M6", 42.896, 55.593], ["M6", 53.648, 55.593],
  ["M6", 64.4, 55.593], ["M6", 75.152, 55.593], ["M6", 85.904, 55.593], ["M6", 96.656, 55.593], ["M6", 107.408, 55.593],
  ["M6", 118.16, 55.593], ["M6", 128.912, 55.593], ["M6", 139.664, 55.593], ["M6", 150.416, 55.593], ["M6", 161.168, 55.593],
  ["M6", 171.92, 55.593], ["M6", 182.672, 55.593], ["M6", 193.424, 55.593],
  ["M6", 10.64, 60.993], ["M6", 21.392, 60.993], ["M6", 32.144, 60.993], ["M6", 42.896, 60.993], ["M6", 53.648, 60.993],
  ["M6", 64.4, 60.993], ["M6", 75.152, 60.993], ["M6", 85.904, 60.993], ["M6", 96.656, 60.993], ["M6", 107.408, 60.993],
  ["M6", 118.16, 60.993], ["M6", 128.912, 60.993], ["M6", 139.664, 60.993], ["M6", 150.416, 60.993], ["M6", 161.168, 60.993],
  ["M6", 171.92, 60.993], ["M6", 182.672, 60.993], ["M6", 193.424, 60.993],
  ["M6", 10.64, 66.393], ["M6", 21.392, 66.393], ["M6", 32.144, 66.393], ["M6", 42.896, 66.393], ["M6", 53.648, 66.393],
  ["M6", 64.4, 66.393], ["M6", 75.152, 66.393], ["M6", 85.904, 66.393], ["M6", 96.656, 66.393], ["M6", 107.408, 66.393],
  ["M6", 118.16, 66.393], ["M6", 128.912, 66.393], ["M6", 139.664, 66.393], ["M6", 150.416, 66.393], ["M6", 161.168, 66.393],
  ["M6", 171.92, 66.393], ["M6", 182.672, 66.393], ["M6", 193.424, 66.393],
  ["M6", 10.64, 71.793], ["M6", 21.392, 71.793], ["M6", 32.144, 71.793], ["M6", 42.896, 71.793], ["M6", 53.648, 71.793],
  ["M6", 64.4, 71.793], ["M6", 75.152, 71.793], ["M6", 85.904, 71.793], ["M6", 96.656, 71.793], ["M6", 107.408, 71.793],
  ["M6", 118.16, 71.793], ["M6", 128.912, 71.793], ["M6", 139.664, 71.793], ["M6", 150.416, 71.793], ["M6", 161.168, 71.793],
  ["M6", 171.92, 71.793], ["M6", 182.672, 71.793], ["M6", 193.424, 71.793],
]
