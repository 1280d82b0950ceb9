# Sign-off of the top with its six slices
include = "signoff/toccoa_btu.limits.toml"
design = "designs/toccoa_btu.json"
patience = 3

[files]
synth = "build/synth/toccoa_btu/toccoa_btu.v"
def = "build/flow/toccoa_btu/results/asap7/toccoa_btu/base/6_final.def"
gds = "build/flow/toccoa_btu/results/asap7/toccoa_btu/base/6_final.gds"

[[macro]]
name = "btu_slice"
lef = "build/flow/btu_slice/views/btu_slice.lef"
gds = "build/flow/btu_slice/results/asap7/btu_slice/base/6_final.gds"
lib = { slow = "build/flow/btu_slice/views/btu_slice_slow.lib", typical = "build/flow/btu_slice/views/btu_slice_typical.lib", fast = "build/flow/btu_slice/views/btu_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/toccoa_btu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toccoa_btu.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
