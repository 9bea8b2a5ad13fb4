include = "signoff/bank_tile.limits.toml"
design = "designs/bank_tile.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# used only by the rest of the design in the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# the routed tile, from make route-bank_tile
[vars]
route = "build/route/bank_tile"

[files]
synth = "build/bank_tile/synth.v"
odb = "$route/final.odb"
gds = "$route/bank_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_tile.shift.sdc"]

# port budgets as the constraints set them
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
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

# the lane counts its own requests in flight, so the map data valid is only
# checked against that count by an assertion, which synthesis leaves out
[[allow]]
what = "unread_input"
names = ["lrs_valid"]
reason = "the CFAR lane times its map data by its own request count; lrs_valid is checked against it only by an RTL assertion"
