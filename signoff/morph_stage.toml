include = "signoff/morph_stage.limits.toml"
design = "designs/morph_stage.json"

[vars]
results = "build/morph_stage/results/asap7/morph_stage/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/morph_stage_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morph_stage_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "up_*"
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

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*commit_request"]
reason = "the ring node's commit request enters the clk-side state machine through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*commit_acknowledge", "*commit_busy"]
reason = "the clk-side acknowledge and busy levels return to the ring node through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*staged_operation", "*staged_enable", "*staged_radius_x", "*staged_radius_y"]
reason = "staged registers are frozen from the request to the acknowledge, and the holding registers load them only under the synchronised request"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["up_last"]
reason = "the stage counts the beats of a row itself and drives dn_last from that count; up_last is stored with each beat only for the simulation assertion that compares it with the count, so synthesis leaves it unread"

# POWER
# The partition is fed where the top's M8 straps land their via stacks on its M5 straps. The top grid has
# M8 straps every 10.8 um from 2.0 um and the partitions stand 9.984 um above the top's origin, so the
# stacks of VDD lie at y = 7.096 + 10.8 k and those of VSS at y = 3.896 + 10.8 k, on every M5 strap of the
# net. Written by signoff/power_sources.py from the outline in flow/partitions.mk.
[power]
sources.VDD = [
  ["M5", 1.572, 7.096], ["M5", 1.572, 17.896], ["M5", 1.572, 28.696], ["M5", 1.572, 39.496], ["M5", 1.572, 50.296], ["M5", 1.572, 61.096], ["M5", 1.572, 71.896], ["M5", 1.572, 82.696], ["M5", 1.572, 93.496], ["M5", 1.572, 104.296], ["M5", 1.572, 115.096], ["M5", 1.572, 125.896], ["M5", 1.572, 136.696], ["M5", 1.572, 147.496], ["M5", 1.572, 158.296],
  ["M5", 6.972, 7.096], ["M5", 6.972, 17.896], ["M5", 6.972, 28.696], ["M5", 6.972, 39.496], ["M5", 6.972, 50.296], ["M5", 6.972, 61.096], ["M5", 6.972, 71.896], ["M5", 6.972, 82.696], ["M5", 6.972, 93.496], ["M5", 6.972, 104.296], ["M5", 6.972, 115.096], ["M5", 6.972, 125.896], ["M5", 6.972, 136.696], ["M5", 6.972, 147.496], ["M5", 6.972, 158.296],
  ["M5", 12.372, 7.096], ["M5", 12.372, 17.896], ["M5", 12.372, 28.696], ["M5", 12.372, 39.496], ["M5", 12.372, 50.296], ["M5", 12.372, 61.096], ["M5", 12.372, 71.896], ["M5", 12.372, 82.696], ["M5", 12.372, 93.496], ["M5", 12.372, 104.296], ["M5", 12.372, 115.096], ["M5", 12.372, 125.896], ["M5", 12.372, 136.696], ["M5", 12.372, 147.496], ["M5", 12.372, 158.296],
  ["M5", 17.772, 7.096], ["M5", 17.772, 17.896], ["M5", 17.772, 28.696], ["M5", 17.772, 39.496], ["M5", 17.772, 50.296], ["M5", 17.772, 61.096], ["M5", 17.772, 71.896], ["M5", 17.772, 82.696], ["M5", 17.772, 93.496], ["M5", 17.772, 104.296], ["M5", 17.772, 115.096], ["M5", 17.772, 125.896], ["M5", 17.772, 136.696], ["M5", 17.772, 147.496], ["M5", 17.772, 158.296],
  ["M5", 23.172, 7.096], ["M5", 23.172, 17.896], ["M5", 23.172, 28.696], ["M5", 23.172, 39.496], ["M5", 23.172, 50.296], ["M5", 23.172, 61.096], ["M5", 23.172, 71.896], ["M5", 23.172, 82.696], ["M5", 23.172, 93.496], ["M5", 23.172, 104.296], ["M5", 23.172, 115.096], ["M5", 23.172, 125.896], ["M5", 23.172, 136.696], ["M5", 23.172, 147.496], ["M5", 23.172, 158.296],
  ["M5", 28.572, 7.096], ["M5", 28.572, 17.896], ["M5", 28.572, 28.696], ["M5", 28.572, 39.496], ["M5", 28.572, 50.296], ["M5", 28.572, 61.096], ["M5", 28.572, 71.896], ["M5", 28.572, 82.696], ["M5", 28.572, 93.496], ["M5", 28.572, 104.296], ["M5", 28.572, 115.096], ["M5", 28.572, 125.896], ["M5", 28.572, 136.696], ["M5", 28.572, 147.496], ["M5", 28.572, 158.296],
  ["M5", 33.972, 7.096], ["M5", 33.972, 17.896], ["M5", 33.972, 28.696], ["M5", 33.972, 39.496], ["M5", 33.972, 50.296], ["M5", 33.972, 61.096], ["M5", 33.972, 71.896], ["M5", 33.972, 82.696], ["M5", 33.972, 93.496], ["M5", 33.972, 104.296], ["M5", 33.972, 115.096], ["M5", 33.972, 125.896], ["M5", 33.972, 136.696], ["M5", 33.972, 147.496], ["M5", 33.972, 158.296],
  ["M5", 39.372, 7.096], ["M5", 39.372, 17.896], ["M5", 39.372, 28.696], ["M5", 39.372, 39.496], ["M5", 39.372, 50.296], ["M5", 39.372, 61.096], ["M5", 39.372, 71.896], ["M5", 39.372, 82.696], ["M5", 39.372, 93.496], ["M5", 39.372, 104.296], ["M5", 39.372, 115.096], ["M5", 39.372, 125.896], ["M5", 39.372, 136.696], ["M5", 39.372, 147.496], ["M5", 39.372, 158.296],
  ["M5", 44.772, 7.096], ["M5", 44.772, 17.896], ["M5", 44.772, 28.696], ["M5", 44.772, 39.496], ["M5", 44.772, 50.296], ["M5", 44.772, 61.096], ["M5", 44.772, 71.896], ["M5", 44.772, 82.696], ["M5", 44.772, 93.496], ["M5", 44.772, 104.296], ["M5", 44.772, 115.096], ["M5", 44.772, 125.896], ["M5", 44.772, 136.696], ["M5", 44.772, 147.496], ["M5", 44.772, 158.296],
  ["M5", 50.172, 7.096], ["M5", 50.172, 17.896], ["M5", 50.172, 28.696], ["M5", 50.172, 39.496], ["M5", 50.172, 50.296], ["M5", 50.172, 61.096], ["M5", 50.172, 71.896], ["M5", 50.172, 82.696], ["M5", 50.172, 93.496], ["M5", 50.172, 104.296], ["M5", 50.172, 115.096], ["M5", 50.172, 125.896], ["M5", 50.172, 136.696], ["M5", 50.172, 147.496], ["M5", 50.172, 158.296],
  ["M5", 55.572, 7.096], ["M5", 55.572, 17.896], ["M5", 55.572, 28.696], ["M5", 55.572, 39.496], ["M5", 55.572, 50.296], ["M5", 55.572, 61.096], ["M5", 55.572, 71.896], ["M5", 55.572, 82.696], ["M5", 55.572, 93.496], ["M5", 55.572, 104.296], ["M5", 55.572, 115.096], ["M5", 55.572, 125.896], ["M5", 55.572, 136.696], ["M5", 55.572, 147.496], ["M5", 55.572, 158.296],
  ["M5", 60.972, 7.096], ["M5", 60.972, 17.896], ["M5", 60.972, 28.696], ["M5", 60.972, 39.496], ["M5", 60.972, 50.296], ["M5", 60.972, 61.096], ["M5", 60.972, 71.896], ["M5", 60.972, 82.696], ["M5", 60.972, 93.496], ["M5", 60.972, 104.296], ["M5", 60.972, 115.096], ["M5", 60.972, 125.896], ["M5", 60.972, 136.696], ["M5", 60.972, 147.496], ["M5", 60.972, 158.296],
  ["M5", 66.372, 7.096], ["M5", 66.372, 17.896], ["M5", 66.372, 28.696], ["M5", 66.372, 39.496], ["M5", 66.372, 50.296], ["M5", 66.372, 61.096], ["M5", 66.372, 71.896], ["M5", 66.372, 82.696], ["M5", 66.372, 93.496], ["M5", 66.372, 104.296], ["M5", 66.372, 115.096], ["M5", 66.372, 125.896], ["M5", 66.372, 136.696], ["M5", 66.372, 147.496], ["M5", 66.372, 158.296],
  ["M5", 71.772, 7.096], ["M5", 71.772, 17.896], ["M5", 71.772, 28.696], ["M5", 71.772, 39.496], ["M5", 71.772, 50.296], ["M5", 71.772, 61.096], ["M5", 71.772, 71.896], ["M5", 71.772, 82.696], ["M5", 71.772, 93.496], ["M5", 71.772, 104.296], ["M5", 71.772, 115.096], ["M5", 71.772, 125.896], ["M5", 71.772, 136.696], ["M5", 71.772, 147.496], ["M5", 71.772, 158.296],
  ["M5", 77.172, 7.096], ["M5", 77.172, 17.896], ["M5", 77.172, 28.696], ["M5", 77.172, 39.496], ["M5", 77.172, 50.296], ["M5", 77.172, 61.096], ["M5", 77.172, 71.896], ["M5", 77.172, 82.696], ["M5", 77.172, 93.496], ["M5", 77.172, 104.296], ["M5", 77.172, 115.096], ["M5", 77.172, 125.896], ["M5", 77.172, 136.696], ["M5", 77.172, 147.496], ["M5", 77.172, 158.296],
  ["M5", 82.572, 7.096], ["M5", 82.572, 17.896], ["M5", 82.572, 28.696], ["M5", 82.572, 39.496], ["M5", 82.572, 50.296], ["M5", 82.572, 61.096], ["M5", 82.572, 71.896], ["M5", 82.572, 82.696], ["M5", 82.572, 93.496], ["M5", 82.572, 104.296], ["M5", 82.572, 115.096], ["M5", 82.572, 125.896], ["M5", 82.572, 136.696], ["M5", 82.572, 147.496], ["M5", 82.572, 158.296],
  ["M5", 87.972, 7.096], ["M5", 87.972, 17.896], ["M5", 87.972, 28.696], ["M5", 87.972, 39.496], ["M5", 87.972, 50.296], ["M5", 87.972, 61.096], ["M5", 87.972, 71.896], ["M5", 87.972, 82.696], ["M5", 87.972, 93.496], ["M5", 87.972, 104.296], ["M5", 87.972, 115.096], ["M5", 87.972, 125.896], ["M5", 87.972, 136.696], ["M5", 87.972, 147.496], ["M5", 87.972, 158.296],
  ["M5", 93.372, 7.096], ["M5", 93.372, 17.896], ["M5", 93.372, 28.696], ["M5", 93.372, 39.496], ["M5", 93.372, 50.296], ["M5", 93.372, 61.096], ["M5", 93.372, 71.896], ["M5", 93.372, 82.696], ["M5", 93.372, 93.496], ["M5", 93.372, 104.296], ["M5", 93.372, 115.096], ["M5", 93.372, 125.896], ["M5", 93.372, 136.696], ["M5", 93.372, 147.496], ["M5", 93.372, 158.296],
  ["M5", 98.772, 7.096], ["M5", 98.772, 17.896], ["M5", 98.772, 28.696], ["M5", 98.772, 39.496], ["M5", 98.772, 50.296], ["M5", 98.772, 61.096], ["M5", 98.772, 71.896], ["M5", 98.772, 82.696], ["M5", 98.772, 93.496], ["M5", 98.772, 104.296], ["M5", 98.772, 115.096], ["M5", 98.772, 125.896], ["M5", 98.772, 136.696], ["M5", 98.772, 147.496], ["M5", 98.772, 158.296],
  ["M5", 104.172, 7.096], ["M5", 104.172, 17.896], ["M5", 104.172, 28.696], ["M5", 104.172, 39.496], ["M5", 104.172, 50.296], ["M5", 104.172, 61.096], ["M5", 104.172, 71.896], ["M5", 104.172, 82.696], ["M5", 104.172, 93.496], ["M5", 104.172, 104.296], ["M5", 104.172, 115.096], ["M5", 104.172, 125.896], ["M5", 104.172, 136.696], ["M5", 104.172, 147.496], ["M5", 104.172, 158.296],
  ["M5", 109.572, 7.096], ["M5", 109.572, 17.896], ["M5", 109.572, 28.696], ["M5", 109.572, 39.496], ["M5", 109.572, 50.296], ["M5", 109.572, 61.096], ["M5", 109.572, 71.896], ["M5", 109.572, 82.696], ["M5", 109.572, 93.496], ["M5", 109.572, 104.296], ["M5", 109.572, 115.096], ["M5", 109.572, 125.896], ["M5", 109.572, 136.696], ["M5", 109.572, 147.496], ["M5", 109.572, 158.296],
  ["M5", 114.972, 7.096], ["M5", 114.972, 17.896], ["M5", 114.972, 28.696], ["M5", 114.972, 39.496], ["M5", 114.972, 50.296], ["M5", 114.972, 61.096], ["M5", 114.972, 71.896], ["M5", 114.972, 82.696], ["M5", 114.972, 93.496], ["M5", 114.972, 104.296], ["M5", 114.972, 115.096], ["M5", 114.972, 125.896], ["M5", 114.972, 136.696], ["M5", 114.972, 147.496], ["M5", 114.972, 158.296],
  ["M5", 120.372, 7.096], ["M5", 120.372, 17.896], ["M5", 120.372, 28.696], ["M5", 120.372, 39.496], ["M5", 120.372, 50.296], ["M5", 120.372, 61.096], ["M5", 120.372, 71.896], ["M5", 120.372, 82.696], ["M5", 120.372, 93.496], ["M5", 120.372, 104.296], ["M5", 120.372, 115.096], ["M5", 120.372, 125.896], ["M5", 120.372, 136.696], ["M5", 120.372, 147.496], ["M5", 120.372, 158.296],
  ["M5", 125.772, 7.096], ["M5", 125.772, 17.896], ["M5", 125.772, 28.696], ["M5", 125.772, 39.496], ["M5", 125.772, 50.296], ["M5", 125.772, 61.096], ["M5", 125.772, 71.896], ["M5", 125.772, 82.696], ["M5", 125.772, 93.496], ["M5", 125.772, 104.296], ["M5", 125.772, 115.096], ["M5", 125.772, 125.896], ["M5", 125.772, 136.696], ["M5", 125.772, 147.496], ["M5", 125.772, 158.296],
  ["M5", 131.172, 7.096], ["M5", 131.172, 17.896], ["M5", 131.172, 28.696], ["M5", 131.172, 39.496], ["M5", 131.172, 50.296], ["M5", 131.172, 61.096], ["M5", 131.172, 71.896], ["M5", 131.172, 82.696], ["M5", 131.172, 93.496], ["M5", 131.172, 104.296], ["M5", 131.172, 115.096], ["M5", 131.172, 125.896], ["M5", 131.172, 136.696], ["M5", 131.172, 147.496], ["M5", 131.172, 158.296],
  ["M5", 136.572, 7.096], ["M5", 136.572, 17.896], ["M5", 136.572, 28.696], ["M5", 136.572, 39.496], ["M5", 136.572, 50.296], ["M5", 136.572, 61.096], ["M5", 136.572, 71.896], ["M5", 136.572, 82.696], ["M5", 136.572, 93.496], ["M5", 136.572, 104.296], ["M5", 136.572, 115.096], ["M5", 136.572, 125.896], ["M5", 136.572, 136.696], ["M5", 136.572, 147.496], ["M5", 136.572, 158.296],
  ["M5", 141.972, 7.096], ["M5", 141.972, 17.896], ["M5", 141.972, 28.696], ["M5", 141.972, 39.496], ["M5", 141.972, 50.296], ["M5", 141.972, 61.096], ["M5", 141.972, 71.896], ["M5", 141.972, 82.696], ["M5", 141.972, 93.496], ["M5", 141.972, 104.296], ["M5", 141.972, 115.096], ["M5", 141.972, 125.896], ["M5", 141.972, 136.696], ["M5", 141.972, 147.496], ["M5", 141.972, 158.296],
  ["M5", 147.372, 7.096], ["M5", 147.372, 17.896], ["M5", 147.372, 28.696], ["M5", 147.372, 39.496], ["M5", 147.372, 50.296], ["M5", 147.372, 61.096], ["M5", 147.372, 71.896], ["M5", 147.372, 82.696], ["M5", 147.372, 93.496], ["M5", 147.372, 104.296], ["M5", 147.372, 115.096], ["M5", 147.372, 125.896], ["M5", 147.372, 136.696], ["M5", 147.372, 147.496], ["M5", 147.372, 158.296],
  ["M5", 152.772, 7.096], ["M5", 152.772, 17.896], ["M5", 152.772, 28.696], ["M5", 152.772, 39.496], ["M5", 152.772, 50.296], ["M5", 152.772, 61.096], ["M5", 152.772, 71.896], ["M5", 152.772, 82.696], ["M5", 152.772, 93.496], ["M5", 152.772, 104.296], ["M5", 152.772, 115.096], ["M5", 152.772, 125.896], ["M5", 152.772, 136.696], ["M5", 152.772, 147.496], ["M5", 152.772, 158.296],
  ["M5", 158.172, 7.096], ["M5", 158.172, 17.896], ["M5", 158.172, 28.696], ["M5", 158.172, 39.496], ["M5", 158.172, 50.296], ["M5", 158.172, 61.096], ["M5", 158.172, 71.896], ["M5", 158.172, 82.696], ["M5", 158.172, 93.496], ["M5", 158.172, 104.296], ["M5", 158.172, 115.096], ["M5", 158.172, 125.896], ["M5", 158.172, 136.696], ["M5", 158.172, 147.496], ["M5", 158.172, 158.296],
  ["M5", 163.572, 7.096], ["M5", 163.572, 17.896], ["M5", 163.572, 28.696], ["M5", 163.572, 39.496], ["M5", 163.572, 50.296], ["M5", 163.572, 61.096], ["M5", 163.572, 71.896], ["M5", 163.572, 82.696], ["M5", 163.572, 93.496], ["M5", 163.572, 104.296], ["M5", 163.572, 115.096], ["M5", 163.572, 125.896], ["M5", 163.572, 136.696], ["M5", 163.572, 147.496], ["M5", 163.572, 158.296],
  ["M5", 168.972, 7.096], ["M5", 168.972, 17.896], ["M5", 168.972, 28.696], ["M5", 168.972, 39.496], ["M5", 168.972, 50.296], ["M5", 168.972, 61.096], ["M5", 168.972, 71.896], ["M5", 168.972, 82.696], ["M5", 168.972, 93.496], ["M5", 168.972, 104.296], ["M5", 168.972, 115.096], ["M5", 168.972, 125.896], ["M5", 168.972, 136.696], ["M5", 168.972, 147.496], ["M5", 168.972, 158.296],
  ["M5", 174.372, 7.096], ["M5", 174.372, 17.896], ["M5", 174.372, 28.696], ["M5", 174.372, 39.496], ["M5", 174.372, 50.296], ["M5", 174.372, 61.096], ["M5", 174.372, 71.896], ["M5", 174.372, 82.696], ["M5", 174.372, 93.496], ["M5", 174.372, 104.296], ["M5", 174.372, 115.096], ["M5", 174.372, 125.896], ["M5", 174.372, 136.696], ["M5", 174.372, 147.496], ["M5", 174.372, 158.296],
  ["M5", 179.772, 7.096], ["M5", 179.772, 17.896], ["M5", 179.772, 28.696], ["M5", 179.772, 39.496], ["M5", 179.772, 50.296], ["M5", 179.772, 61.096], ["M5", 179.772, 71.896], ["M5", 179.772, 82.696], ["M5", 179.772, 93.496], ["M5", 179.772, 104.296], ["M5", 179.772, 115.096], ["M5", 179.772, 125.896], ["M5", 179.772, 136.696], ["M5", 179.772, 147.496], ["M5", 179.772, 158.296],
  ["M5", 185.172, 7.096], ["M5", 185.172, 17.896], ["M5", 185.172, 28.696], ["M5", 185.172, 39.496], ["M5", 185.172, 50.296], ["M5", 185.172, 61.096], ["M5", 185.172, 71.896], ["M5", 185.172, 82.696], ["M5", 185.172, 93.496], ["M5", 185.172, 104.296], ["M5", 185.172, 115.096], ["M5", 185.172, 125.896], ["M5", 185.172, 136.696], ["M5", 185.172, 147.496], ["M5", 185.172, 158.296],
  ["M5", 190.572, 7.096], ["M5", 190.572, 17.896], ["M5", 190.572, 28.696], ["M5", 190.572, 39.496], ["M5", 190.572, 50.296], ["M5", 190.572, 61.096], ["M5", 190.572, 71.896], ["M5", 190.572, 82.696], ["M5", 190.572, 93.496], ["M5", 190.572, 104.296], ["M5", 190.572, 115.096], ["M5", 190.572, 125.896], ["M5", 190.572, 136.696], ["M5", 190.572, 147.496], ["M5", 190.572, 158.296],
  ["M5", 195.972, 7.096], ["M5", 195.972, 17.896], ["M5", 195.972, 28.696], ["M5", 195.972, 39.496], ["M5", 195.972, 50.296], ["M5", 195.972, 61.096], ["M5", 195.972, 71.896], ["M5", 195.972, 82.696], ["M5", 195.972, 93.496], ["M5", 195.972, 104.296], ["M5", 195.972, 115.096], ["M5", 195.972, 125.896], ["M5", 195.972, 136.696], ["M5", 195.972, 147.496], ["M5", 195.972, 158.296],
  ["M5", 201.372, 7.096], ["M5", 201.372, 17.896], ["M5", 201.372, 28.696], ["M5", 201.372, 39.496], ["M5", 201.372, 50.296], ["M5", 201.372, 61.096], ["M5", 201.372, 71.896], ["M5", 201.372, 82.696], ["M5", 201.372, 93.496], ["M5", 201.372, 104.296], ["M5", 201.372, 115.096], ["M5", 201.372, 125.896], ["M5", 201.372, 136.696], ["M5", 201.372, 147.496], ["M5", 201.372, 158.296],
  ["M5", 206.772, 7.096], ["M5", 206.772, 17.896], ["M5", 206.772, 28.696], ["M5", 206.772, 39.496], ["M5", 206.772, 50.296], ["M5", 206.772, 61.096], ["M5", 206.772, 71.896], ["M5", 206.772, 82.696], ["M5", 206.772, 93.496], ["M5", 206.772, 104.296], ["M5", 206.772, 115.096], ["M5", 206.772, 125.896], ["M5", 206.772, 136.696], ["M5", 206.772, 147.496], ["M5", 206.772, 158.296],
  ["M5", 212.172, 7.096], ["M5", 212.172, 17.896], ["M5", 212.172, 28.696], ["M5", 212.172, 39.496], ["M5", 212.172, 50.296], ["M5", 212.172, 61.096], ["M5", 212.172, 71.896], ["M5", 212.172, 82.696], ["M5", 212.172, 93.496], ["M5", 212.172, 104.296], ["M5", 212.172, 115.096], ["M5", 212.172, 125.896], ["M5", 212.172, 136.696], ["M5", 212.172, 147.496], ["M5", 212.172, 158.296],
  ["M5", 217.572, 7.096], ["M5", 217.572, 17.896], ["M5", 217.572, 28.696], ["M5", 217.572, 39.496], ["M5", 217.572, 50.296], ["M5", 217.572, 61.096], ["M5", 217.572, 71.896], ["M5", 217.572, 82.696], ["M5", 217.572, 93.496], ["M5", 217.572, 104.296], ["M5", 217.572, 115.096], ["M5", 217.572, 125.896], ["M5", 217.572, 136.696], ["M5", 217.572, 147.496], ["M5", 217.572, 158.296],
  ["M5", 222.972, 7.096], ["M5", 222.972, 17.896], ["M5", 222.972, 28.696], ["M5", 222.972, 39.496], ["M5", 222.972, 50.296], ["M5", 222.972, 61.096], ["M5", 222.972, 71.896], ["M5", 222.972, 82.696], ["M5", 222.972, 93.496], ["M5", 222.972, 104.296], ["M5", 222.972, 115.096], ["M5", 222.972, 125.896], ["M5", 222.972, 136.696], ["M5", 222.972, 147.496], ["M5", 222.972, 158.296],
  ["M5", 228.372, 7.096], ["M5", 228.372, 17.896], ["M5", 228.372, 28.696], ["M5", 228.372, 39.496], ["M5", 228.372, 50.296], ["M5", 228.372, 61.096], ["M5", 228.372, 71.896], ["M5", 228.372, 82.696], ["M5", 228.372, 93.496], ["M5", 228.372, 104.296], ["M5", 228.372, 115.096], ["M5", 228.372, 125.896], ["M5", 228.372, 136.696], ["M5", 228.372, 147.496], ["M5", 228.372, 158.296],
  ["M5", 233.772, 7.096], ["M5", 233.772, 17.896], ["M5", 233.772, 28.696], ["M5", 233.772, 39.496], ["M5", 233.772, 50.296], ["M5", 233.772, 61.096], ["M5", 233.772, 71.896], ["M5", 233.772, 82.696], ["M5", 233.772, 93.496], ["M5", 233.772, 104.296], ["M5", 233.772, 115.096], ["M5", 233.772, 125.896], ["M5", 233.772, 136.696], ["M5", 233.772, 147.496], ["M5", 233.772, 158.296],
  ["M5", 239.172, 7.096], ["M5", 239.172, 17.896], ["M5", 239.172, 28.696], ["M5", 239.172, 39.496], ["M5", 239.172, 50.296], ["M5", 239.172, 61.096], ["M5", 239.172, 71.896], ["M5", 239.172, 82.696], ["M5", 239.172, 93.496], ["M5", 239.172, 104.296], ["M5", 239.172, 115.096], ["M5", 239.172, 125.896], ["M5", 239.172, 136.696], ["M5", 239.172, 147.496], ["M5", 239.172, 158.296],
  ["M5", 244.572, 7.096], ["M5", 244.572, 17.896], ["M5", 244.572, 28.696], ["M5", 244.572, 39.496], ["M5", 244.572, 50.296], ["M5", 244.572, 61.096], ["M5", 244.572, 71.896], ["M5", 244.572, 82.696], ["M5", 244.572, 93.496], ["M5", 244.572, 104.296], ["M5", 244.572, 115.096], ["M5", 244.572, 125.896], ["M5", 244.572, 136.696], ["M5", 244.572, 147.496], ["M5", 244.572, 158.296],
  ["M5", 249.972, 7.096], ["M5", 249.972, 17.896], ["M5", 249.972, 28.696], ["M5", 249.972, 39.496], ["M5", 249.972, 50.296], ["M5", 249.972, 61.096], ["M5", 249.972, 71.896], ["M5", 249.972, 82.696], ["M5", 249.972, 93.496], ["M5", 249.972, 104.296], ["M5", 249.972, 115.096], ["M5", 249.972, 125.896], ["M5", 249.972, 136.696], ["M5", 249.972, 147.496], ["M5", 249.972, 158.296],
  ["M5", 255.372, 7.096], ["M5", 255.372, 17.896], ["M5", 255.372, 28.696], ["M5", 255.372, 39.496], ["M5", 255.372, 50.296], ["M5", 255.372, 61.096], ["M5", 255.372, 71.896], ["M5", 255.372, 82.696], ["M5", 255.372, 93.496], ["M5", 255.372, 104.296], ["M5", 255.372, 115.096], ["M5", 255.372, 125.896], ["M5", 255.372, 136.696], ["M5", 255.372, 147.496], ["M5", 255.372, 158.296],
  ["M5", 260.772, 7.096], ["M5", 260.772, 17.896], ["M5", 260.772, 28.696], ["M5", 260.772, 39.496], ["M5", 260.772, 50.296], ["M5", 260.772, 61.096], ["M5", 260.772, 71.896], ["M5", 260.772, 82.696], ["M5", 260.772, 93.496], ["M5", 260.772, 104.296], ["M5", 260.772, 115.096], ["M5", 260.772, 125.896], ["M5", 260.772, 136.696], ["M5", 260.772, 147.496], ["M5", 260.772, 158.296],
  ["M5", 266.172, 7.096], ["M5", 266.172, 17.896], ["M5", 266.172, 28.696], ["M5", 266.172, 39.496], ["M5", 266.172, 50.296], ["M5", 266.172, 61.096], ["M5", 266.172, 71.896], ["M5", 266.172, 82.696], ["M5", 266.172, 93.496], ["M5", 266.172, 104.296], ["M5", 266.172, 115.096], ["M5", 266.172, 125.896], ["M5", 266.172, 136.696], ["M5", 266.172, 147.496], ["M5", 266.172, 158.296],
  ["M5", 271.572, 7.096], ["M5", 271.572, 17.896], ["M5", 271.572, 28.696], ["M5", 271.572, 39.496], ["M5", 271.572, 50.296], ["M5", 271.572, 61.096], ["M5", 271.572, 71.896], ["M5", 271.572, 82.696], ["M5", 271.572, 93.496], ["M5", 271.572, 104.296], ["M5", 271.572, 115.096], ["M5", 271.572, 125.896], ["M5", 271.572, 136.696], ["M5", 271.572, 147.496], ["M5", 271.572, 158.296],
  ["M5", 276.972, 7.096], ["M5", 276.972, 17.896], ["M5", 276.972, 28.696], ["M5", 276.972, 39.496], ["M5", 276.972, 50.296], ["M5", 276.972, 61.096], ["M5", 276.972, 71.896], ["M5", 276.972, 82.696], ["M5", 276.972, 93.496], ["M5", 276.972, 104.296], ["M5", 276.972, 115.096], ["M5", 276.972, 125.896], ["M5", 276.972, 136.696], ["M5", 276.972, 147.496], ["M5", 276.972, 158.296],
  ["M5", 282.372, 7.096], ["M5", 282.372, 17.896], ["M5", 282.372, 28.696], ["M5", 282.372, 39.496], ["M5", 282.372, 50.296], ["M5", 282.372, 61.096], ["M5", 282.372, 71.896], ["M5", 282.372, 82.696], ["M5", 282.372, 93.496], ["M5", 282.372, 104.296], ["M5", 282.372, 115.096], ["M5", 282.372, 125.896], ["M5", 282.372, 136.696], ["M5", 282.372, 147.496], ["M5", 282.372, 158.296],
  ["M5", 287.772, 7.096], ["M5", 287.772, 17.896], ["M5", 287.772, 28.696], ["M5", 287.772, 39.496], ["M5", 287.772, 50.296], ["M5", 287.772, 61.096], ["M5", 287.772, 71.896], ["M5", 287.772, 82.696], ["M5", 287.772, 93.496], ["M5", 287.772, 104.296], ["M5", 287.772, 115.096], ["M5", 287.772, 125.896], ["M5", 287.772, 136.696], ["M5", 287.772, 147.496], ["M5", 287.772, 158.296],
  ["M5", 293.172, 7.096], ["M5", 293.172, 17.896], ["M5", 293.172, 28.696], ["M5", 293.172, 39.496], ["M5", 293.172, 50.296], ["M5", 293.172, 61.096], ["M5", 293.172, 71.896], ["M5", 293.172, 82.696], ["M5", 293.172, 93.496], ["M5", 293.172, 104.296], ["M5", 293.172, 115.096], ["M5", 293.172, 125.896], ["M5", 293.172, 136.696], ["M5", 293.172, 147.496], ["M5", 293.172, 158.296],
  ["M5", 298.572, 7.096], ["M5", 298.572, 17.896], ["M5", 298.572, 28.696], ["M5", 298.572, 39.496], ["M5", 298.572, 50.296], ["M5", 298.572, 61.096], ["M5", 298.572, 71.896], ["M5", 298.572, 82.696], ["M5", 298.572, 93.496], ["M5", 298.572, 104.296], ["M5", 298.572, 115.096], ["M5", 298.572, 125.896], ["M5", 298.572, 136.696], ["M5", 298.572, 147.496], ["M5", 298.572, 158.296],
]
sources.VSS = [
  ["M5", 1.38, 3.896], ["M5", 1.38, 14.696], ["M5", 1.38, 25.496], ["M5", 1.38, 36.296], ["M5", 1.38, 47.096], ["M5", 1.38, 57.896], ["M5", 1.38, 68.696], ["M5", 1.38, 79.496], ["M5", 1.38, 90.296], ["M5", 1.38, 101.096], ["M5", 1.38, 111.896], ["M5", 1.38, 122.696], ["M5", 1.38, 133.496], ["M5", 1.38, 144.296], ["M5", 1.38, 155.096],
  ["M5", 6.78, 3.896], ["M5", 6.78, 14.696], ["M5", 6.78, 25.496], ["M5", 6.78, 36.296], ["M5", 6.78, 47.096], ["M5", 6.78, 57.896], ["M5", 6.78, 68.696], ["M5", 6.78, 79.496], ["M5", 6.78, 90.296], ["M5", 6.78, 101.096], ["M5", 6.78, 111.896], ["M5", 6.78, 122.696], ["M5", 6.78, 133.496], ["M5", 6.78, 144.296], ["M5", 6.78, 155.096],
  ["M5", 12.18, 3.896], ["M5", 12.18, 14.696], ["M5", 12.18, 25.496], ["M5", 12.18, 36.296], ["M5", 12.18, 47.096], ["M5", 12.18, 57.896], ["M5", 12.18, 68.696], ["M5", 12.18, 79.496], ["M5", 12.18, 90.296], ["M5", 12.18, 101.096], ["M5", 12.18, 111.896], ["M5", 12.18, 122.696], ["M5", 12.18, 133.496], ["M5", 12.18, 144.296], ["M5", 12.18, 155.096],
  ["M5", 17.58, 3.896], ["M5", 17.58, 14.696], ["M5", 17.58, 25.496], ["M5", 17.58, 36.296], ["M5", 17.58, 47.096], ["M5", 17.58, 57.896], ["M5", 17.58, 68.696], ["M5", 17.58, 79.496], ["M5", 17.58, 90.296], ["M5", 17.58, 101.096], ["M5", 17.58, 111.896], ["M5", 17.58, 122.696], ["M5", 17.58, 133.496], ["M5", 17.58, 144.296], ["M5", 17.58, 155.096],
  ["M5", 22.98, 3.896], ["M5", 22.98, 14.696], ["M5", 22.98, 25.496], ["M5", 22.98, 36.296], ["M5", 22.98, 47.096], ["M5", 22.98, 57.896], ["M5", 22.98, 68.696], ["M5", 22.98, 79.496], ["M5", 22.98, 90.296], ["M5", 22.98, 101.096], ["M5", 22.98, 111.896], ["M5", 22.98, 122.696], ["M5", 22.98, 133.496], ["M5", 22.98, 144.296], ["M5", 22.98, 155.096],
  ["M5", 28.38, 3.896], ["M5", 28.38, 14.696], ["M5", 28.38, 25.496], ["M5", 28.38, 36.296], ["M5", 28.38, 47.096], ["M5", 28.38, 57.896], ["M5", 28.38, 68.696], ["M5", 28.38, 79.496], ["M5", 28.38, 90.296], ["M5", 28.38, 101.096], ["M5", 28.38, 111.896], ["M5", 28.38, 122.696], ["M5", 28.38, 133.496], ["M5", 28.38, 144.296], ["M5", 28.38, 155.096],
  ["M5", 33.78, 3.896], ["M5", 33.78, 14.696], ["M5", 33.78, 25.496], ["M5", 33.78, 36.296], ["M5", 33.78, 47.096], ["M5", 33.78, 57.896], ["M5", 33.78, 68.696], ["M5", 33.78, 79.496], ["M5", 33.78, 90.296], ["M5", 33.78, 101.096], ["M5", 33.78, 111.896], ["M5", 33.78, 122.696], ["M5", 33.78, 133.496], ["M5", 33.78, 144.296], ["M5", 33.78, 155.096],
  ["M5", 39.18, 3.896], ["M5", 39.18, 14.696], ["M5", 39.18, 25.496], ["M5", 39.18, 36.296], ["M5", 39.18, 47.096], ["M5", 39.18, 57.896], ["M5", 39.18, 68.696], ["M5", 39.18, 79.496], ["M5", 39.18, 90.296], ["M5", 39.18, 101.096], ["M5", 39.18, 111.896], ["M5", 39.18, 122.696], ["M5", 39.18, 133.496], ["M5", 39.18, 144.296], ["M5", 39.18, 155.096],
  ["M5", 44.58, 3.896], ["M5", 44.58, 14.696], ["M5", 44.58, 25.496], ["M5", 44.58, 36.296], ["M5", 44.58, 47.096], ["M5", 44.58, 57.896], ["M5", 44.58, 68.696], ["M5", 44.58, 79.496], ["M5", 44.58, 90.296], ["M5", 44.58, 101.096], ["M5", 44.58, 111.896], ["M5", 44.58, 122.696], ["M5", 44.58, 133.496], ["M5", 44.58, 144.296], ["M5", 44.58, 155.096],
  ["M5", 49.98, 3.896], ["M5", 49.98, 14.696], ["M5", 49.98, 25.496], ["M5", 49.98, 36.296], ["M5", 49.98, 47.096], ["M5", 49.98, 57.896], ["M5", 49.98, 68.696], ["M5", 49.98, 79.496], ["M5", 49.98, 90.296], ["M5", 49.98, 101.096], ["M5", 49.98, 111.896], ["M5", 49.98, 122.696], ["M5", 49.98, 133.496], ["M5", 49.98, 144.296], ["M5", 49.98, 155.096],
  ["M5", 55.38, 3.896], ["M5", 55.38, 14.696], ["M5", 55.38, 25.496], ["M5", 55.38, 36.296], ["M5", 55.38, 47.096], ["M5", 55.38, 57.896], ["M5", 55.38, 68.696], ["M5", 55.38, 79.496], ["M5", 55.38, 90.296], ["M5", 55.38, 101.096], ["M5", 55.38, 111.896], ["M5", 55.38, 122.696], ["M5", 55.38, 133.496], ["M5", 55.38, 144.296], ["M5", 55.38, 155.096],
  ["M5", 60.78, 3.896], ["M5", 60.78, 14.696], ["M5", 60.78, 25.496], ["M5", 60.78, 36.296], ["M5", 60.78, 47.096], ["M5", 60.78, 57.896], ["M5", 60.78, 68.696], ["M5", 60.78, 79.496], ["M5", 60.78, 90.296], ["M5", 60.78, 101.096], ["M5", 60.78, 111.896], ["M5", 60.78, 122.696], ["M5", 60.78, 133.496], ["M5", 60.78, 144.296], ["M5", 60.78, 155.096],
  ["M5", 66.18, 3.896], ["M5", 66.18, 14.696], ["M5", 66.18, 25.496], ["M5", 66.18, 36.296], ["M5", 66.18, 47.096], ["M5", 66.18, 57.896], ["M5", 66.18, 68.696], ["M5", 66.18, 79.496], ["M5", 66.18, 90.296], ["M5", 66.18, 101.096], ["M5", 66.18, 111.896], ["M5", 66.18, 122.696], ["M5", 66.18, 133.496], ["M5", 66.18, 144.296], ["M5", 66.18, 155.096],
  ["M5", 71.58, 3.896], ["M5", 71.58, 14.696], ["M5", 71.58, 25.496], ["M5", 71.58, 36.296], ["M5", 71.58, 47.096], ["M5", 71.58, 57.896], ["M5", 71.58, 68.696], ["M5", 71.58, 79.496], ["M5", 71.58, 90.296], ["M5", 71.58, 101.096], ["M5", 71.58, 111.896], ["M5", 71.58, 122.696], ["M5", 71.58, 133.496], ["M5", 71.58, 144.296], ["M5", 71.58, 155.096],
  ["M5", 76.98, 3.896], ["M5", 76.98, 14.696], ["M5", 76.98, 25.496], ["M5", 76.98, 36.296], ["M5", 76.98, 47.096], ["M5", 76.98, 57.896], ["M5", 76.98, 68.696], ["M5", 76.98, 79.496], ["M5", 76.98, 90.296], ["M5", 76.98, 101.096], ["M5", 76.98, 111.896], ["M5", 76.98, 122.696], ["M5", 76.98, 133.496], ["M5", 76.98, 144.296], ["M5", 76.98, 155.096],
  ["M5", 82.38, 3.896], ["M5", 82.38, 14.696], ["M5", 82.38, 25.496], ["M5", 82.38, 36.296], ["M5", 82.38, 47.096], ["M5", 82.38, 57.896], ["M5", 82.38, 68.696], ["M5", 82.38, 79.496], ["M5", 82.38, 90.296], ["M5", 82.38, 101.096], ["M5", 82.38, 111.896], ["M5", 82.38, 122.696], ["M5", 82.38, 133.496], ["M5", 82.38, 144.296], ["M5", 82.38, 155.096],
  ["M5", 87.78, 3.896], ["M5", 87.78, 14.696], ["M5", 87.78, 25.496], ["M5", 87.78, 36.296], ["M5", 87.78, 47.096], ["M5", 87.78, 57.896], ["M5", 87.78, 68.696], ["M5", 87.78, 79.496], ["M5", 87.78, 90.296], ["M5", 87.78, 101.096], ["M5", 87.78, 111.896], ["M5", 87.78, 122.696], ["M5", 87.78, 133.496], ["M5", 87.78, 144.296], ["M5", 87.78, 155.096],
  ["M5", 93.18, 3.896], ["M5", 93.18, 14.696], ["M5", 93.18, 25.496], ["M5", 93.18, 36.296], ["M5", 93.18, 47.096], ["M5", 93.18, 57.896], ["M5", 93.18, 68.696], ["M5", 93.18, 79.496], ["M5", 93.18, 90.296], ["M5", 93.18, 101.096], ["M5", 93.18, 111.896], ["M5", 93.18, 122.696], ["M5", 93.18, 133.496], ["M5", 93.18, 144.296], ["M5", 93.18, 155.096],
  ["M5", 98.58, 3.896], ["M5", 98.58, 14.696], ["M5", 98.58, 25.496], ["M5", 98.58, 36.296], ["M5", 98.58, 47.096], ["M5", 98.58, 57.896], ["M5", 98.58, 68.696], ["M5", 98.58, 79.496], ["M5", 98.58, 90.296], ["M5", 98.58, 101.096], ["M5", 98.58, 111.896], ["M5", 98.58, 122.696], ["M5", 98.58, 133.496], ["M5", 98.58, 144.296], ["M5", 98.58, 155.096],
  ["M5", 103.98, 3.896], ["M5", 103.98, 14.696], ["M5", 103.98, 25.496], ["M5", 103.98, 36.296], ["M5", 103.98, 47.096], ["M5", 103.98, 57.896], ["M5", 103.98, 68.696], ["M5", 103.98, 79.496], ["M5", 103.98, 90.296], ["M5", 103.98, 101.096], ["M5", 103.98, 111.896], ["M5", 103.98, 122.696], ["M5", 103.98, 133.496], ["M5", 103.98, 144.296], ["M5", 103.98, 155.096],
  ["M5", 109.38, 3.896], ["M5", 109.38, 14.696], ["M5", 109.38, 25.496], ["M5", 109.38, 36.296], ["M5", 109.38, 47.096], ["M5", 109.38, 57.896], ["M5", 109.38, 68.696], ["M5", 109.38, 79.496], ["M5", 109.38, 90.296], ["M5", 109.38, 101.096], ["M5", 109.38, 111.896], ["M5", 109.38, 122.696], ["M5", 109.38, 133.496], ["M5", 109.38, 144.296], ["M5", 109.38, 155.096],
  ["M5", 114.78, 3.896], ["M5", 114.78, 14.696], ["M5", 114.78, 25.496], ["M5", 114.78, 36.296], ["M5", 114.78, 47.096], ["M5", 114.78, 57.896], ["M5", 114.78, 68.696], ["M5", 114.78, 79.496], ["M5", 114.78, 90.296], ["M5", 114.78, 101.096], ["M5", 114.78, 111.896], ["M5", 114.78, 122.696], ["M5", 114.78, 133.496], ["M5", 114.78, 144.296], ["M5", 114.78, 155.096],
  ["M5", 120.18, 3.896], ["M5", 120.18, 14.696], ["M5", 120.18, 25.496], ["M5", 120.18, 36.296], ["M5", 120.18, 47.096], ["M5", 120.18, 57.896], ["M5", 120.18, 68.696], ["M5", 120.18, 79.496], ["M5", 120.18, 90.296], ["M5", 120.18, 101.096], ["M5", 120.18, 111.896], ["M5", 120.18, 122.696], ["M5", 120.18, 133.496], ["M5", 120.18, 144.296], ["M5", 120.18, 155.096],
  ["M5", 125.58, 3.896], ["M5", 125.58, 14.696], ["M5", 125.58, 25.496], ["M5", 125.58, 36.296], ["M5", 125.58, 47.096], ["M5", 125.58, 57.896], ["M5", 125.58, 68.696], ["M5", 125.58, 79.496], ["M5", 125.58, 90.296], ["M5", 125.58, 101.096], ["M5", 125.58, 111.896], ["M5", 125.58, 122.696], ["M5", 125.58, 133.496], ["M5", 125.58, 144.296], ["M5", 125.58, 155.096],
  ["M5", 130.98, 3.896], ["M5", 130.98, 14.696], ["M5", 130.98, 25.496], ["M5", 130.98, 36.296], ["M5", 130.98, 47.096], ["M5", 130.98, 57.896], ["M5", 130.98, 68.696], ["M5", 130.98, 79.496], ["M5", 130.98, 90.296], ["M5", 130.98, 101.096], ["M5", 130.98, 111.896], ["M5", 130.98, 122.696], ["M5", 130.98, 133.496], ["M5", 130.98, 144.296], ["M5", 130.98, 155.096],
  ["M5", 136.38, 3.896], ["M5", 136.38, 14.696], ["M5", 136.38, 25.496], ["M5", 136.38, 36.296], ["M5", 136.38, 47.096], ["M5", 136.38, 57.896], ["M5", 136.38, 68.696], ["M5", 136.38, 79.496], ["M5", 136.38, 90.296], ["M5", 136.38, 101.096], ["M5", 136.38, 111.896], ["M5", 136.38, 122.696], ["M5", 136.38, 133.496], ["M5", 136.38, 144.296], ["M5", 136.38, 155.096],
  ["M5", 141.78, 3.896], ["M5", 141.78, 14.696], ["M5", 141.78, 25.496], ["M5", 141.78, 36.296], ["M5", 141.78, 47.096], ["M5", 141.78, 57.896], ["M5", 141.78, 68.696], ["M5", 141.78, 79.496], ["M5", 141.78, 90.296], ["M5", 141.78, 101.096], ["M5", 141.78, 111.896], ["M5", 141.78, 122.696], ["M5", 141.78, 133.496], ["M5", 141.78, 144.296], ["M5", 141.78, 155.096],
  ["M5", 147.18, 3.896], ["M5", 147.18, 14.696], ["M5", 147.18, 25.496], ["M5", 147.18, 36.296], ["M5", 147.18, 47.096], ["M5", 147.18, 57.896], ["M5", 147.18, 68.696], ["M5", 147.18, 79.496], ["M5", 147.18, 90.296], ["M5", 147.18, 101.096], ["M5", 147.18, 111.896], ["M5", 147.18, 122.696], ["M5", 147.18, 133.496], ["M5", 147.18, 144.296], ["M5", 147.18, 155.096],
  ["M5", 152.58, 3.896], ["M5", 152.58, 14.696], ["M5", 152.58, 25.496], ["M5", 152.58, 36.296], ["M5", 152.58, 47.096], ["M5", 152.58, 57.896], ["M5", 152.58, 68.696], ["M5", 152.58, 79.496], ["M5", 152.58, 90.296], ["M5", 152.58, 101.096], ["M5", 152.58, 111.896], ["M5", 152.58, 122.696], ["M5", 152.58, 133.496], ["M5", 152.58, 144.296], ["M5", 152.58, 155.096],
  ["M5", 157.98, 3.896], ["M5", 157.98, 14.696], ["M5", 157.98, 25.496], ["M5", 157.98, 36.296], ["M5", 157.98, 47.096], ["M5", 157.98, 57.896], ["M5", 157.98, 68.696], ["M5", 157.98, 79.496], ["M5", 157.98, 90.296], ["M5", 157.98, 101.096], ["M5", 157.98, 111.896], ["M5", 157.98, 122.696], ["M5", 157.98, 133.496], ["M5", 157.98, 144.296], ["M5", 157.98, 155.096],
  ["M5", 163.38, 3.896], ["M5", 163.38, 14.696], ["M5", 163.38, 25.496], ["M5", 163.38, 36.296], ["M5", 163.38, 47.096], ["M5", 163.38, 57.896], ["M5", 163.38, 68.696], ["M5", 163.38, 79.496], ["M5", 163.38, 90.296], ["M5", 163.38, 101.096], ["M5", 163.38, 111.896], ["M5", 163.38, 122.696], ["M5", 163.38, 133.496], ["M5", 163.38, 144.296], ["M5", 163.38, 155.096],
  ["M5", 168.78, 3.896], ["M5", 168.78, 14.696], ["M5", 168.78, 25.496], ["M5", 168.78, 36.296], ["M5", 168.78, 47.096], ["M5", 168.78, 57.896], ["M5", 168.78, 68.696], ["M5", 168.78, 79.496], ["M5", 168.78, 90.296], ["M5", 168.78, 101.096], ["M5", 168.78, 111.896], ["M5", 168.78, 122.696], ["M5", 168.78, 133.496], ["M5", 168.78, 144.296], ["M5", 168.78, 155.096],
  ["M5", 174.18, 3.896], ["M5", 174.18, 14.696], ["M5", 174.18, 25.496], ["M5", 174.18, 36.296], ["M5", 174.18, 47.096], ["M5", 174.18, 57.896], ["M5", 174.18, 68.696], ["M5", 174.18, 79.496], ["M5", 174.18, 90.296], ["M5", 174.18, 101.096], ["M5", 174.18, 111.896], ["M5", 174.18, 122.696], ["M5", 174.18, 133.496], ["M5", 174.18, 144.296], ["M5", 174.18, 155.096],
  ["M5", 179.58, 3.896], ["M5", 179.58, 14.696], ["M5", 179.58, 25.496], ["M5", 179.58, 36.296], ["M5", 179.58, 47.096], ["M5", 179.58, 57.896], ["M5", 179.58, 68.696], ["M5", 179.58, 79.496], ["M5", 179.58, 90.296], ["M5", 179.58, 101.096], ["M5", 179.58, 111.896], ["M5", 179.58, 122.696], ["M5", 179.58, 133.496], ["M5", 179.58, 144.296], ["M5", 179.58, 155.096],
  ["M5", 184.98, 3.896], ["M5", 184.98, 14.696], ["M5", 184.98, 25.496], ["M5", 184.98, 36.296], ["M5", 184.98, 47.096], ["M5", 184.98, 57.896], ["M5", 184.98, 68.696], ["M5", 184.98, 79.496], ["M5", 184.98, 90.296], ["M5", 184.98, 101.096], ["M5", 184.98, 111.896], ["M5", 184.98, 122.696], ["M5", 184.98, 133.496], ["M5", 184.98, 144.296], ["M5", 184.98, 155.096],
  ["M5", 190.38, 3.896], ["M5", 190.38, 14.696], ["M5", 190.38, 25.496], ["M5", 190.38, 36.296], ["M5", 190.38, 47.096], ["M5", 190.38, 57.896], ["M5", 190.38, 68.696], ["M5", 190.38, 79.496], ["M5", 190.38, 90.296], ["M5", 190.38, 101.096], ["M5", 190.38, 111.896], ["M5", 190.38, 122.696], ["M5", 190.38, 133.496], ["M5", 190.38, 144.296], ["M5", 190.38, 155.096],
  ["M5", 195.78, 3.896], ["M5", 195.78, 14.696], ["M5", 195.78, 25.496], ["M5", 195.78, 36.296], ["M5", 195.78, 47.096], ["M5", 195.78, 57.896], ["M5", 195.78, 68.696], ["M5", 195.78, 79.496], ["M5", 195.78, 90.296], ["M5", 195.78, 101.096], ["M5", 195.78, 111.896], ["M5", 195.78, 122.696], ["M5", 195.78, 133.496], ["M5", 195.78, 144.296], ["M5", 195.78, 155.096],
  ["M5", 201.18, 3.896], ["M5", 201.18, 14.696], ["M5", 201.18, 25.496], ["M5", 201.18, 36.296], ["M5", 201.18, 47.096], ["M5", 201.18, 57.896], ["M5", 201.18, 68.696], ["M5", 201.18, 79.496], ["M5", 201.18, 90.296], ["M5", 201.18, 101.096], ["M5", 201.18, 111.896], ["M5", 201.18, 122.696], ["M5", 201.18, 133.496], ["M5", 201.18, 144.296], ["M5", 201.18, 155.096],
  ["M5", 206.58, 3.896], ["M5", 206.58, 14.696], ["M5", 206.58, 25.496], ["M5", 206.58, 36.296], ["M5", 206.58, 47.096], ["M5", 206.58, 57.896], ["M5", 206.58, 68.696], ["M5", 206.58, 79.496], ["M5", 206.58, 90.296], ["M5", 206.58, 101.096], ["M5", 206.58, 111.896], ["M5", 206.58, 122.696], ["M5", 206.58, 133.496], ["M5", 206.58, 144.296], ["M5", 206.58, 155.096],
  ["M5", 211.98, 3.896], ["M5", 211.98, 14.696], ["M5", 211.98, 25.496], ["M5", 211.98, 36.296], ["M5", 211.98, 47.096], ["M5", 211.98, 57.896], ["M5", 211.98, 68.696], ["M5", 211.98, 79.496], ["M5", 211.98, 90.296], ["M5", 211.98, 101.096], ["M5", 211.98, 111.896], ["M5", 211.98, 122.696], ["M5", 211.98, 133.496], ["M5", 211.98, 144.296], ["M5", 211.98, 155.096],
  ["M5", 217.38, 3.896], ["M5", 217.38, 14.696], ["M5", 217.38, 25.496], ["M5", 217.38, 36.296], ["M5", 217.38, 47.096], ["M5", 217.38, 57.896], ["M5", 217.38, 68.696], ["M5", 217.38, 79.496], ["M5", 217.38, 90.296], ["M5", 217.38, 101.096], ["M5", 217.38, 111.896], ["M5", 217.38, 122.696], ["M5", 217.38, 133.496], ["M5", 217.38, 144.296], ["M5", 217.38, 155.096],
  ["M5", 222.78, 3.896], ["M5", 222.78, 14.696], ["M5", 222.78, 25.496], ["M5", 222.78, 36.296], ["M5", 222.78, 47.096], ["M5", 222.78, 57.896], ["M5", 222.78, 68.696], ["M5", 222.78, 79.496], ["M5", 222.78, 90.296], ["M5", 222.78, 101.096], ["M5", 222.78, 111.896], ["M5", 222.78, 122.696], ["M5", 222.78, 133.496], ["M5", 222.78, 144.296], ["M5", 222.78, 155.096],
  ["M5", 228.18, 3.896], ["M5", 228.18, 14.696], ["M5", 228.18, 25.496], ["M5", 228.18, 36.296], ["M5", 228.18, 47.096], ["M5", 228.18, 57.896], ["M5", 228.18, 68.696], ["M5", 228.18, 79.496], ["M5", 228.18, 90.296], ["M5", 228.18, 101.096], ["M5", 228.18, 111.896], ["M5", 228.18, 122.696], ["M5", 228.18, 133.496], ["M5", 228.18, 144.296], ["M5", 228.18, 155.096],
  ["M5", 233.58, 3.896], ["M5", 233.58, 14.696], ["M5", 233.58, 25.496], ["M5", 233.58, 36.296], ["M5", 233.58, 47.096], ["M5", 233.58, 57.896], ["M5", 233.58, 68.696], ["M5", 233.58, 79.496], ["M5", 233.58, 90.296], ["M5", 233.58, 101.096], ["M5", 233.58, 111.896], ["M5", 233.58, 122.696], ["M5", 233.58, 133.496], ["M5", 233.58, 144.296], ["M5", 233.58, 155.096],
  ["M5", 238.98, 3.896], ["M5", 238.98, 14.696], ["M5", 238.98, 25.496], ["M5", 238.98, 36.296], ["M5", 238.98, 47.096], ["M5", 238.98, 57.896], ["M5", 238.98, 68.696], ["M5", 238.98, 79.496], ["M5", 238.98, 90.296], ["M5", 238.98, 101.096], ["M5", 238.98, 111.896], ["M5", 238.98, 122.696], ["M5", 238.98, 133.496], ["M5", 238.98, 144.296], ["M5", 238.98, 155.096],
  ["M5", 244.38, 3.896], ["M5", 244.38, 14.696], ["M5", 244.38, 25.496], ["M5", 244.38, 36.296], ["M5", 244.38, 47.096], ["M5", 244.38, 57.896], ["M5", 244.38, 68.696], ["M5", 244.38, 79.496], ["M5", 244.38, 90.296], ["M5", 244.38, 101.096], ["M5", 244.38, 111.896], ["M5", 244.38, 122.696], ["M5", 244.38, 133.496], ["M5", 244.38, 144.296], ["M5", 244.38, 155.096],
  ["M5", 249.78, 3.896], ["M5", 249.78, 14.696], ["M5", 249.78, 25.496], ["M5", 249.78, 36.296], ["M5", 249.78, 47.096], ["M5", 249.78, 57.896], ["M5", 249.78, 68.696], ["M5", 249.78, 79.496], ["M5", 249.78, 90.296], ["M5", 249.78, 101.096], ["M5", 249.78, 111.896], ["M5", 249.78, 122.696], ["M5", 249.78, 133.496], ["M5", 249.78, 144.296], ["M5", 249.78, 155.096],
  ["M5", 255.18, 3.896], ["M5", 255.18, 14.696], ["M5", 255.18, 25.496], ["M5", 255.18, 36.296], ["M5", 255.18, 47.096], ["M5", 255.18, 57.896], ["M5", 255.18, 68.696], ["M5", 255.18, 79.496], ["M5", 255.18, 90.296], ["M5", 255.18, 101.096], ["M5", 255.18, 111.896], ["M5", 255.18, 122.696], ["M5", 255.18, 133.496], ["M5", 255.18, 144.296], ["M5", 255.18, 155.096],
  ["M5", 260.58, 3.896], ["M5", 260.58, 14.696], ["M5", 260.58, 25.496], ["M5", 260.58, 36.296], ["M5", 260.58, 47.096], ["M5", 260.58, 57.896], ["M5", 260.58, 68.696], ["M5", 260.58, 79.496], ["M5", 260.58, 90.296], ["M5", 260.58, 101.096], ["M5", 260.58, 111.896], ["M5", 260.58, 122.696], ["M5", 260.58, 133.496], ["M5", 260.58, 144.296], ["M5", 260.58, 155.096],
  ["M5", 265.98, 3.896], ["M5", 265.98, 14.696], ["M5", 265.98, 25.496], ["M5", 265.98, 36.296], ["M5", 265.98, 47.096], ["M5", 265.98, 57.896], ["M5", 265.98, 68.696], ["M5", 265.98, 79.496], ["M5", 265.98, 90.296], ["M5", 265.98, 101.096], ["M5", 265.98, 111.896], ["M5", 265.98, 122.696], ["M5", 265.98, 133.496], ["M5", 265.98, 144.296], ["M5", 265.98, 155.096],
  ["M5", 271.38, 3.896], ["M5", 271.38, 14.696], ["M5", 271.38, 25.496], ["M5", 271.38, 36.296], ["M5", 271.38, 47.096], ["M5", 271.38, 57.896], ["M5", 271.38, 68.696], ["M5", 271.38, 79.496], ["M5", 271.38, 90.296], ["M5", 271.38, 101.096], ["M5", 271.38, 111.896], ["M5", 271.38, 122.696], ["M5", 271.38, 133.496], ["M5", 271.38, 144.296], ["M5", 271.38, 155.096],
  ["M5", 276.78, 3.896], ["M5", 276.78, 14.696], ["M5", 276.78, 25.496], ["M5", 276.78, 36.296], ["M5", 276.78, 47.096], ["M5", 276.78, 57.896], ["M5", 276.78, 68.696], ["M5", 276.78, 79.496], ["M5", 276.78, 90.296], ["M5", 276.78, 101.096], ["M5", 276.78, 111.896], ["M5", 276.78, 122.696], ["M5", 276.78, 133.496], ["M5", 276.78, 144.296], ["M5", 276.78, 155.096],
  ["M5", 282.18, 3.896], ["M5", 282.18, 14.696], ["M5", 282.18, 25.496], ["M5", 282.18, 36.296], ["M5", 282.18, 47.096], ["M5", 282.18, 57.896], ["M5", 282.18, 68.696], ["M5", 282.18, 79.496], ["M5", 282.18, 90.296], ["M5", 282.18, 101.096], ["M5", 282.18, 111.896], ["M5", 282.18, 122.696], ["M5", 282.18, 133.496], ["M5", 282.18, 144.296], ["M5", 282.18, 155.096],
  ["M5", 287.58, 3.896], ["M5", 287.58, 14.696], ["M5", 287.58, 25.496], ["M5", 287.58, 36.296], ["M5", 287.58, 47.096], ["M5", 287.58, 57.896], ["M5", 287.58, 68.696], ["M5", 287.58, 79.496], ["M5", 287.58, 90.296], ["M5", 287.58, 101.096], ["M5", 287.58, 111.896], ["M5", 287.58, 122.696], ["M5", 287.58, 133.496], ["M5", 287.58, 144.296], ["M5", 287.58, 155.096],
  ["M5", 292.98, 3.896], ["M5", 292.98, 14.696], ["M5", 292.98, 25.496], ["M5", 292.98, 36.296], ["M5", 292.98, 47.096], ["M5", 292.98, 57.896], ["M5", 292.98, 68.696], ["M5", 292.98, 79.496], ["M5", 292.98, 90.296], ["M5", 292.98, 101.096], ["M5", 292.98, 111.896], ["M5", 292.98, 122.696], ["M5", 292.98, 133.496], ["M5", 292.98, 144.296], ["M5", 292.98, 155.096],
  ["M5", 298.38, 3.896], ["M5", 298.38, 14.696], ["M5", 298.38, 25.496], ["M5", 298.38, 36.296], ["M5", 298.38, 47.096], ["M5", 298.38, 57.896], ["M5", 298.38, 68.696], ["M5", 298.38, 79.496], ["M5", 298.38, 90.296], ["M5", 298.38, 101.096], ["M5", 298.38, 111.896], ["M5", 298.38, 122.696], ["M5", 298.38, 133.496], ["M5", 298.38, 144.296], ["M5", 298.38, 155.096],
]
