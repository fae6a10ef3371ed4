include = "signoff/ltl_top.limits.toml"
design = "designs/ltl_top.json"

[[macro]]
name = "fakeram_256x128"
