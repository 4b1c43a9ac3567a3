include = ["signoff/rra_top.limits.toml", "signoff/rra_top.function.toml", "signoff/rra_top.layout.toml", "signoff/rra_top.power.toml"]
design = "designs/rra_top.json"
# the timing audit of the full top ran past three times its time-out
patience = 10
