include = ["signoff/rdm_top.limits.toml", "signoff/rdm_top.power.toml"]
design = "designs/rdm_top.json"
patience = 3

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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
