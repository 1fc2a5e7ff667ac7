include = ["signoff/erat.limits.toml", "signoff/erat_power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/erat/base/1_2_yosys.v"
odb = "build/flow/results/asap7/erat/base/6_final.odb"
gds = "build/flow/results/asap7/erat/base/6_final.gds"

[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/erat_fault_pkg.sv", "tb/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/erat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erat_shift.sdc"]

# every input is driven by a BUFx4 beside the block edge, and every output
# sees one BUFx4 input and about 20 um of top-level wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports sit beside the lookup ports and take their budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# shift mode keeps the functional budgets, and the scan ports get a fifth of
# the 10 ns period
[[timing.port]]
name = ["lookup0_*", "lookup1_*", "segment_inval_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["walk_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["fabric_inval_*"]
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into 16 chains after global placement"
