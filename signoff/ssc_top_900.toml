# The 900 MHz grade of the top: the level's configuration whole (the same
# includes, macros, allowances, crossings, inserted ports, frozen section and
# files), so that func and shift are judged exactly as there, and the grade's
# mode beside them.
include = ["signoff/ssc_top.limits.toml", "constraints/ssc_top.budgets.toml", "flow/ssc_top/bump_sources.toml", "signoff/ssc_top.common.toml", "constraints/ssc_top_900.budgets.toml"]

# The levels check reads the bank's run at this grade.
[[macro]]
name = "ssc_bank"
lef = "build/ssc_bank/views/ssc_bank.lef"
lib = { slow = "build/ssc_bank/views/ssc_bank_slow.lib", typical = "$bank_typical", fast = "build/ssc_bank/views/ssc_bank_fast.lib" }
gds = "build/ssc_bank/views/ssc_bank.gds"
report = "build/signoff/ssc_bank_900/report.json"

[[mode]]
name = "func_900"
sdc = ["constraints/ssc_top_func.sdc"]
vars = { CLK_PERIOD = "1111" }

# The bench runs hclk at twice the clk period, which at 1.111 ns is faster
# than its 2.5 ns, so power is judged at 800 MHz. The grade's power and drop
# come from the project's own run at 1.111 ns (make exit).
[power]
mode = "func"
