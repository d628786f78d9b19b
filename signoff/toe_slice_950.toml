include = ["signoff/toe_slice_950.limits.toml", "signoff/toe_slice.coverage.toml", "signoff/toe_slice.common.toml"]
design = "designs/toe_slice.json"

# The 950 MHz grade's build folder; -D flow=FOLDER reads another run
[vars]
flow = "build/flow950"
results = "$flow/toe_slice/results/asap7/toe_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/toe_slice_func.sdc"]
vars = { TOE_GRADE = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/toe_slice_shift.sdc"]
vars = { TOE_GRADE = "950" }

# Slice port budgets at 1.052 ns: the inputs give the period's cut to the top's
# side, so the slice keeps 441 ps (see the specification, The 950 MHz grade)
[[timing.port]]
name = "*"
input_ns = [-0.02, 0.576]
output_ns = [-0.02, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# The bench's clock runs at 1.176 ns unless told otherwise, and power is taken at the grade's period
[power]
workload = "test=workload +period_ns=1.052"
