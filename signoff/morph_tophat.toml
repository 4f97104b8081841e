include = "signoff/morph_tophat.limits.toml"
design = "designs/morph_tophat.json"

[vars]
results = "build/morph_tophat/results/asap7/morph_tophat/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/morph_tophat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morph_tophat_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [-0.064, 0.49]
output_ns = [-0.064, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [-0.064, 0.49]
output_ns = [-0.064, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [-0.052, 0.5]
output_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [-0.052, 0.5]
output_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.052, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [-0.122, 2.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [-0.122, 2.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.03, 2.4]
load_ff = 10

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [-0.052, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [-0.03, 0.5]
load_ff = 10

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [-0.122, 2.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [-0.03, 2.4]
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.052, 3.0]
output_ns = [-0.03, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate, and test_mode stays a port so that every partition has the same scan interface"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*commit_request", "*flush_request"]
reason = "the ring node's commit and flush requests enter the clk side through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*commit_acknowledge", "*commit_busy", "*flush_acknowledge"]
reason = "the clk-side acknowledge and busy levels return to the ring node through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*sticky"]
reason = "each sticky status bit is set once and cleared only by core reset, so it crosses alone through a two-flop synchroniser to the ring read-back"

[[crossing]]
scheme = "qualified"
from = ["*staged_mode", "*staged_height", "*staged_threshold", "*staged_lag_fits"]
reason = "staged registers are frozen while a commit is pending, and the holding registers load them only under the synchronised request"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The partition is fed where the top's M8 straps land their via stacks on its M5 straps. The top grid has
# M8 straps every 5.4 um (VSS centred at 3.08 um, VDD at 5.78 um) and the partitions stand 9.984 um above
# the top's origin, so the stacks of VDD lie at y = 1.196 + 5.4 k and those of VSS at y = 3.896 + 5.4 k, on
# every M5 strap of the net. Written by signoff/power_sources.py from the outline in flow/partitions.mk.
[power]
sources.VDD = [
  ["M5", 1.572, 1.196], ["M5", 1.572, 6.596], ["M5", 1.572, 11.996], ["M5", 1.572, 17.396], ["M5", 1.572, 22.796], ["M5", 1.572, 28.196], ["M5", 1.572, 33.596], ["M5", 1.572, 38.996], ["M5", 1.572, 44.396], ["M5", 1.572, 49.796], ["M5", 1.572, 55.196], ["M5", 1.572, 60.596], ["M5", 1.572, 65.996], ["M5", 1.572, 71.396], ["M5", 1.572, 76.796], ["M5", 1.572, 82.196], ["M5", 1.572, 87.596], ["M5", 1.572, 92.996], ["M5", 1.572, 98.396], ["M5", 1.572, 103.796], ["M5", 1.572, 109.196], ["M5", 1.572, 114.596], ["M5", 1.572, 119.996],
  ["M5", 6.972, 1.196], ["M5", 6.972, 6.596], ["M5", 6.972, 11.996], ["M5", 6.972, 17.396], ["M5", 6.972, 22.796], ["M5", 6.972, 28.196], ["M5", 6.972, 33.596], ["M5", 6.972, 38.996], ["M5", 6.972, 44.396], ["M5", 6.972, 49.796], ["M5", 6.972, 55.196], ["M5", 6.972, 60.596], ["M5", 6.972, 65.996], ["M5", 6.972, 71.396], ["M5", 6.972, 76.796], ["M5", 6.972, 82.196], ["M5", 6.972, 87.596], ["M5", 6.972, 92.996], ["M5", 6.972, 98.396], ["M5", 6.972, 103.796], ["M5", 6.972, 109.196], ["M5", 6.972, 114.596], ["M5", 6.972, 119.996],
  ["M5", 12.372, 1.196], ["M5", 12.372, 6.596], ["M5", 12.372, 11.996], ["M5", 12.372, 17.396], ["M5", 12.372, 22.796], ["M5", 12.372, 28.196], ["M5", 12.372, 33.596], ["M5", 12.372, 38.996], ["M5", 12.372, 44.396], ["M5", 12.372, 49.796], ["M5", 12.372, 55.196], ["M5", 12.372, 60.596], ["M5", 12.372, 65.996], ["M5", 12.372, 71.396], ["M5", 12.372, 76.796], ["M5", 12.372, 82.196], ["M5", 12.372, 87.596], ["M5", 12.372, 92.996], ["M5", 12.372, 98.396], ["M5", 12.372, 103.796], ["M5", 12.372, 109.196], ["M5", 12.372, 114.596], ["M5", 12.372, 119.996],
  ["M5", 17.772, 1.196], ["M5", 17.772, 6.596], ["M5", 17.772, 11.996], ["M5", 17.772, 17.396], ["M5", 17.772, 22.796], ["M5", 17.772, 28.196], ["M5", 17.772, 33.596], ["M5", 17.772, 38.996], ["M5", 17.772, 44.396], ["M5", 17.772, 49.796], ["M5", 17.772, 55.196], ["M5", 17.772, 60.596], ["M5", 17.772, 65.996], ["M5", 17.772, 71.396], ["M5", 17.772, 76.796], ["M5", 17.772, 82.196], ["M5", 17.772, 87.596], ["M5", 17.772, 92.996], ["M5", 17.772, 98.396], ["M5", 17.772, 103.796], ["M5", 17.772, 109.196], ["M5", 17.772, 114.596], ["M5", 17.772, 119.996],
  ["M5", 23.172, 1.196], ["M5", 23.172, 6.596], ["M5", 23.172, 11.996], ["M5", 23.172, 17.396], ["M5", 23.172, 22.796], ["M5", 23.172, 28.196], ["M5", 23.172, 33.596], ["M5", 23.172, 38.996], ["M5", 23.172, 44.396], ["M5", 23.172, 49.796], ["M5", 23.172, 55.196], ["M5", 23.172, 60.596], ["M5", 23.172, 65.996], ["M5", 23.172, 71.396], ["M5", 23.172, 76.796], ["M5", 23.172, 82.196], ["M5", 23.172, 87.596], ["M5", 23.172, 92.996], ["M5", 23.172, 98.396], ["M5", 23.172, 103.796], ["M5", 23.172, 109.196], ["M5", 23.172, 114.596], ["M5", 23.172, 119.996],
  ["M5", 28.572, 1.196], ["M5", 28.572, 6.596], ["M5", 28.572, 11.996], ["M5", 28.572, 17.396], ["M5", 28.572, 22.796], ["M5", 28.572, 28.196], ["M5", 28.572, 33.596], ["M5", 28.572, 38.996], ["M5", 28.572, 44.396], ["M5", 28.572, 49.796], ["M5", 28.572, 55.196], ["M5", 28.572, 60.596], ["M5", 28.572, 65.996], ["M5", 28.572, 71.396], ["M5", 28.572, 76.796], ["M5", 28.572, 82.196], ["M5", 28.572, 87.596], ["M5", 28.572, 92.996], ["M5", 28.572, 98.396], ["M5", 28.572, 103.796], ["M5", 28.572, 109.196], ["M5", 28.572, 114.596], ["M5", 28.572, 119.996],
  ["M5", 33.972, 1.196], ["M5", 33.972, 6.596], ["M5", 33.972, 11.996], ["M5", 33.972, 17.396], ["M5", 33.972, 22.796], ["M5", 33.972, 28.196], ["M5", 33.972, 33.596], ["M5", 33.972, 38.996], ["M5", 33.972, 44.396], ["M5", 33.972, 49.796], ["M5", 33.972, 55.196], ["M5", 33.972, 60.596], ["M5", 33.972, 65.996], ["M5", 33.972, 71.396], ["M5", 33.972, 76.796], ["M5", 33.972, 82.196], ["M5", 33.972, 87.596], ["M5", 33.972, 92.996], ["M5", 33.972, 98.396], ["M5", 33.972, 103.796], ["M5", 33.972, 109.196], ["M5", 33.972, 114.596], ["M5", 33.972, 119.996],
  ["M5", 39.372, 1.196], ["M5", 39.372, 6.596], ["M5", 39.372, 11.996], ["M5", 39.372, 17.396], ["M5", 39.372, 22.796], ["M5", 39.372, 28.196], ["M5", 39.372, 33.596], ["M5", 39.372, 38.996], ["M5", 39.372, 44.396], ["M5", 39.372, 49.796], ["M5", 39.372, 55.196], ["M5", 39.372, 60.596], ["M5", 39.372, 65.996], ["M5", 39.372, 71.396], ["M5", 39.372, 76.796], ["M5", 39.372, 82.196], ["M5", 39.372, 87.596], ["M5", 39.372, 92.996], ["M5", 39.372, 98.396], ["M5", 39.372, 103.796], ["M5", 39.372, 109.196], ["M5", 39.372, 114.596], ["M5", 39.372, 119.996],
  ["M5", 44.772, 1.196], ["M5", 44.772, 6.596], ["M5", 44.772, 11.996], ["M5", 44.772, 17.396], ["M5", 44.772, 22.796], ["M5", 44.772, 28.196], ["M5", 44.772, 33.596], ["M5", 44.772, 38.996], ["M5", 44.772, 44.396], ["M5", 44.772, 49.796], ["M5", 44.772, 55.196], ["M5", 44.772, 60.596], ["M5", 44.772, 65.996], ["M5", 44.772, 71.396], ["M5", 44.772, 76.796], ["M5", 44.772, 82.196], ["M5", 44.772, 87.596], ["M5", 44.772, 92.996], ["M5", 44.772, 98.396], ["M5", 44.772, 103.796], ["M5", 44.772, 109.196], ["M5", 44.772, 114.596], ["M5", 44.772, 119.996],
  ["M5", 50.172, 1.196], ["M5", 50.172, 6.596], ["M5", 50.172, 11.996], ["M5", 50.172, 17.396], ["M5", 50.172, 22.796], ["M5", 50.172, 28.196], ["M5", 50.172, 33.596], ["M5", 50.172, 38.996], ["M5", 50.172, 44.396], ["M5", 50.172, 49.796], ["M5", 50.172, 55.196], ["M5", 50.172, 60.596], ["M5", 50.172, 65.996], ["M5", 50.172, 71.396], ["M5", 50.172, 76.796], ["M5", 50.172, 82.196], ["M5", 50.172, 87.596], ["M5", 50.172, 92.996], ["M5", 50.172, 98.396], ["M5", 50.172, 103.796], ["M5", 50.172, 109.196], ["M5", 50.172, 114.596], ["M5", 50.172, 119.996],
  ["M5", 55.572, 1.196], ["M5", 55.572, 6.596], ["M5", 55.572, 11.996], ["M5", 55.572, 17.396], ["M5", 55.572, 22.796], ["M5", 55.572, 28.196], ["M5", 55.572, 33.596], ["M5", 55.572, 38.996], ["M5", 55.572, 44.396], ["M5", 55.572, 49.796], ["M5", 55.572, 55.196], ["M5", 55.572, 60.596], ["M5", 55.572, 65.996], ["M5", 55.572, 71.396], ["M5", 55.572, 76.796], ["M5", 55.572, 82.196], ["M5", 55.572, 87.596], ["M5", 55.572, 92.996], ["M5", 55.572, 98.396], ["M5", 55.572, 103.796], ["M5", 55.572, 109.196], ["M5", 55.572, 114.596], ["M5", 55.572, 119.996],
  ["M5", 60.972, 1.196], ["M5", 60.972, 6.596], ["M5", 60.972, 11.996], ["M5", 60.972, 17.396], ["M5", 60.972, 22.796], ["M5", 60.972, 28.196], ["M5", 60.972, 33.596], ["M5", 60.972, 38.996], ["M5", 60.972, 44.396], ["M5", 60.972, 49.796], ["M5", 60.972, 55.196], ["M5", 60.972, 60.596], ["M5", 60.972, 65.996], ["M5", 60.972, 71.396], ["M5", 60.972, 76.796], ["M5", 60.972, 82.196], ["M5", 60.972, 87.596], ["M5", 60.972, 92.996], ["M5", 60.972, 98.396], ["M5", 60.972, 103.796], ["M5", 60.972, 109.196], ["M5", 60.972, 114.596], ["M5", 60.972, 119.996],
  ["M5", 66.372, 1.196], ["M5", 66.372, 6.596], ["M5", 66.372, 11.996], ["M5", 66.372, 17.396], ["M5", 66.372, 22.796], ["M5", 66.372, 28.196], ["M5", 66.372, 33.596], ["M5", 66.372, 38.996], ["M5", 66.372, 44.396], ["M5", 66.372, 49.796], ["M5", 66.372, 55.196], ["M5", 66.372, 60.596], ["M5", 66.372, 65.996], ["M5", 66.372, 71.396], ["M5", 66.372, 76.796], ["M5", 66.372, 82.196], ["M5", 66.372, 87.596], ["M5", 66.372, 92.996], ["M5", 66.372, 98.396], ["M5", 66.372, 103.796], ["M5", 66.372, 109.196], ["M5", 66.372, 114.596], ["M5", 66.372, 119.996],
  ["M5", 71.772, 1.196], ["M5", 71.772, 6.596], ["M5", 71.772, 11.996], ["M5", 71.772, 17.396], ["M5", 71.772, 22.796], ["M5", 71.772, 28.196], ["M5", 71.772, 33.596], ["M5", 71.772, 38.996], ["M5", 71.772, 44.396], ["M5", 71.772, 49.796], ["M5", 71.772, 55.196], ["M5", 71.772, 60.596], ["M5", 71.772, 65.996], ["M5", 71.772, 71.396], ["M5", 71.772, 76.796], ["M5", 71.772, 82.196], ["M5", 71.772, 87.596], ["M5", 71.772, 92.996], ["M5", 71.772, 98.396], ["M5", 71.772, 103.796], ["M5", 71.772, 109.196], ["M5", 71.772, 114.596], ["M5", 71.772, 119.996],
  ["M5", 77.172, 1.196], ["M5", 77.172, 6.596], ["M5", 77.172, 11.996], ["M5", 77.172, 17.396], ["M5", 77.172, 22.796], ["M5", 77.172, 28.196], ["M5", 77.172, 33.596], ["M5", 77.172, 38.996], ["M5", 77.172, 44.396], ["M5", 77.172, 49.796], ["M5", 77.172, 55.196], ["M5", 77.172, 60.596], ["M5", 77.172, 65.996], ["M5", 77.172, 71.396], ["M5", 77.172, 76.796], ["M5", 77.172, 82.196], ["M5", 77.172, 87.596], ["M5", 77.172, 92.996], ["M5", 77.172, 98.396], ["M5", 77.172, 103.796], ["M5", 77.172, 109.196], ["M5", 77.172, 114.596], ["M5", 77.172, 119.996],
  ["M5", 82.572, 1.196], ["M5", 82.572, 6.596], ["M5", 82.572, 11.996], ["M5", 82.572, 17.396], ["M5", 82.572, 22.796], ["M5", 82.572, 28.196], ["M5", 82.572, 33.596], ["M5", 82.572, 38.996], ["M5", 82.572, 44.396], ["M5", 82.572, 49.796], ["M5", 82.572, 55.196], ["M5", 82.572, 60.596], ["M5", 82.572, 65.996], ["M5", 82.572, 71.396], ["M5", 82.572, 76.796], ["M5", 82.572, 82.196], ["M5", 82.572, 87.596], ["M5", 82.572, 92.996], ["M5", 82.572, 98.396], ["M5", 82.572, 103.796], ["M5", 82.572, 109.196], ["M5", 82.572, 114.596], ["M5", 82.572, 119.996],
  ["M5", 87.972, 1.196], ["M5", 87.972, 6.596], ["M5", 87.972, 11.996], ["M5", 87.972, 17.396], ["M5", 87.972, 22.796], ["M5", 87.972, 28.196], ["M5", 87.972, 33.596], ["M5", 87.972, 38.996], ["M5", 87.972, 44.396], ["M5", 87.972, 49.796], ["M5", 87.972, 55.196], ["M5", 87.972, 60.596], ["M5", 87.972, 65.996], ["M5", 87.972, 71.396], ["M5", 87.972, 76.796], ["M5", 87.972, 82.196], ["M5", 87.972, 87.596], ["M5", 87.972, 92.996], ["M5", 87.972, 98.396], ["M5", 87.972, 103.796], ["M5", 87.972, 109.196], ["M5", 87.972, 114.596], ["M5", 87.972, 119.996],
  ["M5", 93.372, 1.196], ["M5", 93.372, 6.596], ["M5", 93.372, 11.996], ["M5", 93.372, 17.396], ["M5", 93.372, 22.796], ["M5", 93.372, 28.196], ["M5", 93.372, 33.596], ["M5", 93.372, 38.996], ["M5", 93.372, 44.396], ["M5", 93.372, 49.796], ["M5", 93.372, 55.196], ["M5", 93.372, 60.596], ["M5", 93.372, 65.996], ["M5", 93.372, 71.396], ["M5", 93.372, 76.796], ["M5", 93.372, 82.196], ["M5", 93.372, 87.596], ["M5", 93.372, 92.996], ["M5", 93.372, 98.396], ["M5", 93.372, 103.796], ["M5", 93.372, 109.196], ["M5", 93.372, 114.596], ["M5", 93.372, 119.996],
  ["M5", 98.772, 1.196], ["M5", 98.772, 6.596], ["M5", 98.772, 11.996], ["M5", 98.772, 17.396], ["M5", 98.772, 22.796], ["M5", 98.772, 28.196], ["M5", 98.772, 33.596], ["M5", 98.772, 38.996], ["M5", 98.772, 44.396], ["M5", 98.772, 49.796], ["M5", 98.772, 55.196], ["M5", 98.772, 60.596], ["M5", 98.772, 65.996], ["M5", 98.772, 71.396], ["M5", 98.772, 76.796], ["M5", 98.772, 82.196], ["M5", 98.772, 87.596], ["M5", 98.772, 92.996], ["M5", 98.772, 98.396], ["M5", 98.772, 103.796], ["M5", 98.772, 109.196], ["M5", 98.772, 114.596], ["M5", 98.772, 119.996],
  ["M5", 104.172, 1.196], ["M5", 104.172, 6.596], ["M5", 104.172, 11.996], ["M5", 104.172, 17.396], ["M5", 104.172, 22.796], ["M5", 104.172, 28.196], ["M5", 104.172, 33.596], ["M5", 104.172, 38.996], ["M5", 104.172, 44.396], ["M5", 104.172, 49.796], ["M5", 104.172, 55.196], ["M5", 104.172, 60.596], ["M5", 104.172, 65.996], ["M5", 104.172, 71.396], ["M5", 104.172, 76.796], ["M5", 104.172, 82.196], ["M5", 104.172, 87.596], ["M5", 104.172, 92.996], ["M5", 104.172, 98.396], ["M5", 104.172, 103.796], ["M5", 104.172, 109.196], ["M5", 104.172, 114.596], ["M5", 104.172, 119.996],
  ["M5", 109.572, 1.196], ["M5", 109.572, 6.596], ["M5", 109.572, 11.996], ["M5", 109.572, 17.396], ["M5", 109.572, 22.796], ["M5", 109.572, 28.196], ["M5", 109.572, 33.596], ["M5", 109.572, 38.996], ["M5", 109.572, 44.396], ["M5", 109.572, 49.796], ["M5", 109.572, 55.196], ["M5", 109.572, 60.596], ["M5", 109.572, 65.996], ["M5", 109.572, 71.396], ["M5", 109.572, 76.796], ["M5", 109.572, 82.196], ["M5", 109.572, 87.596], ["M5", 109.572, 92.996], ["M5", 109.572, 98.396], ["M5", 109.572, 103.796], ["M5", 109.572, 109.196], ["M5", 109.572, 114.596], ["M5", 109.572, 119.996],
  ["M5", 114.972, 1.196], ["M5", 114.972, 6.596], ["M5", 114.972, 11.996], ["M5", 114.972, 17.396], ["M5", 114.972, 22.796], ["M5", 114.972, 28.196], ["M5", 114.972, 33.596], ["M5", 114.972, 38.996], ["M5", 114.972, 44.396], ["M5", 114.972, 49.796], ["M5", 114.972, 55.196], ["M5", 114.972, 60.596], ["M5", 114.972, 65.996], ["M5", 114.972, 71.396], ["M5", 114.972, 76.796], ["M5", 114.972, 82.196], ["M5", 114.972, 87.596], ["M5", 114.972, 92.996], ["M5", 114.972, 98.396], ["M5", 114.972, 103.796], ["M5", 114.972, 109.196], ["M5", 114.972, 114.596], ["M5", 114.972, 119.996],
  ["M5", 120.372, 1.196], ["M5", 120.372, 6.596], ["M5", 120.372, 11.996], ["M5", 120.372, 17.396], ["M5", 120.372, 22.796], ["M5", 120.372, 28.196], ["M5", 120.372, 33.596], ["M5", 120.372, 38.996], ["M5", 120.372, 44.396], ["M5", 120.372, 49.796], ["M5", 120.372, 55.196], ["M5", 120.372, 60.596], ["M5", 120.372, 65.996], ["M5", 120.372, 71.396], ["M5", 120.372, 76.796], ["M5", 120.372, 82.196], ["M5", 120.372, 87.596], ["M5", 120.372, 92.996], ["M5", 120.372, 98.396], ["M5", 120.372, 103.796], ["M5", 120.372, 109.196], ["M5", 120.372, 114.596], ["M5", 120.372, 119.996],
  ["M5", 125.772, 1.196], ["M5", 125.772, 6.596], ["M5", 125.772, 11.996], ["M5", 125.772, 17.396], ["M5", 125.772, 22.796], ["M5", 125.772, 28.196], ["M5", 125.772, 33.596], ["M5", 125.772, 38.996], ["M5", 125.772, 44.396], ["M5", 125.772, 49.796], ["M5", 125.772, 55.196], ["M5", 125.772, 60.596], ["M5", 125.772, 65.996], ["M5", 125.772, 71.396], ["M5", 125.772, 76.796], ["M5", 125.772, 82.196], ["M5", 125.772, 87.596], ["M5", 125.772, 92.996], ["M5", 125.772, 98.396], ["M5", 125.772, 103.796], ["M5", 125.772, 109.196], ["M5", 125.772, 114.596], ["M5", 125.772, 119.996],
  ["M5", 131.172, 1.196], ["M5", 131.172, 6.596], ["M5", 131.172, 11.996], ["M5", 131.172, 17.396], ["M5", 131.172, 22.796], ["M5", 131.172, 28.196], ["M5", 131.172, 33.596], ["M5", 131.172, 38.996], ["M5", 131.172, 44.396], ["M5", 131.172, 49.796], ["M5", 131.172, 55.196], ["M5", 131.172, 60.596], ["M5", 131.172, 65.996], ["M5", 131.172, 71.396], ["M5", 131.172, 76.796], ["M5", 131.172, 82.196], ["M5", 131.172, 87.596], ["M5", 131.172, 92.996], ["M5", 131.172, 98.396], ["M5", 131.172, 103.796], ["M5", 131.172, 109.196], ["M5", 131.172, 114.596], ["M5", 131.172, 119.996],
  ["M5", 136.572, 1.196], ["M5", 136.572, 6.596], ["M5", 136.572, 11.996], ["M5", 136.572, 17.396], ["M5", 136.572, 22.796], ["M5", 136.572, 28.196], ["M5", 136.572, 33.596], ["M5", 136.572, 38.996], ["M5", 136.572, 44.396], ["M5", 136.572, 49.796], ["M5", 136.572, 55.196], ["M5", 136.572, 60.596], ["M5", 136.572, 65.996], ["M5", 136.572, 71.396], ["M5", 136.572, 76.796], ["M5", 136.572, 82.196], ["M5", 136.572, 87.596], ["M5", 136.572, 92.996], ["M5", 136.572, 98.396], ["M5", 136.572, 103.796], ["M5", 136.572, 109.196], ["M5", 136.572, 114.596], ["M5", 136.572, 119.996],
  ["M5", 141.972, 1.196], ["M5", 141.972, 6.596], ["M5", 141.972, 11.996], ["M5", 141.972, 17.396], ["M5", 141.972, 22.796], ["M5", 141.972, 28.196], ["M5", 141.972, 33.596], ["M5", 141.972, 38.996], ["M5", 141.972, 44.396], ["M5", 141.972, 49.796], ["M5", 141.972, 55.196], ["M5", 141.972, 60.596], ["M5", 141.972, 65.996], ["M5", 141.972, 71.396], ["M5", 141.972, 76.796], ["M5", 141.972, 82.196], ["M5", 141.972, 87.596], ["M5", 141.972, 92.996], ["M5", 141.972, 98.396], ["M5", 141.972, 103.796], ["M5", 141.972, 109.196], ["M5", 141.972, 114.596], ["M5", 141.972, 119.996],
  ["M5", 147.372, 1.196], ["M5", 147.372, 6.596], ["M5", 147.372, 11.996], ["M5", 147.372, 17.396], ["M5", 147.372, 22.796], ["M5", 147.372, 28.196], ["M5", 147.372, 33.596], ["M5", 147.372, 38.996], ["M5", 147.372, 44.396], ["M5", 147.372, 49.796], ["M5", 147.372, 55.196], ["M5", 147.372, 60.596], ["M5", 147.372, 65.996], ["M5", 147.372, 71.396], ["M5", 147.372, 76.796], ["M5", 147.372, 82.196], ["M5", 147.372, 87.596], ["M5", 147.372, 92.996], ["M5", 147.372, 98.396], ["M5", 147.372, 103.796], ["M5", 147.372, 109.196], ["M5", 147.372, 114.596], ["M5", 147.372, 119.996],
  ["M5", 152.772, 1.196], ["M5", 152.772, 6.596], ["M5", 152.772, 11.996], ["M5", 152.772, 17.396], ["M5", 152.772, 22.796], ["M5", 152.772, 28.196], ["M5", 152.772, 33.596], ["M5", 152.772, 38.996], ["M5", 152.772, 44.396], ["M5", 152.772, 49.796], ["M5", 152.772, 55.196], ["M5", 152.772, 60.596], ["M5", 152.772, 65.996], ["M5", 152.772, 71.396], ["M5", 152.772, 76.796], ["M5", 152.772, 82.196], ["M5", 152.772, 87.596], ["M5", 152.772, 92.996], ["M5", 152.772, 98.396], ["M5", 152.772, 103.796], ["M5", 152.772, 109.196], ["M5", 152.772, 114.596], ["M5", 152.772, 119.996],
  ["M5", 158.172, 1.196], ["M5", 158.172, 6.596], ["M5", 158.172, 11.996], ["M5", 158.172, 17.396], ["M5", 158.172, 22.796], ["M5", 158.172, 28.196], ["M5", 158.172, 33.596], ["M5", 158.172, 38.996], ["M5", 158.172, 44.396], ["M5", 158.172, 49.796], ["M5", 158.172, 55.196], ["M5", 158.172, 60.596], ["M5", 158.172, 65.996], ["M5", 158.172, 71.396], ["M5", 158.172, 76.796], ["M5", 158.172, 82.196], ["M5", 158.172, 87.596], ["M5", 158.172, 92.996], ["M5", 158.172, 98.396], ["M5", 158.172, 103.796], ["M5", 158.172, 109.196], ["M5", 158.172, 114.596], ["M5", 158.172, 119.996],
  ["M5", 163.572, 1.196], ["M5", 163.572, 6.596], ["M5", 163.572, 11.996], ["M5", 163.572, 17.396], ["M5", 163.572, 22.796], ["M5", 163.572, 28.196], ["M5", 163.572, 33.596], ["M5", 163.572, 38.996], ["M5", 163.572, 44.396], ["M5", 163.572, 49.796], ["M5", 163.572, 55.196], ["M5", 163.572, 60.596], ["M5", 163.572, 65.996], ["M5", 163.572, 71.396], ["M5", 163.572, 76.796], ["M5", 163.572, 82.196], ["M5", 163.572, 87.596], ["M5", 163.572, 92.996], ["M5", 163.572, 98.396], ["M5", 163.572, 103.796], ["M5", 163.572, 109.196], ["M5", 163.572, 114.596], ["M5", 163.572, 119.996],
  ["M5", 168.972, 1.196], ["M5", 168.972, 6.596], ["M5", 168.972, 11.996], ["M5", 168.972, 17.396], ["M5", 168.972, 22.796], ["M5", 168.972, 28.196], ["M5", 168.972, 33.596], ["M5", 168.972, 38.996], ["M5", 168.972, 44.396], ["M5", 168.972, 49.796], ["M5", 168.972, 55.196], ["M5", 168.972, 60.596], ["M5", 168.972, 65.996], ["M5", 168.972, 71.396], ["M5", 168.972, 76.796], ["M5", 168.972, 82.196], ["M5", 168.972, 87.596], ["M5", 168.972, 92.996], ["M5", 168.972, 98.396], ["M5", 168.972, 103.796], ["M5", 168.972, 109.196], ["M5", 168.972, 114.596], ["M5", 168.972, 119.996],
  ["M5", 174.372, 1.196], ["M5", 174.372, 6.596], ["M5", 174.372, 11.996], ["M5", 174.372, 17.396], ["M5", 174.372, 22.796], ["M5", 174.372, 28.196], ["M5", 174.372, 33.596], ["M5", 174.372, 38.996], ["M5", 174.372, 44.396], ["M5", 174.372, 49.796], ["M5", 174.372, 55.196], ["M5", 174.372, 60.596], ["M5", 174.372, 65.996], ["M5", 174.372, 71.396], ["M5", 174.372, 76.796], ["M5", 174.372, 82.196], ["M5", 174.372, 87.596], ["M5", 174.372, 92.996], ["M5", 174.372, 98.396], ["M5", 174.372, 103.796], ["M5", 174.372, 109.196], ["M5", 174.372, 114.596], ["M5", 174.372, 119.996],
  ["M5", 179.772, 1.196], ["M5", 179.772, 6.596], ["M5", 179.772, 11.996], ["M5", 179.772, 17.396], ["M5", 179.772, 22.796], ["M5", 179.772, 28.196], ["M5", 179.772, 33.596], ["M5", 179.772, 38.996], ["M5", 179.772, 44.396], ["M5", 179.772, 49.796], ["M5", 179.772, 55.196], ["M5", 179.772, 60.596], ["M5", 179.772, 65.996], ["M5", 179.772, 71.396], ["M5", 179.772, 76.796], ["M5", 179.772, 82.196], ["M5", 179.772, 87.596], ["M5", 179.772, 92.996], ["M5", 179.772, 98.396], ["M5", 179.772, 103.796], ["M5", 179.772, 109.196], ["M5", 179.772, 114.596], ["M5", 179.772, 119.996],
  ["M5", 185.172, 1.196], ["M5", 185.172, 6.596], ["M5", 185.172, 11.996], ["M5", 185.172, 17.396], ["M5", 185.172, 22.796], ["M5", 185.172, 28.196], ["M5", 185.172, 33.596], ["M5", 185.172, 38.996], ["M5", 185.172, 44.396], ["M5", 185.172, 49.796], ["M5", 185.172, 55.196], ["M5", 185.172, 60.596], ["M5", 185.172, 65.996], ["M5", 185.172, 71.396], ["M5", 185.172, 76.796], ["M5", 185.172, 82.196], ["M5", 185.172, 87.596], ["M5", 185.172, 92.996], ["M5", 185.172, 98.396], ["M5", 185.172, 103.796], ["M5", 185.172, 109.196], ["M5", 185.172, 114.596], ["M5", 185.172, 119.996],
  ["M5", 190.572, 1.196], ["M5", 190.572, 6.596], ["M5", 190.572, 11.996], ["M5", 190.572, 17.396], ["M5", 190.572, 22.796], ["M5", 190.572, 28.196], ["M5", 190.572, 33.596], ["M5", 190.572, 38.996], ["M5", 190.572, 44.396], ["M5", 190.572, 49.796], ["M5", 190.572, 55.196], ["M5", 190.572, 60.596], ["M5", 190.572, 65.996], ["M5", 190.572, 71.396], ["M5", 190.572, 76.796], ["M5", 190.572, 82.196], ["M5", 190.572, 87.596], ["M5", 190.572, 92.996], ["M5", 190.572, 98.396], ["M5", 190.572, 103.796], ["M5", 190.572, 109.196], ["M5", 190.572, 114.596], ["M5", 190.572, 119.996],
  ["M5", 195.972, 1.196], ["M5", 195.972, 6.596], ["M5", 195.972, 11.996], ["M5", 195.972, 17.396], ["M5", 195.972, 22.796], ["M5", 195.972, 28.196], ["M5", 195.972, 33.596], ["M5", 195.972, 38.996], ["M5", 195.972, 44.396], ["M5", 195.972, 49.796], ["M5", 195.972, 55.196], ["M5", 195.972, 60.596], ["M5", 195.972, 65.996], ["M5", 195.972, 71.396], ["M5", 195.972, 76.796], ["M5", 195.972, 82.196], ["M5", 195.972, 87.596], ["M5", 195.972, 92.996], ["M5", 195.972, 98.396], ["M5", 195.972, 103.796], ["M5", 195.972, 109.196], ["M5", 195.972, 114.596], ["M5", 195.972, 119.996],
  ["M5", 201.372, 1.196], ["M5", 201.372, 6.596], ["M5", 201.372, 11.996], ["M5", 201.372, 17.396], ["M5", 201.372, 22.796], ["M5", 201.372, 28.196], ["M5", 201.372, 33.596], ["M5", 201.372, 38.996], ["M5", 201.372, 44.396], ["M5", 201.372, 49.796], ["M5", 201.372, 55.196], ["M5", 201.372, 60.596], ["M5", 201.372, 65.996], ["M5", 201.372, 71.396], ["M5", 201.372, 76.796], ["M5", 201.372, 82.196], ["M5", 201.372, 87.596], ["M5", 201.372, 92.996], ["M5", 201.372, 98.396], ["M5", 201.372, 103.796], ["M5", 201.372, 109.196], ["M5", 201.372, 114.596], ["M5", 201.372, 119.996],
  ["M5", 206.772, 1.196], ["M5", 206.772, 6.596], ["M5", 206.772, 11.996], ["M5", 206.772, 17.396], ["M5", 206.772, 22.796], ["M5", 206.772, 28.196], ["M5", 206.772, 33.596], ["M5", 206.772, 38.996], ["M5", 206.772, 44.396], ["M5", 206.772, 49.796], ["M5", 206.772, 55.196], ["M5", 206.772, 60.596], ["M5", 206.772, 65.996], ["M5", 206.772, 71.396], ["M5", 206.772, 76.796], ["M5", 206.772, 82.196], ["M5", 206.772, 87.596], ["M5", 206.772, 92.996], ["M5", 206.772, 98.396], ["M5", 206.772, 103.796], ["M5", 206.772, 109.196], ["M5", 206.772, 114.596], ["M5", 206.772, 119.996],
  ["M5", 212.172, 1.196], ["M5", 212.172, 6.596], ["M5", 212.172, 11.996], ["M5", 212.172, 17.396], ["M5", 212.172, 22.796], ["M5", 212.172, 28.196], ["M5", 212.172, 33.596], ["M5", 212.172, 38.996], ["M5", 212.172, 44.396], ["M5", 212.172, 49.796], ["M5", 212.172, 55.196], ["M5", 212.172, 60.596], ["M5", 212.172, 65.996], ["M5", 212.172, 71.396], ["M5", 212.172, 76.796], ["M5", 212.172, 82.196], ["M5", 212.172, 87.596], ["M5", 212.172, 92.996], ["M5", 212.172, 98.396], ["M5", 212.172, 103.796], ["M5", 212.172, 109.196], ["M5", 212.172, 114.596], ["M5", 212.172, 119.996],
  ["M5", 217.572, 1.196], ["M5", 217.572, 6.596], ["M5", 217.572, 11.996], ["M5", 217.572, 17.396], ["M5", 217.572, 22.796], ["M5", 217.572, 28.196], ["M5", 217.572, 33.596], ["M5", 217.572, 38.996], ["M5", 217.572, 44.396], ["M5", 217.572, 49.796], ["M5", 217.572, 55.196], ["M5", 217.572, 60.596], ["M5", 217.572, 65.996], ["M5", 217.572, 71.396], ["M5", 217.572, 76.796], ["M5", 217.572, 82.196], ["M5", 217.572, 87.596], ["M5", 217.572, 92.996], ["M5", 217.572, 98.396], ["M5", 217.572, 103.796], ["M5", 217.572, 109.196], ["M5", 217.572, 114.596], ["M5", 217.572, 119.996],
]
sources.VSS = [
  ["M5", 1.38, 3.896], ["M5", 1.38, 9.296], ["M5", 1.38, 14.696], ["M5", 1.38, 20.096], ["M5", 1.38, 25.496], ["M5", 1.38, 30.896], ["M5", 1.38, 36.296], ["M5", 1.38, 41.696], ["M5", 1.38, 47.096], ["M5", 1.38, 52.496], ["M5", 1.38, 57.896], ["M5", 1.38, 63.296], ["M5", 1.38, 68.696], ["M5", 1.38, 74.096], ["M5", 1.38, 79.496], ["M5", 1.38, 84.896], ["M5", 1.38, 90.296], ["M5", 1.38, 95.696], ["M5", 1.38, 101.096], ["M5", 1.38, 106.496], ["M5", 1.38, 111.896], ["M5", 1.38, 117.296],
  ["M5", 6.78, 3.896], ["M5", 6.78, 9.296], ["M5", 6.78, 14.696], ["M5", 6.78, 20.096], ["M5", 6.78, 25.496], ["M5", 6.78, 30.896], ["M5", 6.78, 36.296], ["M5", 6.78, 41.696], ["M5", 6.78, 47.096], ["M5", 6.78, 52.496], ["M5", 6.78, 57.896], ["M5", 6.78, 63.296], ["M5", 6.78, 68.696], ["M5", 6.78, 74.096], ["M5", 6.78, 79.496], ["M5", 6.78, 84.896], ["M5", 6.78, 90.296], ["M5", 6.78, 95.696], ["M5", 6.78, 101.096], ["M5", 6.78, 106.496], ["M5", 6.78, 111.896], ["M5", 6.78, 117.296],
  ["M5", 12.18, 3.896], ["M5", 12.18, 9.296], ["M5", 12.18, 14.696], ["M5", 12.18, 20.096], ["M5", 12.18, 25.496], ["M5", 12.18, 30.896], ["M5", 12.18, 36.296], ["M5", 12.18, 41.696], ["M5", 12.18, 47.096], ["M5", 12.18, 52.496], ["M5", 12.18, 57.896], ["M5", 12.18, 63.296], ["M5", 12.18, 68.696], ["M5", 12.18, 74.096], ["M5", 12.18, 79.496], ["M5", 12.18, 84.896], ["M5", 12.18, 90.296], ["M5", 12.18, 95.696], ["M5", 12.18, 101.096], ["M5", 12.18, 106.496], ["M5", 12.18, 111.896], ["M5", 12.18, 117.296],
  ["M5", 17.58, 3.896], ["M5", 17.58, 9.296], ["M5", 17.58, 14.696], ["M5", 17.58, 20.096], ["M5", 17.58, 25.496], ["M5", 17.58, 30.896], ["M5", 17.58, 36.296], ["M5", 17.58, 41.696], ["M5", 17.58, 47.096], ["M5", 17.58, 52.496], ["M5", 17.58, 57.896], ["M5", 17.58, 63.296], ["M5", 17.58, 68.696], ["M5", 17.58, 74.096], ["M5", 17.58, 79.496], ["M5", 17.58, 84.896], ["M5", 17.58, 90.296], ["M5", 17.58, 95.696], ["M5", 17.58, 101.096], ["M5", 17.58, 106.496], ["M5", 17.58, 111.896], ["M5", 17.58, 117.296],
  ["M5", 22.98, 3.896], ["M5", 22.98, 9.296], ["M5", 22.98, 14.696], ["M5", 22.98, 20.096], ["M5", 22.98, 25.496], ["M5", 22.98, 30.896], ["M5", 22.98, 36.296], ["M5", 22.98, 41.696], ["M5", 22.98, 47.096], ["M5", 22.98, 52.496], ["M5", 22.98, 57.896], ["M5", 22.98, 63.296], ["M5", 22.98, 68.696], ["M5", 22.98, 74.096], ["M5", 22.98, 79.496], ["M5", 22.98, 84.896], ["M5", 22.98, 90.296], ["M5", 22.98, 95.696], ["M5", 22.98, 101.096], ["M5", 22.98, 106.496], ["M5", 22.98, 111.896], ["M5", 22.98, 117.296],
  ["M5", 28.38, 3.896], ["M5", 28.38, 9.296], ["M5", 28.38, 14.696], ["M5", 28.38, 20.096], ["M5", 28.38, 25.496], ["M5", 28.38, 30.896], ["M5", 28.38, 36.296], ["M5", 28.38, 41.696], ["M5", 28.38, 47.096], ["M5", 28.38, 52.496], ["M5", 28.38, 57.896], ["M5", 28.38, 63.296], ["M5", 28.38, 68.696], ["M5", 28.38, 74.096], ["M5", 28.38, 79.496], ["M5", 28.38, 84.896], ["M5", 28.38, 90.296], ["M5", 28.38, 95.696], ["M5", 28.38, 101.096], ["M5", 28.38, 106.496], ["M5", 28.38, 111.896], ["M5", 28.38, 117.296],
  ["M5", 33.78, 3.896], ["M5", 33.78, 9.296], ["M5", 33.78, 14.696], ["M5", 33.78, 20.096], ["M5", 33.78, 25.496], ["M5", 33.78, 30.896], ["M5", 33.78, 36.296], ["M5", 33.78, 41.696], ["M5", 33.78, 47.096], ["M5", 33.78, 52.496], ["M5", 33.78, 57.896], ["M5", 33.78, 63.296], ["M5", 33.78, 68.696], ["M5", 33.78, 74.096], ["M5", 33.78, 79.496], ["M5", 33.78, 84.896], ["M5", 33.78, 90.296], ["M5", 33.78, 95.696], ["M5", 33.78, 101.096], ["M5", 33.78, 106.496], ["M5", 33.78, 111.896], ["M5", 33.78, 117.296],
  ["M5", 39.18, 3.896], ["M5", 39.18, 9.296], ["M5", 39.18, 14.696], ["M5", 39.18, 20.096], ["M5", 39.18, 25.496], ["M5", 39.18, 30.896], ["M5", 39.18, 36.296], ["M5", 39.18, 41.696], ["M5", 39.18, 47.096], ["M5", 39.18, 52.496], ["M5", 39.18, 57.896], ["M5", 39.18, 63.296], ["M5", 39.18, 68.696], ["M5", 39.18, 74.096], ["M5", 39.18, 79.496], ["M5", 39.18, 84.896], ["M5", 39.18, 90.296], ["M5", 39.18, 95.696], ["M5", 39.18, 101.096], ["M5", 39.18, 106.496], ["M5", 39.18, 111.896], ["M5", 39.18, 117.296],
  ["M5", 44.58, 3.896], ["M5", 44.58, 9.296], ["M5", 44.58, 14.696], ["M5", 44.58, 20.096], ["M5", 44.58, 25.496], ["M5", 44.58, 30.896], ["M5", 44.58, 36.296], ["M5", 44.58, 41.696], ["M5", 44.58, 47.096], ["M5", 44.58, 52.496], ["M5", 44.58, 57.896], ["M5", 44.58, 63.296], ["M5", 44.58, 68.696], ["M5", 44.58, 74.096], ["M5", 44.58, 79.496], ["M5", 44.58, 84.896], ["M5", 44.58, 90.296], ["M5", 44.58, 95.696], ["M5", 44.58, 101.096], ["M5", 44.58, 106.496], ["M5", 44.58, 111.896], ["M5", 44.58, 117.296],
  ["M5", 49.98, 3.896], ["M5", 49.98, 9.296], ["M5", 49.98, 14.696], ["M5", 49.98, 20.096], ["M5", 49.98, 25.496], ["M5", 49.98, 30.896], ["M5", 49.98, 36.296], ["M5", 49.98, 41.696], ["M5", 49.98, 47.096], ["M5", 49.98, 52.496], ["M5", 49.98, 57.896], ["M5", 49.98, 63.296], ["M5", 49.98, 68.696], ["M5", 49.98, 74.096], ["M5", 49.98, 79.496], ["M5", 49.98, 84.896], ["M5", 49.98, 90.296], ["M5", 49.98, 95.696], ["M5", 49.98, 101.096], ["M5", 49.98, 106.496], ["M5", 49.98, 111.896], ["M5", 49.98, 117.296],
  ["M5", 55.38, 3.896], ["M5", 55.38, 9.296], ["M5", 55.38, 14.696], ["M5", 55.38, 20.096], ["M5", 55.38, 25.496], ["M5", 55.38, 30.896], ["M5", 55.38, 36.296], ["M5", 55.38, 41.696], ["M5", 55.38, 47.096], ["M5", 55.38, 52.496], ["M5", 55.38, 57.896], ["M5", 55.38, 63.296], ["M5", 55.38, 68.696], ["M5", 55.38, 74.096], ["M5", 55.38, 79.496], ["M5", 55.38, 84.896], ["M5", 55.38, 90.296], ["M5", 55.38, 95.696], ["M5", 55.38, 101.096], ["M5", 55.38, 106.496], ["M5", 55.38, 111.896], ["M5", 55.38, 117.296],
  ["M5", 60.78, 3.896], ["M5", 60.78, 9.296], ["M5", 60.78, 14.696], ["M5", 60.78, 20.096], ["M5", 60.78, 25.496], ["M5", 60.78, 30.896], ["M5", 60.78, 36.296], ["M5", 60.78, 41.696], ["M5", 60.78, 47.096], ["M5", 60.78, 52.496], ["M5", 60.78, 57.896], ["M5", 60.78, 63.296], ["M5", 60.78, 68.696], ["M5", 60.78, 74.096], ["M5", 60.78, 79.496], ["M5", 60.78, 84.896], ["M5", 60.78, 90.296], ["M5", 60.78, 95.696], ["M5", 60.78, 101.096], ["M5", 60.78, 106.496], ["M5", 60.78, 111.896], ["M5", 60.78, 117.296],
  ["M5", 66.18, 3.896], ["M5", 66.18, 9.296], ["M5", 66.18, 14.696], ["M5", 66.18, 20.096], ["M5", 66.18, 25.496], ["M5", 66.18, 30.896], ["M5", 66.18, 36.296], ["M5", 66.18, 41.696], ["M5", 66.18, 47.096], ["M5", 66.18, 52.496], ["M5", 66.18, 57.896], ["M5", 66.18, 63.296], ["M5", 66.18, 68.696], ["M5", 66.18, 74.096], ["M5", 66.18, 79.496], ["M5", 66.18, 84.896], ["M5", 66.18, 90.296], ["M5", 66.18, 95.696], ["M5", 66.18, 101.096], ["M5", 66.18, 106.496], ["M5", 66.18, 111.896], ["M5", 66.18, 117.296],
  ["M5", 71.58, 3.896], ["M5", 71.58, 9.296], ["M5", 71.58, 14.696], ["M5", 71.58, 20.096], ["M5", 71.58, 25.496], ["M5", 71.58, 30.896], ["M5", 71.58, 36.296], ["M5", 71.58, 41.696], ["M5", 71.58, 47.096], ["M5", 71.58, 52.496], ["M5", 71.58, 57.896], ["M5", 71.58, 63.296], ["M5", 71.58, 68.696], ["M5", 71.58, 74.096], ["M5", 71.58, 79.496], ["M5", 71.58, 84.896], ["M5", 71.58, 90.296], ["M5", 71.58, 95.696], ["M5", 71.58, 101.096], ["M5", 71.58, 106.496], ["M5", 71.58, 111.896], ["M5", 71.58, 117.296],
  ["M5", 76.98, 3.896], ["M5", 76.98, 9.296], ["M5", 76.98, 14.696], ["M5", 76.98, 20.096], ["M5", 76.98, 25.496], ["M5", 76.98, 30.896], ["M5", 76.98, 36.296], ["M5", 76.98, 41.696], ["M5", 76.98, 47.096], ["M5", 76.98, 52.496], ["M5", 76.98, 57.896], ["M5", 76.98, 63.296], ["M5", 76.98, 68.696], ["M5", 76.98, 74.096], ["M5", 76.98, 79.496], ["M5", 76.98, 84.896], ["M5", 76.98, 90.296], ["M5", 76.98, 95.696], ["M5", 76.98, 101.096], ["M5", 76.98, 106.496], ["M5", 76.98, 111.896], ["M5", 76.98, 117.296],
  ["M5", 82.38, 3.896], ["M5", 82.38, 9.296], ["M5", 82.38, 14.696], ["M5", 82.38, 20.096], ["M5", 82.38, 25.496], ["M5", 82.38, 30.896], ["M5", 82.38, 36.296], ["M5", 82.38, 41.696], ["M5", 82.38, 47.096], ["M5", 82.38, 52.496], ["M5", 82.38, 57.896], ["M5", 82.38, 63.296], ["M5", 82.38, 68.696], ["M5", 82.38, 74.096], ["M5", 82.38, 79.496], ["M5", 82.38, 84.896], ["M5", 82.38, 90.296], ["M5", 82.38, 95.696], ["M5", 82.38, 101.096], ["M5", 82.38, 106.496], ["M5", 82.38, 111.896], ["M5", 82.38, 117.296],
  ["M5", 87.78, 3.896], ["M5", 87.78, 9.296], ["M5", 87.78, 14.696], ["M5", 87.78, 20.096], ["M5", 87.78, 25.496], ["M5", 87.78, 30.896], ["M5", 87.78, 36.296], ["M5", 87.78, 41.696], ["M5", 87.78, 47.096], ["M5", 87.78, 52.496], ["M5", 87.78, 57.896], ["M5", 87.78, 63.296], ["M5", 87.78, 68.696], ["M5", 87.78, 74.096], ["M5", 87.78, 79.496], ["M5", 87.78, 84.896], ["M5", 87.78, 90.296], ["M5", 87.78, 95.696], ["M5", 87.78, 101.096], ["M5", 87.78, 106.496], ["M5", 87.78, 111.896], ["M5", 87.78, 117.296],
  ["M5", 93.18, 3.896], ["M5", 93.18, 9.296], ["M5", 93.18, 14.696], ["M5", 93.18, 20.096], ["M5", 93.18, 25.496], ["M5", 93.18, 30.896], ["M5", 93.18, 36.296], ["M5", 93.18, 41.696], ["M5", 93.18, 47.096], ["M5", 93.18, 52.496], ["M5", 93.18, 57.896], ["M5", 93.18, 63.296], ["M5", 93.18, 68.696], ["M5", 93.18, 74.096], ["M5", 93.18, 79.496], ["M5", 93.18, 84.896], ["M5", 93.18, 90.296], ["M5", 93.18, 95.696], ["M5", 93.18, 101.096], ["M5", 93.18, 106.496], ["M5", 93.18, 111.896], ["M5", 93.18, 117.296],
  ["M5", 98.58, 3.896], ["M5", 98.58, 9.296], ["M5", 98.58, 14.696], ["M5", 98.58, 20.096], ["M5", 98.58, 25.496], ["M5", 98.58, 30.896], ["M5", 98.58, 36.296], ["M5", 98.58, 41.696], ["M5", 98.58, 47.096], ["M5", 98.58, 52.496], ["M5", 98.58, 57.896], ["M5", 98.58, 63.296], ["M5", 98.58, 68.696], ["M5", 98.58, 74.096], ["M5", 98.58, 79.496], ["M5", 98.58, 84.896], ["M5", 98.58, 90.296], ["M5", 98.58, 95.696], ["M5", 98.58, 101.096], ["M5", 98.58, 106.496], ["M5", 98.58, 111.896], ["M5", 98.58, 117.296],
  ["M5", 103.98, 3.896], ["M5", 103.98, 9.296], ["M5", 103.98, 14.696], ["M5", 103.98, 20.096], ["M5", 103.98, 25.496], ["M5", 103.98, 30.896], ["M5", 103.98, 36.296], ["M5", 103.98, 41.696], ["M5", 103.98, 47.096], ["M5", 103.98, 52.496], ["M5", 103.98, 57.896], ["M5", 103.98, 63.296], ["M5", 103.98, 68.696], ["M5", 103.98, 74.096], ["M5", 103.98, 79.496], ["M5", 103.98, 84.896], ["M5", 103.98, 90.296], ["M5", 103.98, 95.696], ["M5", 103.98, 101.096], ["M5", 103.98, 106.496], ["M5", 103.98, 111.896], ["M5", 103.98, 117.296],
  ["M5", 109.38, 3.896], ["M5", 109.38, 9.296], ["M5", 109.38, 14.696], ["M5", 109.38, 20.096], ["M5", 109.38, 25.496], ["M5", 109.38, 30.896], ["M5", 109.38, 36.296], ["M5", 109.38, 41.696], ["M5", 109.38, 47.096], ["M5", 109.38, 52.496], ["M5", 109.38, 57.896], ["M5", 109.38, 63.296], ["M5", 109.38, 68.696], ["M5", 109.38, 74.096], ["M5", 109.38, 79.496], ["M5", 109.38, 84.896], ["M5", 109.38, 90.296], ["M5", 109.38, 95.696], ["M5", 109.38, 101.096], ["M5", 109.38, 106.496], ["M5", 109.38, 111.896], ["M5", 109.38, 117.296],
  ["M5", 114.78, 3.896], ["M5", 114.78, 9.296], ["M5", 114.78, 14.696], ["M5", 114.78, 20.096], ["M5", 114.78, 25.496], ["M5", 114.78, 30.896], ["M5", 114.78, 36.296], ["M5", 114.78, 41.696], ["M5", 114.78, 47.096], ["M5", 114.78, 52.496], ["M5", 114.78, 57.896], ["M5", 114.78, 63.296], ["M5", 114.78, 68.696], ["M5", 114.78, 74.096], ["M5", 114.78, 79.496], ["M5", 114.78, 84.896], ["M5", 114.78, 90.296], ["M5", 114.78, 95.696], ["M5", 114.78, 101.096], ["M5", 114.78, 106.496], ["M5", 114.78, 111.896], ["M5", 114.78, 117.296],
  ["M5", 120.18, 3.896], ["M5", 120.18, 9.296], ["M5", 120.18, 14.696], ["M5", 120.18, 20.096], ["M5", 120.18, 25.496], ["M5", 120.18, 30.896], ["M5", 120.18, 36.296], ["M5", 120.18, 41.696], ["M5", 120.18, 47.096], ["M5", 120.18, 52.496], ["M5", 120.18, 57.896], ["M5", 120.18, 63.296], ["M5", 120.18, 68.696], ["M5", 120.18, 74.096], ["M5", 120.18, 79.496], ["M5", 120.18, 84.896], ["M5", 120.18, 90.296], ["M5", 120.18, 95.696], ["M5", 120.18, 101.096], ["M5", 120.18, 106.496], ["M5", 120.18, 111.896], ["M5", 120.18, 117.296],
  ["M5", 125.58, 3.896], ["M5", 125.58, 9.296], ["M5", 125.58, 14.696], ["M5", 125.58, 20.096], ["M5", 125.58, 25.496], ["M5", 125.58, 30.896], ["M5", 125.58, 36.296], ["M5", 125.58, 41.696], ["M5", 125.58, 47.096], ["M5", 125.58, 52.496], ["M5", 125.58, 57.896], ["M5", 125.58, 63.296], ["M5", 125.58, 68.696], ["M5", 125.58, 74.096], ["M5", 125.58, 79.496], ["M5", 125.58, 84.896], ["M5", 125.58, 90.296], ["M5", 125.58, 95.696], ["M5", 125.58, 101.096], ["M5", 125.58, 106.496], ["M5", 125.58, 111.896], ["M5", 125.58, 117.296],
  ["M5", 130.98, 3.896], ["M5", 130.98, 9.296], ["M5", 130.98, 14.696], ["M5", 130.98, 20.096], ["M5", 130.98, 25.496], ["M5", 130.98, 30.896], ["M5", 130.98, 36.296], ["M5", 130.98, 41.696], ["M5", 130.98, 47.096], ["M5", 130.98, 52.496], ["M5", 130.98, 57.896], ["M5", 130.98, 63.296], ["M5", 130.98, 68.696], ["M5", 130.98, 74.096], ["M5", 130.98, 79.496], ["M5", 130.98, 84.896], ["M5", 130.98, 90.296], ["M5", 130.98, 95.696], ["M5", 130.98, 101.096], ["M5", 130.98, 106.496], ["M5", 130.98, 111.896], ["M5", 130.98, 117.296],
  ["M5", 136.38, 3.896], ["M5", 136.38, 9.296], ["M5", 136.38, 14.696], ["M5", 136.38, 20.096], ["M5", 136.38, 25.496], ["M5", 136.38, 30.896], ["M5", 136.38, 36.296], ["M5", 136.38, 41.696], ["M5", 136.38, 47.096], ["M5", 136.38, 52.496], ["M5", 136.38, 57.896], ["M5", 136.38, 63.296], ["M5", 136.38, 68.696], ["M5", 136.38, 74.096], ["M5", 136.38, 79.496], ["M5", 136.38, 84.896], ["M5", 136.38, 90.296], ["M5", 136.38, 95.696], ["M5", 136.38, 101.096], ["M5", 136.38, 106.496], ["M5", 136.38, 111.896], ["M5", 136.38, 117.296],
  ["M5", 141.78, 3.896], ["M5", 141.78, 9.296], ["M5", 141.78, 14.696], ["M5", 141.78, 20.096], ["M5", 141.78, 25.496], ["M5", 141.78, 30.896], ["M5", 141.78, 36.296], ["M5", 141.78, 41.696], ["M5", 141.78, 47.096], ["M5", 141.78, 52.496], ["M5", 141.78, 57.896], ["M5", 141.78, 63.296], ["M5", 141.78, 68.696], ["M5", 141.78, 74.096], ["M5", 141.78, 79.496], ["M5", 141.78, 84.896], ["M5", 141.78, 90.296], ["M5", 141.78, 95.696], ["M5", 141.78, 101.096], ["M5", 141.78, 106.496], ["M5", 141.78, 111.896], ["M5", 141.78, 117.296],
  ["M5", 147.18, 3.896], ["M5", 147.18, 9.296], ["M5", 147.18, 14.696], ["M5", 147.18, 20.096], ["M5", 147.18, 25.496], ["M5", 147.18, 30.896], ["M5", 147.18, 36.296], ["M5", 147.18, 41.696], ["M5", 147.18, 47.096], ["M5", 147.18, 52.496], ["M5", 147.18, 57.896], ["M5", 147.18, 63.296], ["M5", 147.18, 68.696], ["M5", 147.18, 74.096], ["M5", 147.18, 79.496], ["M5", 147.18, 84.896], ["M5", 147.18, 90.296], ["M5", 147.18, 95.696], ["M5", 147.18, 101.096], ["M5", 147.18, 106.496], ["M5", 147.18, 111.896], ["M5", 147.18, 117.296],
  ["M5", 152.58, 3.896], ["M5", 152.58, 9.296], ["M5", 152.58, 14.696], ["M5", 152.58, 20.096], ["M5", 152.58, 25.496], ["M5", 152.58, 30.896], ["M5", 152.58, 36.296], ["M5", 152.58, 41.696], ["M5", 152.58, 47.096], ["M5", 152.58, 52.496], ["M5", 152.58, 57.896], ["M5", 152.58, 63.296], ["M5", 152.58, 68.696], ["M5", 152.58, 74.096], ["M5", 152.58, 79.496], ["M5", 152.58, 84.896], ["M5", 152.58, 90.296], ["M5", 152.58, 95.696], ["M5", 152.58, 101.096], ["M5", 152.58, 106.496], ["M5", 152.58, 111.896], ["M5", 152.58, 117.296],
  ["M5", 157.98, 3.896], ["M5", 157.98, 9.296], ["M5", 157.98, 14.696], ["M5", 157.98, 20.096], ["M5", 157.98, 25.496], ["M5", 157.98, 30.896], ["M5", 157.98, 36.296], ["M5", 157.98, 41.696], ["M5", 157.98, 47.096], ["M5", 157.98, 52.496], ["M5", 157.98, 57.896], ["M5", 157.98, 63.296], ["M5", 157.98, 68.696], ["M5", 157.98, 74.096], ["M5", 157.98, 79.496], ["M5", 157.98, 84.896], ["M5", 157.98, 90.296], ["M5", 157.98, 95.696], ["M5", 157.98, 101.096], ["M5", 157.98, 106.496], ["M5", 157.98, 111.896], ["M5", 157.98, 117.296],
  ["M5", 163.38, 3.896], ["M5", 163.38, 9.296], ["M5", 163.38, 14.696], ["M5", 163.38, 20.096], ["M5", 163.38, 25.496], ["M5", 163.38, 30.896], ["M5", 163.38, 36.296], ["M5", 163.38, 41.696], ["M5", 163.38, 47.096], ["M5", 163.38, 52.496], ["M5", 163.38, 57.896], ["M5", 163.38, 63.296], ["M5", 163.38, 68.696], ["M5", 163.38, 74.096], ["M5", 163.38, 79.496], ["M5", 163.38, 84.896], ["M5", 163.38, 90.296], ["M5", 163.38, 95.696], ["M5", 163.38, 101.096], ["M5", 163.38, 106.496], ["M5", 163.38, 111.896], ["M5", 163.38, 117.296],
  ["M5", 168.78, 3.896], ["M5", 168.78, 9.296], ["M5", 168.78, 14.696], ["M5", 168.78, 20.096], ["M5", 168.78, 25.496], ["M5", 168.78, 30.896], ["M5", 168.78, 36.296], ["M5", 168.78, 41.696], ["M5", 168.78, 47.096], ["M5", 168.78, 52.496], ["M5", 168.78, 57.896], ["M5", 168.78, 63.296], ["M5", 168.78, 68.696], ["M5", 168.78, 74.096], ["M5", 168.78, 79.496], ["M5", 168.78, 84.896], ["M5", 168.78, 90.296], ["M5", 168.78, 95.696], ["M5", 168.78, 101.096], ["M5", 168.78, 106.496], ["M5", 168.78, 111.896], ["M5", 168.78, 117.296],
  ["M5", 174.18, 3.896], ["M5", 174.18, 9.296], ["M5", 174.18, 14.696], ["M5", 174.18, 20.096], ["M5", 174.18, 25.496], ["M5", 174.18, 30.896], ["M5", 174.18, 36.296], ["M5", 174.18, 41.696], ["M5", 174.18, 47.096], ["M5", 174.18, 52.496], ["M5", 174.18, 57.896], ["M5", 174.18, 63.296], ["M5", 174.18, 68.696], ["M5", 174.18, 74.096], ["M5", 174.18, 79.496], ["M5", 174.18, 84.896], ["M5", 174.18, 90.296], ["M5", 174.18, 95.696], ["M5", 174.18, 101.096], ["M5", 174.18, 106.496], ["M5", 174.18, 111.896], ["M5", 174.18, 117.296],
  ["M5", 179.58, 3.896], ["M5", 179.58, 9.296], ["M5", 179.58, 14.696], ["M5", 179.58, 20.096], ["M5", 179.58, 25.496], ["M5", 179.58, 30.896], ["M5", 179.58, 36.296], ["M5", 179.58, 41.696], ["M5", 179.58, 47.096], ["M5", 179.58, 52.496], ["M5", 179.58, 57.896], ["M5", 179.58, 63.296], ["M5", 179.58, 68.696], ["M5", 179.58, 74.096], ["M5", 179.58, 79.496], ["M5", 179.58, 84.896], ["M5", 179.58, 90.296], ["M5", 179.58, 95.696], ["M5", 179.58, 101.096], ["M5", 179.58, 106.496], ["M5", 179.58, 111.896], ["M5", 179.58, 117.296],
  ["M5", 184.98, 3.896], ["M5", 184.98, 9.296], ["M5", 184.98, 14.696], ["M5", 184.98, 20.096], ["M5", 184.98, 25.496], ["M5", 184.98, 30.896], ["M5", 184.98, 36.296], ["M5", 184.98, 41.696], ["M5", 184.98, 47.096], ["M5", 184.98, 52.496], ["M5", 184.98, 57.896], ["M5", 184.98, 63.296], ["M5", 184.98, 68.696], ["M5", 184.98, 74.096], ["M5", 184.98, 79.496], ["M5", 184.98, 84.896], ["M5", 184.98, 90.296], ["M5", 184.98, 95.696], ["M5", 184.98, 101.096], ["M5", 184.98, 106.496], ["M5", 184.98, 111.896], ["M5", 184.98, 117.296],
  ["M5", 190.38, 3.896], ["M5", 190.38, 9.296], ["M5", 190.38, 14.696], ["M5", 190.38, 20.096], ["M5", 190.38, 25.496], ["M5", 190.38, 30.896], ["M5", 190.38, 36.296], ["M5", 190.38, 41.696], ["M5", 190.38, 47.096], ["M5", 190.38, 52.496], ["M5", 190.38, 57.896], ["M5", 190.38, 63.296], ["M5", 190.38, 68.696], ["M5", 190.38, 74.096], ["M5", 190.38, 79.496], ["M5", 190.38, 84.896], ["M5", 190.38, 90.296], ["M5", 190.38, 95.696], ["M5", 190.38, 101.096], ["M5", 190.38, 106.496], ["M5", 190.38, 111.896], ["M5", 190.38, 117.296],
  ["M5", 195.78, 3.896], ["M5", 195.78, 9.296], ["M5", 195.78, 14.696], ["M5", 195.78, 20.096], ["M5", 195.78, 25.496], ["M5", 195.78, 30.896], ["M5", 195.78, 36.296], ["M5", 195.78, 41.696], ["M5", 195.78, 47.096], ["M5", 195.78, 52.496], ["M5", 195.78, 57.896], ["M5", 195.78, 63.296], ["M5", 195.78, 68.696], ["M5", 195.78, 74.096], ["M5", 195.78, 79.496], ["M5", 195.78, 84.896], ["M5", 195.78, 90.296], ["M5", 195.78, 95.696], ["M5", 195.78, 101.096], ["M5", 195.78, 106.496], ["M5", 195.78, 111.896], ["M5", 195.78, 117.296],
  ["M5", 201.18, 3.896], ["M5", 201.18, 9.296], ["M5", 201.18, 14.696], ["M5", 201.18, 20.096], ["M5", 201.18, 25.496], ["M5", 201.18, 30.896], ["M5", 201.18, 36.296], ["M5", 201.18, 41.696], ["M5", 201.18, 47.096], ["M5", 201.18, 52.496], ["M5", 201.18, 57.896], ["M5", 201.18, 63.296], ["M5", 201.18, 68.696], ["M5", 201.18, 74.096], ["M5", 201.18, 79.496], ["M5", 201.18, 84.896], ["M5", 201.18, 90.296], ["M5", 201.18, 95.696], ["M5", 201.18, 101.096], ["M5", 201.18, 106.496], ["M5", 201.18, 111.896], ["M5", 201.18, 117.296],
  ["M5", 206.58, 3.896], ["M5", 206.58, 9.296], ["M5", 206.58, 14.696], ["M5", 206.58, 20.096], ["M5", 206.58, 25.496], ["M5", 206.58, 30.896], ["M5", 206.58, 36.296], ["M5", 206.58, 41.696], ["M5", 206.58, 47.096], ["M5", 206.58, 52.496], ["M5", 206.58, 57.896], ["M5", 206.58, 63.296], ["M5", 206.58, 68.696], ["M5", 206.58, 74.096], ["M5", 206.58, 79.496], ["M5", 206.58, 84.896], ["M5", 206.58, 90.296], ["M5", 206.58, 95.696], ["M5", 206.58, 101.096], ["M5", 206.58, 106.496], ["M5", 206.58, 111.896], ["M5", 206.58, 117.296],
  ["M5", 211.98, 3.896], ["M5", 211.98, 9.296], ["M5", 211.98, 14.696], ["M5", 211.98, 20.096], ["M5", 211.98, 25.496], ["M5", 211.98, 30.896], ["M5", 211.98, 36.296], ["M5", 211.98, 41.696], ["M5", 211.98, 47.096], ["M5", 211.98, 52.496], ["M5", 211.98, 57.896], ["M5", 211.98, 63.296], ["M5", 211.98, 68.696], ["M5", 211.98, 74.096], ["M5", 211.98, 79.496], ["M5", 211.98, 84.896], ["M5", 211.98, 90.296], ["M5", 211.98, 95.696], ["M5", 211.98, 101.096], ["M5", 211.98, 106.496], ["M5", 211.98, 111.896], ["M5", 211.98, 117.296],
  ["M5", 217.38, 3.896], ["M5", 217.38, 9.296], ["M5", 217.38, 14.696], ["M5", 217.38, 20.096], ["M5", 217.38, 25.496], ["M5", 217.38, 30.896], ["M5", 217.38, 36.296], ["M5", 217.38, 41.696], ["M5", 217.38, 47.096], ["M5", 217.38, 52.496], ["M5", 217.38, 57.896], ["M5", 217.38, 63.296], ["M5", 217.38, 68.696], ["M5", 217.38, 74.096], ["M5", 217.38, 79.496], ["M5", 217.38, 84.896], ["M5", 217.38, 90.296], ["M5", 217.38, 95.696], ["M5", 217.38, 101.096], ["M5", 217.38, 106.496], ["M5", 217.38, 111.896], ["M5", 217.38, 117.296],
]
