include = "signoff/ltl_port.limits.toml"
design = "designs/ltl_port.json"
