include = ["signoff/rra_top.limits.toml", "signoff/rra_top.function.toml", "signoff/rra_top.layout.toml", "signoff/rra_top.power.toml"]
design = "designs/rra_top.json"
# the full top's timing audit searches once from each of about 2,800 inputs in each mode, about
# a second each, which runs past the one-hour time-out
patience = 4
