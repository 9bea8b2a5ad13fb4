include = "signoff/bank_tile.limits.toml"
design = "designs/bank_tile.json"
