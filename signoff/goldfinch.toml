include = "signoff/goldfinch.limits.toml"
design = "designs/goldfinch.json"
