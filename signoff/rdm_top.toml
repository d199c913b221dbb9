include = ["signoff/rdm_top.limits.toml", "signoff/rdm_top.power.toml"]
design = "designs/rdm_top.json"
patience = 3

# reg_clk is edge-aligned with clk at half its rate, and the tester drives both with one scan clock
related_clocks = [["clk", "reg_clk"], ["scan_clk", "scan_reg_clk"]]

[files]
synth = "build/rdm_top/synth/rdm_top.v"
def = "build/rdm_top/pnr/final.def"
gds = "build/rdm_top/pnr/final.gds"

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
lef = "build/rdm_slice/pnr/views/rdm_slice.lef"
gds = "build/rdm_slice/pnr/final.gds"
lib = { slow = "build/rdm_slice/pnr/views/rdm_slice_slow.lib", typical = "build/rdm_slice/pnr/views/rdm_slice_typical.lib", fast = "build/rdm_slice/pnr/views/rdm_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and put in clock-tree order once the tree is built"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb"]
reason = "only bits 1:0 of CTRL and ERR are writable, and wstrb is ignored as the interface document states, so the other write data bits reach no register"
