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

# release 1.1: the functional ECO of release 1.0's routed bank (make bank-eco)
[files]
synth = "build/synth/ssc_bank/ssc_bank.v"
def = "build/ssc_bank/results/asap7/ssc_bank/eco/6_final.def"
gds = "build/ssc_bank/views/ssc_bank.gds"

[frozen]
start = "build/release_1_0/src/build/ssc_bank/results/asap7/ssc_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the old ready rule's gates, which the patch removes
  "_26955_", "_26956_", "_26957_",
  # the two history flops of the new rule, hung on the clock tree
  "u_queue.ready_history*",
]
reason = "release 1.1 changes only the bank queue's ready rule (specification, Bank pipeline rules): the gates of the old rule's next-state logic for req_ready are removed, and the two history flops that the new rule counts from join the clock tree's leaf beside req_ready and the scan chain; every other cell keeps its place"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains from scan_in to scan_out, which the RTL ties low"
