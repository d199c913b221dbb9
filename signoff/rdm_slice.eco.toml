include = "signoff/rdm_slice.limits.toml"
design = "designs/rdm_slice.eco.json"

# ECO revision: the symmetric saturation, changed on the base's routed layout

[files]
synth = "build/eco/rdm_slice/synth/rdm_slice.v"
def = "build/eco/rdm_slice/pnr/final.def"
gds = "build/eco/rdm_slice/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdm_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and put in clock-tree order once the tree is built"

# The change starts from the base's routed layout and adds no flop, so its tree stays too
[frozen]
start = "build/rdm_slice/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Pin budgets. Every pin is registered inside the partition and again at the top's tap.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# At most 400 instances added or moved in the partition
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400

# Figures that the change must not spoil
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Outline of the base, 113.076 x 202.23 um
[[goal]]
figure = "die_area_um2"
min = 22867.0
max = 22867.8

[[goal]]
figure = "ir_drop_pct"
max = 0.75
