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

[[coverage.exclude]]
module = "duc_window_ramp_table"
text = ["8'd1: value", "8'd85: value", "8'd129: value", "8'd255: value"]
reason = "the index is bits 22:15 of (2j+1) times S(W) modulo 2^23, for the six-bit ramp position j and the steps of the 65 even window lengths 0 to 128 that the register file lets through; enumerating all 4,160 pairs never gives 1, 85, 129 or 255"

[[coverage.exclude]]
module = "duc_window_step_table"
text = ["default: step"]
reason = "half_width is W/2, and the register file reduces every window length to an even value of at most 128, so it never exceeds 64"

[[coverage.exclude]]
module = "duc_ctrl"
text = ["default: begin"]
reason = "state resets to IDLE and only ever takes state_next, which is always one of the six named codes, so the two unused codes never occur"
