include = ["signoff/erat_eco2.limits.toml", "signoff/erat_power.toml"]
design = "build/eco2/$copy/design.json"

# the twice-patched copy is built by make eco2-src. -D copy=bench_only names
# the copy with both testbench patches on ECO 1's RTL
[vars]
copy = "src"

# the ECO starts from ECO 1's routed database and is made in metal alone:
# every cell of the base keeps its place and size, the spare cells take the
# new logic, and M7 with the V6 vias under it stays as it is
[frozen]
start = "build/flow/results/asap7/erat/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M7", "V6"]

# the synthesis to compare with is ECO 1's with the changed registers'
# cones from the patched synthesis (make eco2-incremental), because the
# layout keeps ECO 1's logic
[files]
synth = "build/flow/results/asap7/erat/eco2/1_2_yosys_incremental.v"
odb = "build/flow/results/asap7/erat/eco2/6_final.odb"
gds = "build/flow/results/asap7/erat/eco2/6_final.gds"

[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# the IR-drop feed points are generated from the floorplan
[[rebuilt]]
committed = "signoff/erat_power.toml"
built = "build/power/erat_power.toml"

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco2/$copy/tb/erat_fault_pkg.sv", "build/eco2/$copy/tb/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/$copy/tb/fakeram_256x64.sv"]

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

[[allow]]
what = "constant_output"
names = ["walk_miss_data[79]"]
reason = "a miss request's opcode is 0 for a miss and 1 for a configuration reply, so its top bit is always 0"

[[allow]]
what = "unread_input"
names = [
  "fabric_inval_data[60]", "fabric_inval_data[61]", "fabric_inval_data[62]", "fabric_inval_data[63]", "fabric_inval_data[64]", "fabric_inval_data[65]",
  "fabric_inval_data[66]", "fabric_inval_data[67]",
]
reason = "the partition of a fabric invalidation selects no entry, so the crossing does not keep it"

[[allow]]
what = "unread_input"
names = [
  "fabric_inval_data[8]", "fabric_inval_data[9]", "fabric_inval_data[10]", "fabric_inval_data[11]", "fabric_inval_data[12]", "fabric_inval_data[13]",
  "fabric_inval_data[14]", "fabric_inval_data[15]", "fabric_inval_data[16]", "fabric_inval_data[17]", "fabric_inval_data[18]", "fabric_inval_data[19]",
  "fabric_inval_data[20]", "fabric_inval_data[21]", "fabric_inval_data[22]", "fabric_inval_data[23]", "fabric_inval_data[24]", "fabric_inval_data[25]",
  "fabric_inval_data[26]", "fabric_inval_data[27]", "fabric_inval_data[28]", "fabric_inval_data[29]", "fabric_inval_data[30]", "fabric_inval_data[31]",
  "fabric_inval_data[32]", "fabric_inval_data[33]", "fabric_inval_data[34]", "fabric_inval_data[35]", "fabric_inval_data[36]", "fabric_inval_data[37]",
  "fabric_inval_data[38]", "fabric_inval_data[39]", "fabric_inval_data[40]", "fabric_inval_data[41]", "fabric_inval_data[42]", "fabric_inval_data[43]",
  "fabric_inval_data[44]", "fabric_inval_data[45]", "fabric_inval_data[46]", "fabric_inval_data[47]", "fabric_inval_data[48]", "fabric_inval_data[49]",
  "fabric_inval_data[50]", "fabric_inval_data[51]", "fabric_inval_data[52]", "fabric_inval_data[53]", "fabric_inval_data[54]", "fabric_inval_data[55]",
  "fabric_inval_data[56]", "fabric_inval_data[57]", "fabric_inval_data[58]", "fabric_inval_data[59]",
]
reason = "a page invalidation clears whole sets, which va[7:0] selects, so VA[71:20] is not kept"

[[allow]]
what = "unread_input"
names = [
  "lookup0_req_data[12]", "lookup0_req_data[13]", "lookup0_req_data[14]", "lookup0_req_data[15]", "lookup0_req_data[16]", "lookup0_req_data[17]",
  "lookup0_req_data[18]", "lookup0_req_data[19]", "lookup0_req_data[20]", "lookup0_req_data[21]", "lookup0_req_data[22]", "lookup0_req_data[23]",
  "lookup1_req_data[12]", "lookup1_req_data[13]", "lookup1_req_data[14]", "lookup1_req_data[15]", "lookup1_req_data[16]", "lookup1_req_data[17]",
  "lookup1_req_data[18]", "lookup1_req_data[19]", "lookup1_req_data[20]", "lookup1_req_data[21]", "lookup1_req_data[22]", "lookup1_req_data[23]",
]
reason = "EA[11:0] of a lookup is the offset inside the 4 KB page and takes no part in the lookup"

[[allow]]
what = "unread_input"
names = [
  "walk_fill_data[32]", "walk_fill_data[33]", "walk_fill_data[34]", "walk_fill_data[35]",
]
reason = "bits 35 to 32 of a fill packet are ignored"

[[allow]]
what = "unread_input"
names = [
  "walk_fill_data[4]", "walk_fill_data[5]", "walk_fill_data[6]", "walk_fill_data[7]", "walk_fill_data[8]", "walk_fill_data[9]",
  "walk_fill_data[10]", "walk_fill_data[11]", "walk_fill_data[12]", "walk_fill_data[13]", "walk_fill_data[14]", "walk_fill_data[15]",
  "walk_fill_data[16]", "walk_fill_data[17]", "walk_fill_data[18]", "walk_fill_data[19]", "walk_fill_data[20]", "walk_fill_data[21]",
  "walk_fill_data[22]", "walk_fill_data[23]", "walk_fill_data[24]", "walk_fill_data[25]", "walk_fill_data[26]", "walk_fill_data[27]",
  "walk_fill_data[28]", "walk_fill_data[29]", "walk_fill_data[30]", "walk_fill_data[31]",
]
reason = "no configuration register is wider than 4 bits, so a configuration write takes only value[3:0], and other packets ignore the field"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset.first_stage", "u_fabric_reset.first_stage"]
modes = ["func"]
reason = "both reset inputs are asynchronous, and each is sampled as data by the two flops of its own synchronizer because no scan flop of the kit has an asynchronous reset"

# resets between the sides of the invalidation FIFO
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_fabric_reset.second_stage", "u_cdc.u_core_reset_sync.data_out"]
modes = ["func"]
reason = "each side of the invalidation FIFO takes the other side's synchronized reset as a level through a two-flop synchronizer, and the fabric side's copy of the core reset returns to the core side the same way to end the read side's wait"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.read_reset"]
reason = "the read side's reset passes a two-flop synchronizer to the write side, which holds fabric_inval_ready low until it has seen that reset rise and fall"

# invalidation FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.write_gray", "u_cdc.read_gray"]
reason = "the write and read pointers of the invalidation FIFO are 3-bit Gray counts, and every bit passes a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.storage"]
reason = "a FIFO word is written at the fabric edge that advances the write pointer, and the core side loads the word at its read pointer only while head_valid, which follows from that pointer through its two-flop synchronizer, so the word has been stable for over a core cycle"

# the ECO's own bounds, from the planned change (specification, ECO 2): no
# cell is added, removed, moved or resized, and the five nets whose pins
# change are the only ones routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
