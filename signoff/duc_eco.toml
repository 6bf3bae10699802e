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
# The cells that the patch removes, as the ECO stage's log lists them, then
# the registers that it adds or puts in place of removed ones.
except = [
  "u_core_switch.a_enable$_DFF_P_", "u_core_switch.a_stage0$_DFF_P_",
  "u_smp_switch.a_enable$_DFF_P_", "u_smp_switch.a_stage0$_DFF_P_", "wire12609", "wire12539",
  "wire12601", "wire12537", "_118524_", "_107307_", "_107200_", "_107229_", "_107115_", "_108908_",
  "wire12610", "wire12540", "wire12602", "wire12538", "_108905_", "_108904_", "_108896_",
  "_108901_", "_108902_", "_108903_", "_108891_", "_108895_", "_108899_", "_108888_", "_108890_",
  "_108893_", "_108894_", "_108897_", "_108898_",
  "u_core_switch.a_enable$_DFF_PN0_", "u_core_switch.a_stage0$_DFF_PN0_",
  "u_smp_switch.a_enable$_DFF_PN0_", "u_smp_switch.a_stage0$_DFF_PN0_",
  "u_core_switch.a_wait[0]$_DFF_PP0_", "u_core_switch.a_wait[1]$_DFF_PP0_",
  "u_core_switch.a_wait[2]$_DFF_PP0_", "u_core_switch.a_wait[3]$_DFF_PP0_",
  "u_core_switch.a_wait[4]$_DFF_PP0_", "u_core_switch.a_wait[5]$_DFF_PP0_",
  "u_regs.ahb_rst_level$_DFF_P_", "u_regs.radio_rst_level$_DFF_P_", "u_sched.in_horizon$_DFF_P_",
  "u_smp_switch.a_wait[0]$_DFF_PP0_", "u_smp_switch.a_wait[1]$_DFF_PP0_",
  "u_smp_switch.a_wait[2]$_DFF_PP0_", "u_smp_switch.a_wait[3]$_DFF_PP0_",
  "u_smp_switch.a_wait[4]$_DFF_PP0_", "u_smp_switch.a_wait[5]$_DFF_PP0_"
]
reason = "release 1.1 changes the reset of the core and sample clock switches (review case C1), the scheduler's take of a silent symbol and the register file's reset levels. a_stage0 and a_enable of each switch are replaced by flops with an asynchronous clear and a_wait[0] to a_wait[5] are added, all on the switch's own clk_a net; the scheduler gains in_horizon and the register file ahb_rst_level and radio_rst_level, each on the clock net of a register that its output reaches. The patch removes the replaced flops, the logic in front of them and of the scheduler's take and the register file's write strobes that the new cones replace, and the buffers that drove only them. Every other cell keeps its place; the new logic cells, the buffer chains into it, the delay buffers of the hold repair and the setup pass's swaps are added or resized cells"

[[rebuilt]]
committed = "eco/views/duc.lef"
built = "$handoff/duc.lef"

[[rebuilt]]
committed = "eco/views/duc_*_*.lib"
built = "$handoff/duc_*_*.lib"

[[rebuilt]]
committed = "flow/pin_order.tsv"
built = "$handoff/duc_pin_order.tsv"

# AHB capture stage (before the reset entry, which would otherwise take
# these crossings as reset synchronizers: an earlier entry takes a crossing
# first)
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.capture_valid", "u_regs.capture_write", "u_regs.capture_addr", "u_regs.hreadyout"]
reason = "duc_regs uses the hresetn pin as the synchronous clear of its capture stage. The AMBA 3 AHB-Lite Protocol Specification (section Reset) has hresetn deasserted synchronously after a rising hclk edge, and the constraints bound the pin like an AHB input, so on release it never moves inside the setup window of these flops. An assertion can come at any time, and one that lands inside that window can disturb hreadyout, hrdata and the capture stage for one cycle while the bus is in reset. The write strobes into the registers that only the radio reset clears, and the wait states into the ready flop, see ahb_rst_n and ahb_radio_rst_n only through one hclk flop each (ahb_rst_level, radio_rst_level), so a write that completes in the cycle of a fall lands whole or not at all. A level flop that goes metastable there has the rest of the 4 ns hclk period to settle before those registers sample it"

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
reason = "a_wait[5] clears b_enable (sel_b_active) asynchronously six clk_a edges into a reset. A running b input has cleared b_enable on its own edges before that, so the clear changes nothing, and a b input that has stopped, low, gives no edge for the clear to meet. The specification (Bernau-DUC specification, section Clocks) lets a stopped b input start again only after eight clk_a periods of the reset, when the clear has acted, and the clear is released when rst_n rises, while b_enable's input b_stage0 is held at 0. The netlist simulation of the switches covers both the stopped and the running b input"

# Release 1.1's hold-off of the a side
[[crossing]]
scheme = "reset"
from = ["u_core_switch.sel_b_active", "u_smp_switch.sel_b_active"]
to = ["u_core_switch.a_stage0", "u_core_switch.a_enable", "u_smp_switch.a_stage0", "u_smp_switch.a_enable"]
reason = "while rst_n is low, b_enable (sel_b_active) clears a_stage0 and a_enable asynchronously through a_clear_n, the OR of rst_n and the inverted b_enable, so that the two sides are never enabled together after power-up. In any reachable state both a flops are 0 already while b_enable is set, so the clear changes nothing. It is released when b_enable falls, while a_enable's input is 0 and a_stage0, the first stage of the a side's two-stage chain, takes the new request. The switch constraints of the release bound the recovery at one core period"
