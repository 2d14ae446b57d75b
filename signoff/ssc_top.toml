include = ["signoff/ssc_top.limits.toml", "constraints/ssc_top.budgets.toml"]
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "ssc_bank"

[[mode]]
name = "func"
sdc = ["constraints/ssc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[files]
synth = "build/synth/ssc_top/ssc_top.v"
def = "build/ssc_top/results/asap7/ssc_top/base/6_final.def"
gds = "build/ssc_top/results/asap7/ssc_top/base/6_final.gds"
