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
