# The 900 MHz grade of the bank: the level's own configuration whole, so that
# func and shift are judged exactly as there, and the grade's mode beside them.
include = ["signoff/ssc_bank.toml", "constraints/ssc_bank_900.budgets.toml"]

[[mode]]
name = "func_900"
sdc = ["constraints/ssc_bank_func.sdc"]
vars = { CLK_PERIOD = "1111" }

# The bench runs hclk at twice the clk period, which at 1.111 ns is faster
# than its 2.5 ns, so power is judged at 800 MHz. The grade's power and drop
# come from the project's own run at 1.111 ns (make exit).
[power]
mode = "func"
