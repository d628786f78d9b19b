include = ["signoff/toe_top_950.limits.toml", "signoff/toe_top.coverage.toml", "signoff/toe_top.common.toml"]
design = "design.json"

# The 950 MHz grade's build folder; -D flow=FOLDER reads another run
[vars]
flow = "build/flow950"
results = "$flow/toe_top/results/asap7/toe_top/base"
slice = "$flow/toe_slice"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/toe_top_func.sdc"]
vars = { TOE_GRADE = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/toe_top_shift.sdc"]
vars = { TOE_GRADE = "950" }

# The bench's clock runs at 1.176 ns unless told otherwise, and power is taken at the grade's period
[power]
workload = "test=workload +period_ns=1.052"
