include = ["signoff/ssc_top.limits.toml", "constraints/ssc_top.budgets.toml", "flow/ssc_top/bump_sources.toml", "signoff/ssc_top.common.toml"]

# The levels check reads the bank's run at this grade.
[[macro]]
name = "ssc_bank"
lef = "build/ssc_bank/views/ssc_bank.lef"
lib = { slow = "build/ssc_bank/views/ssc_bank_slow.lib", typical = "$bank_typical", fast = "build/ssc_bank/views/ssc_bank_fast.lib" }
gds = "build/ssc_bank/views/ssc_bank.gds"
report = "build/signoff/ssc_bank/report.json"
