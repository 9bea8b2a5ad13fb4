include = "signoff/range_xform.limits.toml"
design = "designs/range_xform.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# used only by the rest of the design in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# the routed transform, from make route-range_xform
[vars]
route = "build/route/range_xform"

[files]
synth = "build/range_xform/synth.v"
odb = "$route/final.odb"
gds = "$route/range_xform.gds"

[[mode]]
name = "func"
sdc = ["constraints/range_xform.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/range_xform.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.609]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains by placement"
