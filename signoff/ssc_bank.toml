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
synth = "build/synth/ssc_bank/ssc_bank.v"
def = "build/ssc_bank/results/asap7/ssc_bank/base/6_final.def"
gds = "build/ssc_bank/views/ssc_bank.gds"

# Release 2.0 lays the bank out anew, inside release 1.2's outline and pins
# (make frozen-extract writes the start from release 1.2's layout, rebuilt
# from its tag and held to its digests).
[frozen]
start = "flow/frozen/ssc_bank_release_1_2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's floorplan, the bump view and the integrator's pin plan are release 1.2's, so the new layout keeps its ports, their shapes, layers and order, and the outline"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains from scan_in to scan_out, which the RTL ties low"
