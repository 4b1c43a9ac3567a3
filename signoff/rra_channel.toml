include = ["signoff/rra_channel.limits.toml", "signoff/rra_channel.function.toml", "signoff/rra_channel.layout.toml"]
design = "designs/rra_channel.json"
