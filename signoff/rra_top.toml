include = ["signoff/rra_top.limits.toml", "signoff/rra_top.function.toml", "signoff/rra_top.layout.toml"]
design = "designs/rra_top.json"
