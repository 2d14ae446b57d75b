include = ["signoff/ssc_bank.limits.toml", "constraints/ssc_bank.budgets.toml"]
design = "designs/ssc_bank.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_bank_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[files]
synth = "build/ssc_bank/results/asap7/ssc_bank/base/1_2_yosys.v"
def = "build/ssc_bank/results/asap7/ssc_bank/base/6_final.def"
gds = "build/ssc_bank/views/ssc_bank.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains from scan_in to scan_out, which the RTL ties low"
