include = ["signoff/toe_slice.limits.toml", "signoff/toe_slice.coverage.toml", "signoff/toe_slice.common.toml"]
design = "designs/toe_slice.json"

# The flow's build folder; -D flow=FOLDER reads another run
[vars]
flow = "build/flow"
results = "$flow/toe_slice/results/asap7/toe_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/toe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toe_slice_shift.sdc"]

# Slice port budgets, counted from the mean clock arrival (see the specification, Port budgets)
[[timing.port]]
name = "*"
input_ns = [-0.02, 0.7]
output_ns = [-0.02, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
