include = ["signoff/ssc_top.limits.toml", "constraints/ssc_top.budgets.toml", "flow/ssc_top/bump_sources.toml"]
design = "design.json"

# The bank's hand-off has no typical view yet. Until it has, a run names the one written from the
# bank's final database: -D bank_typical=build/ssc_top/bank_views/ssc_bank_typical.lib
[vars]
bank_typical = "build/ssc_bank/views/ssc_bank_typical.lib"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "ssc_bank"
lef = "build/ssc_bank/views/ssc_bank.lef"
lib = { slow = "build/ssc_bank/views/ssc_bank_slow.lib", typical = "$bank_typical", fast = "build/ssc_bank/views/ssc_bank_fast.lib" }
gds = "build/ssc_bank/views/ssc_bank.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
stage = "layout"
reason = "the top's three chains are stitched by location after the first placement"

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
