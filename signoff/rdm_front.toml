include = "signoff/rdm_front.limits.toml"
design = "designs/rdm_front.json"

[files]
synth = "build/rdm_front/synth/rdm_front.v"
def = "build/rdm_front/pnr/final.def"
gds = "build/rdm_front/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdm_front.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdm_front.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and put in clock-tree order once the tree is built"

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
