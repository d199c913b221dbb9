include = ["signoff/rdm_top.limits.toml", "signoff/rdm_top.power.toml"]
design = "designs/rdm_top.eco.json"
patience = 3

# reg_clk is edge-aligned with clk at half its rate, and the tester drives both with one scan clock
related_clocks = [["clk", "reg_clk"], ["scan_clk", "scan_reg_clk"]]

# ECO revision: the drain start on credit for the whole code block, changed on the
# base's routed layout, with the changed slice in all four places

[files]
synth = "build/eco/rdm_top/synth/rdm_top.v"
def = "build/eco/rdm_top/pnr/final.def"
gds = "build/eco/rdm_top/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rdm_front"
lef = "build/rdm_front/pnr/views/rdm_front.lef"
gds = "build/rdm_front/pnr/final.gds"
lib = { slow = "build/rdm_front/pnr/views/rdm_front_slow.lib", typical = "build/rdm_front/pnr/views/rdm_front_typical.lib", fast = "build/rdm_front/pnr/views/rdm_front_fast.lib" }

[[macro]]
name = "rdm_slice"
lef = "build/eco/rdm_slice/pnr/views/rdm_slice.lef"
gds = "build/eco/rdm_slice/pnr/final.gds"
lib = { slow = "build/eco/rdm_slice/pnr/views/rdm_slice_slow.lib", typical = "build/eco/rdm_slice/pnr/views/rdm_slice_typical.lib", fast = "build/eco/rdm_slice/pnr/views/rdm_slice_fast.lib" }
report = "build/signoff/rdm_slice.eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and put in clock-tree order once the tree is built"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb"]
reason = "only bits 1:0 of CTRL and ERR are writable, and wstrb is ignored as the interface document states, so the other write data bits reach no register"

# The change starts from the base's routed layout and adds no flop, so its tree stays too
[frozen]
start = "build/rdm_top/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# At most 400 instances added or moved in the top's own logic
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

[[goal]]
figure = "ir_drop_pct"
max = 2.25
