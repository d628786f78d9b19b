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

# The hardened slice; its views are added once the slice is routed.
[[macro]]
name = "toe_slice"

# Port environment of the engine
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# Scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after global placement"
