include = "signoff/ltl_top.limits.toml"
design = "designs/ltl_top.json"

[vars]
stage = "6_final"

[files]
synth = "build/ltl_top/results/1_2_yosys.v"
odb = "build/ltl_top/results/$stage.odb"
gds = "build/ltl_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltl_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
