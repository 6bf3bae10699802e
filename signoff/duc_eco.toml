# Release 1.1: the clock switches' reset, changed by an ECO on release 1.0's
# final database (make eco-src writes the patched sources into build/eco/src)
name = "duc-eco"
include = ["signoff/duc.limits.toml", "signoff/duc.power.toml", "signoff/duc.shared.toml"]
design = "build/eco/src/design.json"

# Each sample clock rises with every tenth edge of its core clock, from one source.
related_clocks = [["core_w", "smp_w"], ["core_n", "smp_n"]]

[vars]
variant = "eco"
handoff = "build/handoff_eco"

# files.synth is the patched RTL's own synthesis, so that equiv and rtl
# prove the ECO's netlist against the patched RTL.
[files]
synth = "build/flow/results/asap7/duc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/duc/$variant/6_final.odb"
gds = "build/flow/results/asap7/duc/$variant/6_final.gds"

[[mode]]
name = "func_w"
sdc = ["constraints/func_w.sdc", "eco/switches.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/func_n.sdc", "eco/switches.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "eco/switches.sdc"]

[frozen]
start = "build/flow/results/asap7/duc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be written from the first run"

[[rebuilt]]
committed = "eco/views/duc.lef"
built = "$handoff/duc.lef"

[[rebuilt]]
committed = "eco/views/duc_*_*.lib"
built = "$handoff/duc_*_*.lib"

[[rebuilt]]
committed = "flow/pin_order.tsv"
built = "$handoff/duc_pin_order.tsv"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "rst_n drives the asynchronous clears of the reset synchronizers of the core, sample and AHB radio domains, of b_stage0, the first stage of the b side of the core and sample clock switches, whose b_enable (sel_b_active) follows it on the next clk_b edge, and, inverted, of the six flops of a_wait on each switch's a side, which count clk_a edges in reset as a two-stage chain and more. In each of these two switches it also reaches, as a level through reset_request, the D input of a_stage0, the first stage of the a side's two-stage chain, and through a_clear_n, the OR of rst_n and the inverted b_enable, the asynchronous clears of a_stage0 and a_enable. That clear only holds the a side off while b_enable is set, when both flops are 0 already after any reachable state, and it is released when b_enable falls, while a_enable's input is 0. The crossing constraints bound every path from rst_n at one core period. Apart from the capture stage of duc_regs, hresetn clears only u_ahb_reset and the AHB root switch, which is built without a b side and whose a flops synthesis reduces to constants. Every other register uses a synchronized release"

# Release 1.1's clear of a stopped b input
[[crossing]]
scheme = "other"
from = ["u_core_switch.a_wait", "u_smp_switch.a_wait"]
to = ["u_core_switch.sel_b_active", "u_smp_switch.sel_b_active"]
reason = "a_wait[5] clears b_enable (sel_b_active) asynchronously six clk_a edges into a reset. A running b input has cleared b_enable on its own edges before that, so the clear changes nothing, and a b input that has stopped, low, gives no edge for the clear to meet. The specification (plan, Clocks) lets a stopped b input start again only after seven clk_a edges of the reset, when the clear has acted, and the clear is released when rst_n rises, while b_enable's input b_stage0 is held at 0. The netlist simulation of the switches covers both the stopped and the running b input"
