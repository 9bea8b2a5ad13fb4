include = "signoff/range_xform.limits.toml"
design = "designs/range_xform.json"
