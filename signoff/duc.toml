include = "signoff/duc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/duc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/duc/base/6_final.odb"
gds = "build/flow/results/asap7/duc/base/6_final.gds"

[[mode]]
name = "func_w"
sdc = ["constraints/func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
