include = "signoff/toe_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/toe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toe_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]
