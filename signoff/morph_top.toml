include = "signoff/morph_top.limits.toml"
design = "design.json"

[vars]
results = "build/morph_top/results/asap7/morph_top/base"
stage = "build/morph_stage/results/asap7/morph_stage/base"
tophat = "build/morph_tophat/results/asap7/morph_tophat/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/morph_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morph_top_shift.sdc"]

# PORTS WITHOUT A SPECIFIED BUDGET
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

# HARDENED PARTITIONS
[[macro]]
name = "morph_stage"
lef = "$stage/morph_stage.lef"
gds = "$stage/6_final.gds"
lib = { slow = "$stage/morph_stage_slow.lib", typical = "$stage/morph_stage_typ.lib", fast = "$stage/morph_stage_fast.lib" }

[[macro]]
name = "morph_tophat"
lef = "$tophat/morph_tophat.lef"
gds = "$tophat/6_final.gds"
lib = { slow = "$tophat/morph_tophat_slow.lib", typical = "$tophat/morph_tophat_typ.lib", fast = "$tophat/morph_tophat_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their two-flop reset synchronisers"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The SoC grid's lowest straps run east to west above the block every 21.6 um, from y = 10.8 um, and land
# on every M9 strap they cross. VDD straps stand at x = 8.28 + 21.6 k and VSS straps at x = 5.08 + 21.6 k.
[power]
sources.VDD = [
  ["M9", 8.28, 10.8], ["M9", 8.28, 32.4], ["M9", 8.28, 54], ["M9", 8.28, 75.6], ["M9", 8.28, 97.2], ["M9", 8.28, 118.8], ["M9", 8.28, 140.4], ["M9", 8.28, 162],
  ["M9", 29.88, 10.8], ["M9", 29.88, 32.4], ["M9", 29.88, 54], ["M9", 29.88, 75.6], ["M9", 29.88, 97.2], ["M9", 29.88, 118.8], ["M9", 29.88, 140.4], ["M9", 29.88, 162],
  ["M9", 51.48, 10.8], ["M9", 51.48, 32.4], ["M9", 51.48, 54], ["M9", 51.48, 75.6], ["M9", 51.48, 97.2], ["M9", 51.48, 118.8], ["M9", 51.48, 140.4], ["M9", 51.48, 162],
  ["M9", 73.08, 10.8], ["M9", 73.08, 32.4], ["M9", 73.08, 54], ["M9", 73.08, 75.6], ["M9", 73.08, 97.2], ["M9", 73.08, 118.8], ["M9", 73.08, 140.4], ["M9", 73.08, 162],
  ["M9", 94.68, 10.8], ["M9", 94.68, 32.4], ["M9", 94.68, 54], ["M9", 94.68, 75.6], ["M9", 94.68, 97.2], ["M9", 94.68, 118.8], ["M9", 94.68, 140.4], ["M9", 94.68, 162],
  ["M9", 116.28, 10.8], ["M9", 116.28, 32.4], ["M9", 116.28, 54], ["M9", 116.28, 75.6], ["M9", 116.28, 97.2], ["M9", 116.28, 118.8], ["M9", 116.28, 140.4], ["M9", 116.28, 162],
  ["M9", 137.88, 10.8], ["M9", 137.88, 32.4], ["M9", 137.88, 54], ["M9", 137.88, 75.6], ["M9", 137.88, 97.2], ["M9", 137.88, 118.8], ["M9", 137.88, 140.4], ["M9", 137.88, 162],
  ["M9", 159.48, 10.8], ["M9", 159.48, 32.4], ["M9", 159.48, 54], ["M9", 159.48, 75.6], ["M9", 159.48, 97.2], ["M9", 159.48, 118.8], ["M9", 159.48, 140.4], ["M9", 159.48, 162],
  ["M9", 181.08, 10.8], ["M9", 181.08, 32.4], ["M9", 181.08, 54], ["M9", 181.08, 75.6], ["M9", 181.08, 97.2], ["M9", 181.08, 118.8], ["M9", 181.08, 140.4], ["M9", 181.08, 162],
  ["M9", 202.68, 10.8], ["M9", 202.68, 32.4], ["M9", 202.68, 54], ["M9", 202.68, 75.6], ["M9", 202.68, 97.2], ["M9", 202.68, 118.8], ["M9", 202.68, 140.4], ["M9", 202.68, 162],
  ["M9", 224.28, 10.8], ["M9", 224.28, 32.4], ["M9", 224.28, 54], ["M9", 224.28, 75.6], ["M9", 224.28, 97.2], ["M9", 224.28, 118.8], ["M9", 224.28, 140.4], ["M9", 224.28, 162],
  ["M9", 245.88, 10.8], ["M9", 245.88, 32.4], ["M9", 245.88, 54], ["M9", 245.88, 75.6], ["M9", 245.88, 97.2], ["M9", 245.88, 118.8], ["M9", 245.88, 140.4], ["M9", 245.88, 162],
  ["M9", 267.48, 10.8], ["M9", 267.48, 32.4], ["M9", 267.48, 54], ["M9", 267.48, 75.6], ["M9", 267.48, 97.2], ["M9", 267.48, 118.8], ["M9", 267.48, 140.4], ["M9", 267.48, 162],
  ["M9", 289.08, 10.8], ["M9", 289.08, 32.4], ["M9", 289.08, 54], ["M9", 289.08, 75.6], ["M9", 289.08, 97.2], ["M9", 289.08, 118.8], ["M9", 289.08, 140.4], ["M9", 289.08, 162],
  ["M9", 310.68, 10.8], ["M9", 310.68, 32.4], ["M9", 310.68, 54], ["M9", 310.68, 75.6], ["M9", 310.68, 97.2], ["M9", 310.68, 118.8], ["M9", 310.68, 140.4], ["M9", 310.68, 162],
  ["M9", 332.28, 10.8], ["M9", 332.28, 32.4], ["M9", 332.28, 54], ["M9", 332.28, 75.6], ["M9", 332.28, 97.2], ["M9", 332.28, 118.8], ["M9", 332.28, 140.4], ["M9", 332.28, 162],
  ["M9", 353.88, 10.8], ["M9", 353.88, 32.4], ["M9", 353.88, 54], ["M9", 353.88, 75.6], ["M9", 353.88, 97.2], ["M9", 353.88, 118.8], ["M9", 353.88, 140.4], ["M9", 353.88, 162],
  ["M9", 375.48, 10.8], ["M9", 375.48, 32.4], ["M9", 375.48, 54], ["M9", 375.48, 75.6], ["M9", 375.48, 97.2], ["M9", 375.48, 118.8], ["M9", 375.48, 140.4], ["M9", 375.48, 162],
  ["M9", 397.08, 10.8], ["M9", 397.08, 32.4], ["M9", 397.08, 54], ["M9", 397.08, 75.6], ["M9", 397.08, 97.2], ["M9", 397.08, 118.8], ["M9", 397.08, 140.4], ["M9", 397.08, 162],
  ["M9", 418.68, 10.8], ["M9", 418.68, 32.4], ["M9", 418.68, 54], ["M9", 418.68, 75.6], ["M9", 418.68, 97.2], ["M9", 418.68, 118.8], ["M9", 418.68, 140.4], ["M9", 418.68, 162],
  ["M9", 440.28, 10.8], ["M9", 440.28, 32.4], ["M9", 440.28, 54], ["M9", 440.28, 75.6], ["M9", 440.28, 97.2], ["M9", 440.28, 118.8], ["M9", 440.28, 140.4], ["M9", 440.28, 162],
  ["M9", 461.88, 10.8], ["M9", 461.88, 32.4], ["M9", 461.88, 54], ["M9", 461.88, 75.6], ["M9", 461.88, 97.2], ["M9", 461.88, 118.8], ["M9", 461.88, 140.4], ["M9", 461.88, 162],
  ["M9", 483.48, 10.8], ["M9", 483.48, 32.4], ["M9", 483.48, 54], ["M9", 483.48, 75.6], ["M9", 483.48, 97.2], ["M9", 483.48, 118.8], ["M9", 483.48, 140.4], ["M9", 483.48, 162],
  ["M9", 505.08, 10.8], ["M9", 505.08, 32.4], ["M9", 505.08, 54], ["M9", 505.08, 75.6], ["M9", 505.08, 97.2], ["M9", 505.08, 118.8], ["M9", 505.08, 140.4], ["M9", 505.08, 162],
  ["M9", 526.68, 10.8], ["M9", 526.68, 32.4], ["M9", 526.68, 54], ["M9", 526.68, 75.6], ["M9", 526.68, 97.2], ["M9", 526.68, 118.8], ["M9", 526.68, 140.4], ["M9", 526.68, 162],
  ["M9", 548.28, 10.8], ["M9", 548.28, 32.4], ["M9", 548.28, 54], ["M9", 548.28, 75.6], ["M9", 548.28, 97.2], ["M9", 548.28, 118.8], ["M9", 548.28, 140.4], ["M9", 548.28, 162],
  ["M9", 569.88, 10.8], ["M9", 569.88, 32.4], ["M9", 569.88, 54], ["M9", 569.88, 75.6], ["M9", 569.88, 97.2], ["M9", 569.88, 118.8], ["M9", 569.88, 140.4], ["M9", 569.88, 162],
  ["M9", 591.48, 10.8], ["M9", 591.48, 32.4], ["M9", 591.48, 54], ["M9", 591.48, 75.6], ["M9", 591.48, 97.2], ["M9", 591.48, 118.8], ["M9", 591.48, 140.4], ["M9", 591.48, 162],
  ["M9", 613.08, 10.8], ["M9", 613.08, 32.4], ["M9", 613.08, 54], ["M9", 613.08, 75.6], ["M9", 613.08, 97.2], ["M9", 613.08, 118.8], ["M9", 613.08, 140.4], ["M9", 613.08, 162],
  ["M9", 634.68, 10.8], ["M9", 634.68, 32.4], ["M9", 634.68, 54], ["M9", 634.68, 75.6], ["M9", 634.68, 97.2], ["M9", 634.68, 118.8], ["M9", 634.68, 140.4], ["M9", 634.68, 162],
  ["M9", 656.28, 10.8], ["M9", 656.28, 32.4], ["M9", 656.28, 54], ["M9", 656.28, 75.6], ["M9", 656.28, 97.2], ["M9", 656.28, 118.8], ["M9", 656.28, 140.4], ["M9", 656.28, 162],
  ["M9", 677.88, 10.8], ["M9", 677.88, 32.4], ["M9", 677.88, 54], ["M9", 677.88, 75.6], ["M9", 677.88, 97.2], ["M9", 677.88, 118.8], ["M9", 677.88, 140.4], ["M9", 677.88, 162],
  ["M9", 699.48, 10.8], ["M9", 699.48, 32.4], ["M9", 699.48, 54], ["M9", 699.48, 75.6], ["M9", 699.48, 97.2], ["M9", 699.48, 118.8], ["M9", 699.48, 140.4], ["M9", 699.48, 162],
  ["M9", 721.08, 10.8], ["M9", 721.08, 32.4], ["M9", 721.08, 54], ["M9", 721.08, 75.6], ["M9", 721.08, 97.2], ["M9", 721.08, 118.8], ["M9", 721.08, 140.4], ["M9", 721.08, 162],
  ["M9", 742.68, 10.8], ["M9", 742.68, 32.4], ["M9", 742.68, 54], ["M9", 742.68, 75.6], ["M9", 742.68, 97.2], ["M9", 742.68, 118.8], ["M9", 742.68, 140.4], ["M9", 742.68, 162],
  ["M9", 764.28, 10.8], ["M9", 764.28, 32.4], ["M9", 764.28, 54], ["M9", 764.28, 75.6], ["M9", 764.28, 97.2], ["M9", 764.28, 118.8], ["M9", 764.28, 140.4], ["M9", 764.28, 162],
  ["M9", 785.88, 10.8], ["M9", 785.88, 32.4], ["M9", 785.88, 54], ["M9", 785.88, 75.6], ["M9", 785.88, 97.2], ["M9", 785.88, 118.8], ["M9", 785.88, 140.4], ["M9", 785.88, 162],
  ["M9", 807.48, 10.8], ["M9", 807.48, 32.4], ["M9", 807.48, 54], ["M9", 807.48, 75.6], ["M9", 807.48, 97.2], ["M9", 807.48, 118.8], ["M9", 807.48, 140.4], ["M9", 807.48, 162],
  ["M9", 829.08, 10.8], ["M9", 829.08, 32.4], ["M9", 829.08, 54], ["M9", 829.08, 75.6], ["M9", 829.08, 97.2], ["M9", 829.08, 118.8], ["M9", 829.08, 140.4], ["M9", 829.08, 162],
  ["M9", 850.68, 10.8], ["M9", 850.68, 32.4], ["M9", 850.68, 54], ["M9", 850.68, 75.6], ["M9", 850.68, 97.2], ["M9", 850.68, 118.8], ["M9", 850.68, 140.4], ["M9", 850.68, 162],
  ["M9", 872.28, 10.8], ["M9", 872.28, 32.4], ["M9", 872.28, 54], ["M9", 872.28, 75.6], ["M9", 872.28, 97.2], ["M9", 872.28, 118.8], ["M9", 872.28, 140.4], ["M9", 872.28, 162],
  ["M9", 893.88, 10.8], ["M9", 893.88, 32.4], ["M9", 893.88, 54], ["M9", 893.88, 75.6], ["M9", 893.88, 97.2], ["M9", 893.88, 118.8], ["M9", 893.88, 140.4], ["M9", 893.88, 162],
  ["M9", 915.48, 10.8], ["M9", 915.48, 32.4], ["M9", 915.48, 54], ["M9", 915.48, 75.6], ["M9", 915.48, 97.2], ["M9", 915.48, 118.8], ["M9", 915.48, 140.4], ["M9", 915.48, 162],
  ["M9", 937.08, 10.8], ["M9", 937.08, 32.4], ["M9", 937.08, 54], ["M9", 937.08, 75.6], ["M9", 937.08, 97.2], ["M9", 937.08, 118.8], ["M9", 937.08, 140.4], ["M9", 937.08, 162],
  ["M9", 958.68, 10.8], ["M9", 958.68, 32.4], ["M9", 958.68, 54], ["M9", 958.68, 75.6], ["M9", 958.68, 97.2], ["M9", 958.68, 118.8], ["M9", 958.68, 140.4], ["M9", 958.68, 162],
  ["M9", 980.28, 10.8], ["M9", 980.28, 32.4], ["M9", 980.28, 54], ["M9", 980.28, 75.6], ["M9", 980.28, 97.2], ["M9", 980.28, 118.8], ["M9", 980.28, 140.4], ["M9", 980.28, 162],
  ["M9", 1001.88, 10.8], ["M9", 1001.88, 32.4], ["M9", 1001.88, 54], ["M9", 1001.88, 75.6], ["M9", 1001.88, 97.2], ["M9", 1001.88, 118.8], ["M9", 1001.88, 140.4], ["M9", 1001.88, 162],
  ["M9", 1023.48, 10.8], ["M9", 1023.48, 32.4], ["M9", 1023.48, 54], ["M9", 1023.48, 75.6], ["M9", 1023.48, 97.2], ["M9", 1023.48, 118.8], ["M9", 1023.48, 140.4], ["M9", 1023.48, 162],
  ["M9", 1045.08, 10.8], ["M9", 1045.08, 32.4], ["M9", 1045.08, 54], ["M9", 1045.08, 75.6], ["M9", 1045.08, 97.2], ["M9", 1045.08, 118.8], ["M9", 1045.08, 140.4], ["M9", 1045.08, 162],
  ["M9", 1066.68, 10.8], ["M9", 1066.68, 32.4], ["M9", 1066.68, 54], ["M9", 1066.68, 75.6], ["M9", 1066.68, 97.2], ["M9", 1066.68, 118.8], ["M9", 1066.68, 140.4], ["M9", 1066.68, 162],
  ["M9", 1088.28, 10.8], ["M9", 1088.28, 32.4], ["M9", 1088.28, 54], ["M9", 1088.28, 75.6], ["M9", 1088.28, 97.2], ["M9", 1088.28, 118.8], ["M9", 1088.28, 140.4], ["M9", 1088.28, 162],
  ["M9", 1109.88, 10.8], ["M9", 1109.88, 32.4], ["M9", 1109.88, 54], ["M9", 1109.88, 75.6], ["M9", 1109.88, 97.2], ["M9", 1109.88, 118.8], ["M9", 1109.88, 140.4], ["M9", 1109.88, 162],
  ["M9", 1131.48, 10.8], ["M9", 1131.48, 32.4], ["M9", 1131.48, 54], ["M9", 1131.48, 75.6], ["M9", 1131.48, 97.2], ["M9", 1131.48, 118.8], ["M9", 1131.48, 140.4], ["M9", 1131.48, 162],
  ["M9", 1153.08, 10.8], ["M9", 1153.08, 32.4], ["M9", 1153.08, 54], ["M9", 1153.08, 75.6], ["M9", 1153.08, 97.2], ["M9", 1153.08, 118.8], ["M9", 1153.08, 140.4], ["M9", 1153.08, 162],
  ["M9", 1174.68, 10.8], ["M9", 1174.68, 32.4], ["M9", 1174.68, 54], ["M9", 1174.68, 75.6], ["M9", 1174.68, 97.2], ["M9", 1174.68, 118.8], ["M9", 1174.68, 140.4], ["M9", 1174.68, 162],
  ["M9", 1196.28, 10.8], ["M9", 1196.28, 32.4], ["M9", 1196.28, 54], ["M9", 1196.28, 75.6], ["M9", 1196.28, 97.2], ["M9", 1196.28, 118.8], ["M9", 1196.28, 140.4], ["M9", 1196.28, 162],
  ["M9", 1217.88, 10.8], ["M9", 1217.88, 32.4], ["M9", 1217.88, 54], ["M9", 1217.88, 75.6], ["M9", 1217.88, 97.2], ["M9", 1217.88, 118.8], ["M9", 1217.88, 140.4], ["M9", 1217.88, 162],
  ["M9", 1239.48, 10.8], ["M9", 1239.48, 32.4], ["M9", 1239.48, 54], ["M9", 1239.48, 75.6], ["M9", 1239.48, 97.2], ["M9", 1239.48, 118.8], ["M9", 1239.48, 140.4], ["M9", 1239.48, 162],
  ["M9", 1261.08, 10.8], ["M9", 1261.08, 32.4], ["M9", 1261.08, 54], ["M9", 1261.08, 75.6], ["M9", 1261.08, 97.2], ["M9", 1261.08, 118.8], ["M9", 1261.08, 140.4], ["M9", 1261.08, 162],
  ["M9", 1282.68, 10.8], ["M9", 1282.68, 32.4], ["M9", 1282.68, 54], ["M9", 1282.68, 75.6], ["M9", 1282.68, 97.2], ["M9", 1282.68, 118.8], ["M9", 1282.68, 140.4], ["M9", 1282.68, 162],
  ["M9", 1304.28, 10.8], ["M9", 1304.28, 32.4], ["M9", 1304.28, 54], ["M9", 1304.28, 75.6], ["M9", 1304.28, 97.2], ["M9", 1304.28, 118.8], ["M9", 1304.28, 140.4], ["M9", 1304.28, 162],
  ["M9", 1325.88, 10.8], ["M9", 1325.88, 32.4], ["M9", 1325.88, 54], ["M9", 1325.88, 75.6], ["M9", 1325.88, 97.2], ["M9", 1325.88, 118.8], ["M9", 1325.88, 140.4], ["M9", 1325.88, 162],
  ["M9", 1347.48, 10.8], ["M9", 1347.48, 32.4], ["M9", 1347.48, 54], ["M9", 1347.48, 75.6], ["M9", 1347.48, 97.2], ["M9", 1347.48, 118.8], ["M9", 1347.48, 140.4], ["M9", 1347.48, 162],
  ["M9", 1369.08, 10.8], ["M9", 1369.08, 32.4], ["M9", 1369.08, 54], ["M9", 1369.08, 75.6], ["M9", 1369.08, 97.2], ["M9", 1369.08, 118.8], ["M9", 1369.08, 140.4], ["M9", 1369.08, 162],
  ["M9", 1390.68, 10.8], ["M9", 1390.68, 32.4], ["M9", 1390.68, 54], ["M9", 1390.68, 75.6], ["M9", 1390.68, 97.2], ["M9", 1390.68, 118.8], ["M9", 1390.68, 140.4], ["M9", 1390.68, 162],
  ["M9", 1412.28, 10.8], ["M9", 1412.28, 32.4], ["M9", 1412.28, 54], ["M9", 1412.28, 75.6], ["M9", 1412.28, 97.2], ["M9", 1412.28, 118.8], ["M9", 1412.28, 140.4], ["M9", 1412.28, 162],
  ["M9", 1433.88, 10.8], ["M9", 1433.88, 32.4], ["M9", 1433.88, 54], ["M9", 1433.88, 75.6], ["M9", 1433.88, 97.2], ["M9", 1433.88, 118.8], ["M9", 1433.88, 140.4], ["M9", 1433.88, 162],
  ["M9", 1455.48, 10.8], ["M9", 1455.48, 32.4], ["M9", 1455.48, 54], ["M9", 1455.48, 75.6], ["M9", 1455.48, 97.2], ["M9", 1455.48, 118.8], ["M9", 1455.48, 140.4], ["M9", 1455.48, 162],
]
sources.VSS = [
  ["M9", 5.08, 10.8], ["M9", 5.08, 32.4], ["M9", 5.08, 54], ["M9", 5.08, 75.6], ["M9", 5.08, 97.2], ["M9", 5.08, 118.8], ["M9", 5.08, 140.4], ["M9", 5.08, 162],
  ["M9", 26.68, 10.8], ["M9", 26.68, 32.4], ["M9", 26.68, 54], ["M9", 26.68, 75.6], ["M9", 26.68, 97.2], ["M9", 26.68, 118.8], ["M9", 26.68, 140.4], ["M9", 26.68, 162],
  ["M9", 48.28, 10.8], ["M9", 48.28, 32.4], ["M9", 48.28, 54], ["M9", 48.28, 75.6], ["M9", 48.28, 97.2], ["M9", 48.28, 118.8], ["M9", 48.28, 140.4], ["M9", 48.28, 162],
  ["M9", 69.88, 10.8], ["M9", 69.88, 32.4], ["M9", 69.88, 54], ["M9", 69.88, 75.6], ["M9", 69.88, 97.2], ["M9", 69.88, 118.8], ["M9", 69.88, 140.4], ["M9", 69.88, 162],
  ["M9", 91.48, 10.8], ["M9", 91.48, 32.4], ["M9", 91.48, 54], ["M9", 91.48, 75.6], ["M9", 91.48, 97.2], ["M9", 91.48, 118.8], ["M9", 91.48, 140.4], ["M9", 91.48, 162],
  ["M9", 113.08, 10.8], ["M9", 113.08, 32.4], ["M9", 113.08, 54], ["M9", 113.08, 75.6], ["M9", 113.08, 97.2], ["M9", 113.08, 118.8], ["M9", 113.08, 140.4], ["M9", 113.08, 162],
  ["M9", 134.68, 10.8], ["M9", 134.68, 32.4], ["M9", 134.68, 54], ["M9", 134.68, 75.6], ["M9", 134.68, 97.2], ["M9", 134.68, 118.8], ["M9", 134.68, 140.4], ["M9", 134.68, 162],
  ["M9", 156.28, 10.8], ["M9", 156.28, 32.4], ["M9", 156.28, 54], ["M9", 156.28, 75.6], ["M9", 156.28, 97.2], ["M9", 156.28, 118.8], ["M9", 156.28, 140.4], ["M9", 156.28, 162],
  ["M9", 177.88, 10.8], ["M9", 177.88, 32.4], ["M9", 177.88, 54], ["M9", 177.88, 75.6], ["M9", 177.88, 97.2], ["M9", 177.88, 118.8], ["M9", 177.88, 140.4], ["M9", 177.88, 162],
  ["M9", 199.48, 10.8], ["M9", 199.48, 32.4], ["M9", 199.48, 54], ["M9", 199.48, 75.6], ["M9", 199.48, 97.2], ["M9", 199.48, 118.8], ["M9", 199.48, 140.4], ["M9", 199.48, 162],
  ["M9", 221.08, 10.8], ["M9", 221.08, 32.4], ["M9", 221.08, 54], ["M9", 221.08, 75.6], ["M9", 221.08, 97.2], ["M9", 221.08, 118.8], ["M9", 221.08, 140.4], ["M9", 221.08, 162],
  ["M9", 242.68, 10.8], ["M9", 242.68, 32.4], ["M9", 242.68, 54], ["M9", 242.68, 75.6], ["M9", 242.68, 97.2], ["M9", 242.68, 118.8], ["M9", 242.68, 140.4], ["M9", 242.68, 162],
  ["M9", 264.28, 10.8], ["M9", 264.28, 32.4], ["M9", 264.28, 54], ["M9", 264.28, 75.6], ["M9", 264.28, 97.2], ["M9", 264.28, 118.8], ["M9", 264.28, 140.4], ["M9", 264.28, 162],
  ["M9", 285.88, 10.8], ["M9", 285.88, 32.4], ["M9", 285.88, 54], ["M9", 285.88, 75.6], ["M9", 285.88, 97.2], ["M9", 285.88, 118.8], ["M9", 285.88, 140.4], ["M9", 285.88, 162],
  ["M9", 307.48, 10.8], ["M9", 307.48, 32.4], ["M9", 307.48, 54], ["M9", 307.48, 75.6], ["M9", 307.48, 97.2], ["M9", 307.48, 118.8], ["M9", 307.48, 140.4], ["M9", 307.48, 162],
  ["M9", 329.08, 10.8], ["M9", 329.08, 32.4], ["M9", 329.08, 54], ["M9", 329.08, 75.6], ["M9", 329.08, 97.2], ["M9", 329.08, 118.8], ["M9", 329.08, 140.4], ["M9", 329.08, 162],
  ["M9", 350.68, 10.8], ["M9", 350.68, 32.4], ["M9", 350.68, 54], ["M9", 350.68, 75.6], ["M9", 350.68, 97.2], ["M9", 350.68, 118.8], ["M9", 350.68, 140.4], ["M9", 350.68, 162],
  ["M9", 372.28, 10.8], ["M9", 372.28, 32.4], ["M9", 372.28, 54], ["M9", 372.28, 75.6], ["M9", 372.28, 97.2], ["M9", 372.28, 118.8], ["M9", 372.28, 140.4], ["M9", 372.28, 162],
  ["M9", 393.88, 10.8], ["M9", 393.88, 32.4], ["M9", 393.88, 54], ["M9", 393.88, 75.6], ["M9", 393.88, 97.2], ["M9", 393.88, 118.8], ["M9", 393.88, 140.4], ["M9", 393.88, 162],
  ["M9", 415.48, 10.8], ["M9", 415.48, 32.4], ["M9", 415.48, 54], ["M9", 415.48, 75.6], ["M9", 415.48, 97.2], ["M9", 415.48, 118.8], ["M9", 415.48, 140.4], ["M9", 415.48, 162],
  ["M9", 437.08, 10.8], ["M9", 437.08, 32.4], ["M9", 437.08, 54], ["M9", 437.08, 75.6], ["M9", 437.08, 97.2], ["M9", 437.08, 118.8], ["M9", 437.08, 140.4], ["M9", 437.08, 162],
  ["M9", 458.68, 10.8], ["M9", 458.68, 32.4], ["M9", 458.68, 54], ["M9", 458.68, 75.6], ["M9", 458.68, 97.2], ["M9", 458.68, 118.8], ["M9", 458.68, 140.4], ["M9", 458.68, 162],
  ["M9", 480.28, 10.8], ["M9", 480.28, 32.4], ["M9", 480.28, 54], ["M9", 480.28, 75.6], ["M9", 480.28, 97.2], ["M9", 480.28, 118.8], ["M9", 480.28, 140.4], ["M9", 480.28, 162],
  ["M9", 501.88, 10.8], ["M9", 501.88, 32.4], ["M9", 501.88, 54], ["M9", 501.88, 75.6], ["M9", 501.88, 97.2], ["M9", 501.88, 118.8], ["M9", 501.88, 140.4], ["M9", 501.88, 162],
  ["M9", 523.48, 10.8], ["M9", 523.48, 32.4], ["M9", 523.48, 54], ["M9", 523.48, 75.6], ["M9", 523.48, 97.2], ["M9", 523.48, 118.8], ["M9", 523.48, 140.4], ["M9", 523.48, 162],
  ["M9", 545.08, 10.8], ["M9", 545.08, 32.4], ["M9", 545.08, 54], ["M9", 545.08, 75.6], ["M9", 545.08, 97.2], ["M9", 545.08, 118.8], ["M9", 545.08, 140.4], ["M9", 545.08, 162],
  ["M9", 566.68, 10.8], ["M9", 566.68, 32.4], ["M9", 566.68, 54], ["M9", 566.68, 75.6], ["M9", 566.68, 97.2], ["M9", 566.68, 118.8], ["M9", 566.68, 140.4], ["M9", 566.68, 162],
  ["M9", 588.28, 10.8], ["M9", 588.28, 32.4], ["M9", 588.28, 54], ["M9", 588.28, 75.6], ["M9", 588.28, 97.2], ["M9", 588.28, 118.8], ["M9", 588.28, 140.4], ["M9", 588.28, 162],
  ["M9", 609.88, 10.8], ["M9", 609.88, 32.4], ["M9", 609.88, 54], ["M9", 609.88, 75.6], ["M9", 609.88, 97.2], ["M9", 609.88, 118.8], ["M9", 609.88, 140.4], ["M9", 609.88, 162],
  ["M9", 631.48, 10.8], ["M9", 631.48, 32.4], ["M9", 631.48, 54], ["M9", 631.48, 75.6], ["M9", 631.48, 97.2], ["M9", 631.48, 118.8], ["M9", 631.48, 140.4], ["M9", 631.48, 162],
  ["M9", 653.08, 10.8], ["M9", 653.08, 32.4], ["M9", 653.08, 54], ["M9", 653.08, 75.6], ["M9", 653.08, 97.2], ["M9", 653.08, 118.8], ["M9", 653.08, 140.4], ["M9", 653.08, 162],
  ["M9", 674.68, 10.8], ["M9", 674.68, 32.4], ["M9", 674.68, 54], ["M9", 674.68, 75.6], ["M9", 674.68, 97.2], ["M9", 674.68, 118.8], ["M9", 674.68, 140.4], ["M9", 674.68, 162],
  ["M9", 696.28, 10.8], ["M9", 696.28, 32.4], ["M9", 696.28, 54], ["M9", 696.28, 75.6], ["M9", 696.28, 97.2], ["M9", 696.28, 118.8], ["M9", 696.28, 140.4], ["M9", 696.28, 162],
  ["M9", 717.88, 10.8], ["M9", 717.88, 32.4], ["M9", 717.88, 54], ["M9", 717.88, 75.6], ["M9", 717.88, 97.2], ["M9", 717.88, 118.8], ["M9", 717.88, 140.4], ["M9", 717.88, 162],
  ["M9", 739.48, 10.8], ["M9", 739.48, 32.4], ["M9", 739.48, 54], ["M9", 739.48, 75.6], ["M9", 739.48, 97.2], ["M9", 739.48, 118.8], ["M9", 739.48, 140.4], ["M9", 739.48, 162],
  ["M9", 761.08, 10.8], ["M9", 761.08, 32.4], ["M9", 761.08, 54], ["M9", 761.08, 75.6], ["M9", 761.08, 97.2], ["M9", 761.08, 118.8], ["M9", 761.08, 140.4], ["M9", 761.08, 162],
  ["M9", 782.68, 10.8], ["M9", 782.68, 32.4], ["M9", 782.68, 54], ["M9", 782.68, 75.6], ["M9", 782.68, 97.2], ["M9", 782.68, 118.8], ["M9", 782.68, 140.4], ["M9", 782.68, 162],
  ["M9", 804.28, 10.8], ["M9", 804.28, 32.4], ["M9", 804.28, 54], ["M9", 804.28, 75.6], ["M9", 804.28, 97.2], ["M9", 804.28, 118.8], ["M9", 804.28, 140.4], ["M9", 804.28, 162],
  ["M9", 825.88, 10.8], ["M9", 825.88, 32.4], ["M9", 825.88, 54], ["M9", 825.88, 75.6], ["M9", 825.88, 97.2], ["M9", 825.88, 118.8], ["M9", 825.88, 140.4], ["M9", 825.88, 162],
  ["M9", 847.48, 10.8], ["M9", 847.48, 32.4], ["M9", 847.48, 54], ["M9", 847.48, 75.6], ["M9", 847.48, 97.2], ["M9", 847.48, 118.8], ["M9", 847.48, 140.4], ["M9", 847.48, 162],
  ["M9", 869.08, 10.8], ["M9", 869.08, 32.4], ["M9", 869.08, 54], ["M9", 869.08, 75.6], ["M9", 869.08, 97.2], ["M9", 869.08, 118.8], ["M9", 869.08, 140.4], ["M9", 869.08, 162],
  ["M9", 890.68, 10.8], ["M9", 890.68, 32.4], ["M9", 890.68, 54], ["M9", 890.68, 75.6], ["M9", 890.68, 97.2], ["M9", 890.68, 118.8], ["M9", 890.68, 140.4], ["M9", 890.68, 162],
  ["M9", 912.28, 10.8], ["M9", 912.28, 32.4], ["M9", 912.28, 54], ["M9", 912.28, 75.6], ["M9", 912.28, 97.2], ["M9", 912.28, 118.8], ["M9", 912.28, 140.4], ["M9", 912.28, 162],
  ["M9", 933.88, 10.8], ["M9", 933.88, 32.4], ["M9", 933.88, 54], ["M9", 933.88, 75.6], ["M9", 933.88, 97.2], ["M9", 933.88, 118.8], ["M9", 933.88, 140.4], ["M9", 933.88, 162],
  ["M9", 955.48, 10.8], ["M9", 955.48, 32.4], ["M9", 955.48, 54], ["M9", 955.48, 75.6], ["M9", 955.48, 97.2], ["M9", 955.48, 118.8], ["M9", 955.48, 140.4], ["M9", 955.48, 162],
  ["M9", 977.08, 10.8], ["M9", 977.08, 32.4], ["M9", 977.08, 54], ["M9", 977.08, 75.6], ["M9", 977.08, 97.2], ["M9", 977.08, 118.8], ["M9", 977.08, 140.4], ["M9", 977.08, 162],
  ["M9", 998.68, 10.8], ["M9", 998.68, 32.4], ["M9", 998.68, 54], ["M9", 998.68, 75.6], ["M9", 998.68, 97.2], ["M9", 998.68, 118.8], ["M9", 998.68, 140.4], ["M9", 998.68, 162],
  ["M9", 1020.28, 10.8], ["M9", 1020.28, 32.4], ["M9", 1020.28, 54], ["M9", 1020.28, 75.6], ["M9", 1020.28, 97.2], ["M9", 1020.28, 118.8], ["M9", 1020.28, 140.4], ["M9", 1020.28, 162],
  ["M9", 1041.88, 10.8], ["M9", 1041.88, 32.4], ["M9", 1041.88, 54], ["M9", 1041.88, 75.6], ["M9", 1041.88, 97.2], ["M9", 1041.88, 118.8], ["M9", 1041.88, 140.4], ["M9", 1041.88, 162],
  ["M9", 1063.48, 10.8], ["M9", 1063.48, 32.4], ["M9", 1063.48, 54], ["M9", 1063.48, 75.6], ["M9", 1063.48, 97.2], ["M9", 1063.48, 118.8], ["M9", 1063.48, 140.4], ["M9", 1063.48, 162],
  ["M9", 1085.08, 10.8], ["M9", 1085.08, 32.4], ["M9", 1085.08, 54], ["M9", 1085.08, 75.6], ["M9", 1085.08, 97.2], ["M9", 1085.08, 118.8], ["M9", 1085.08, 140.4], ["M9", 1085.08, 162],
  ["M9", 1106.68, 10.8], ["M9", 1106.68, 32.4], ["M9", 1106.68, 54], ["M9", 1106.68, 75.6], ["M9", 1106.68, 97.2], ["M9", 1106.68, 118.8], ["M9", 1106.68, 140.4], ["M9", 1106.68, 162],
  ["M9", 1128.28, 10.8], ["M9", 1128.28, 32.4], ["M9", 1128.28, 54], ["M9", 1128.28, 75.6], ["M9", 1128.28, 97.2], ["M9", 1128.28, 118.8], ["M9", 1128.28, 140.4], ["M9", 1128.28, 162],
  ["M9", 1149.88, 10.8], ["M9", 1149.88, 32.4], ["M9", 1149.88, 54], ["M9", 1149.88, 75.6], ["M9", 1149.88, 97.2], ["M9", 1149.88, 118.8], ["M9", 1149.88, 140.4], ["M9", 1149.88, 162],
  ["M9", 1171.48, 10.8], ["M9", 1171.48, 32.4], ["M9", 1171.48, 54], ["M9", 1171.48, 75.6], ["M9", 1171.48, 97.2], ["M9", 1171.48, 118.8], ["M9", 1171.48, 140.4], ["M9", 1171.48, 162],
  ["M9", 1193.08, 10.8], ["M9", 1193.08, 32.4], ["M9", 1193.08, 54], ["M9", 1193.08, 75.6], ["M9", 1193.08, 97.2], ["M9", 1193.08, 118.8], ["M9", 1193.08, 140.4], ["M9", 1193.08, 162],
  ["M9", 1214.68, 10.8], ["M9", 1214.68, 32.4], ["M9", 1214.68, 54], ["M9", 1214.68, 75.6], ["M9", 1214.68, 97.2], ["M9", 1214.68, 118.8], ["M9", 1214.68, 140.4], ["M9", 1214.68, 162],
  ["M9", 1236.28, 10.8], ["M9", 1236.28, 32.4], ["M9", 1236.28, 54], ["M9", 1236.28, 75.6], ["M9", 1236.28, 97.2], ["M9", 1236.28, 118.8], ["M9", 1236.28, 140.4], ["M9", 1236.28, 162],
  ["M9", 1257.88, 10.8], ["M9", 1257.88, 32.4], ["M9", 1257.88, 54], ["M9", 1257.88, 75.6], ["M9", 1257.88, 97.2], ["M9", 1257.88, 118.8], ["M9", 1257.88, 140.4], ["M9", 1257.88, 162],
  ["M9", 1279.48, 10.8], ["M9", 1279.48, 32.4], ["M9", 1279.48, 54], ["M9", 1279.48, 75.6], ["M9", 1279.48, 97.2], ["M9", 1279.48, 118.8], ["M9", 1279.48, 140.4], ["M9", 1279.48, 162],
  ["M9", 1301.08, 10.8], ["M9", 1301.08, 32.4], ["M9", 1301.08, 54], ["M9", 1301.08, 75.6], ["M9", 1301.08, 97.2], ["M9", 1301.08, 118.8], ["M9", 1301.08, 140.4], ["M9", 1301.08, 162],
  ["M9", 1322.68, 10.8], ["M9", 1322.68, 32.4], ["M9", 1322.68, 54], ["M9", 1322.68, 75.6], ["M9", 1322.68, 97.2], ["M9", 1322.68, 118.8], ["M9", 1322.68, 140.4], ["M9", 1322.68, 162],
  ["M9", 1344.28, 10.8], ["M9", 1344.28, 32.4], ["M9", 1344.28, 54], ["M9", 1344.28, 75.6], ["M9", 1344.28, 97.2], ["M9", 1344.28, 118.8], ["M9", 1344.28, 140.4], ["M9", 1344.28, 162],
  ["M9", 1365.88, 10.8], ["M9", 1365.88, 32.4], ["M9", 1365.88, 54], ["M9", 1365.88, 75.6], ["M9", 1365.88, 97.2], ["M9", 1365.88, 118.8], ["M9", 1365.88, 140.4], ["M9", 1365.88, 162],
  ["M9", 1387.48, 10.8], ["M9", 1387.48, 32.4], ["M9", 1387.48, 54], ["M9", 1387.48, 75.6], ["M9", 1387.48, 97.2], ["M9", 1387.48, 118.8], ["M9", 1387.48, 140.4], ["M9", 1387.48, 162],
  ["M9", 1409.08, 10.8], ["M9", 1409.08, 32.4], ["M9", 1409.08, 54], ["M9", 1409.08, 75.6], ["M9", 1409.08, 97.2], ["M9", 1409.08, 118.8], ["M9", 1409.08, 140.4], ["M9", 1409.08, 162],
  ["M9", 1430.68, 10.8], ["M9", 1430.68, 32.4], ["M9", 1430.68, 54], ["M9", 1430.68, 75.6], ["M9", 1430.68, 97.2], ["M9", 1430.68, 118.8], ["M9", 1430.68, 140.4], ["M9", 1430.68, 162],
  ["M9", 1452.28, 10.8], ["M9", 1452.28, 32.4], ["M9", 1452.28, 54], ["M9", 1452.28, 75.6], ["M9", 1452.28, 97.2], ["M9", 1452.28, 118.8], ["M9", 1452.28, 140.4], ["M9", 1452.28, 162],
]
