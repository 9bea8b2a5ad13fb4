include = "signoff/goldfinch.limits.toml"
design = "designs/goldfinch.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# the top placed and routed on the routed partitions' views, from
# make route-goldfinch
[vars]
route = "build/route/goldfinch"

[files]
synth = "build/goldfinch/synth.v"
odb = "$route/final.odb"
gds = "$route/goldfinch.gds"

[[mode]]
name = "func"
sdc = ["constraints/goldfinch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goldfinch.shift.sdc"]

[[macro]]
name = "bank_tile"
lef = "build/route/bank_tile/bank_tile.lef"
lib = { SS = "build/route/bank_tile/bank_tile_SS.lib", FF = "build/route/bank_tile/bank_tile_FF.lib", TT = "build/route/bank_tile/bank_tile_TT.lib" }

[[macro]]
name = "range_xform"
lef = "build/route/range_xform/range_xform.lef"
lib = { SS = "build/route/range_xform/range_xform_SS.lib", FF = "build/route/range_xform/range_xform_FF.lib", TT = "build/route/range_xform/range_xform_TT.lib" }

# scan ports carry no data in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan flops are swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains by placement"
