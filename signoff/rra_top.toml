include = ["signoff/rra_top.limits.toml", "signoff/rra_top.function.toml", "signoff/rra_top.layout.toml", "signoff/rra_top.power.toml"]
design = "designs/rra_top.json"
