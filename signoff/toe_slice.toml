include = "signoff/toe_slice.limits.toml"
design = "designs/toe_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/toe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toe_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]
