include = ["signoff/duc.limits.toml", "signoff/duc.power.toml", "signoff/duc.shared.toml"]
design = "design.json"

# Each sample clock rises with every tenth edge of its core clock, from one source.
related_clocks = [["core_w", "smp_w"], ["core_n", "smp_n"]]

# variant and stage name the flow's database that the layout checks read,
# and handoff the folder that make handoff writes the views into
[vars]
variant = "base"
stage = "6_final"
handoff = "build/handoff"

[files]
synth = "build/flow/results/asap7/duc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/duc/$variant/$stage.odb"
gds = "build/flow/results/asap7/duc/$variant/6_final.gds"

[[mode]]
name = "func_w"
sdc = ["constraints/func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/func_n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views against the ones make handoff writes from the
# final database. The pin order is the file that flow/pins.tcl reads, here
# against the order read back from the layout.
[[rebuilt]]
committed = "views/duc.lef"
built = "$handoff/duc.lef"

[[rebuilt]]
committed = "views/duc_*_*.lib"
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
reason = "duc_regs uses the hresetn pin as the synchronous clear of its capture stage. The AMBA 3 AHB-Lite Protocol Specification (section Reset) has hresetn deasserted synchronously after a rising hclk edge, and the constraints bound the pin like an AHB input, so on release it never moves inside the setup window of these flops. An assertion can come at any time, and one that lands inside that window can disturb hreadyout, hrdata and the capture stage for one cycle while the bus is in reset. In this release u_ahb_reset clears ahb_rst_n asynchronously into write_done, and rst_n clears ahb_radio_rst_n into the ready flop's input, so a fall inside the cycle that completes a CTRL or CFG_c write can reach the registers that only the radio reset clears at different edges and commit part of the write. Release 1.0 is kept as released with this fault; release 1.1 and release 2.0 take both levels through a flop"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "rst_n drives the asynchronous clears of the reset synchronizers of the core, sample and AHB radio domains and of the b-side flops of the core and sample clock switches. In each of these two switches it also reaches, as a level through reset_request, the D input of a_stage0, the first stage of the a side's two-stage chain, so a_enable follows it only after two clk_a edges. The crossing constraints bound that path, like every path from rst_n, at one core period. Apart from the capture stage of duc_regs, hresetn clears only u_ahb_reset and the AHB root switch, whose flops synthesis reduces to constants because its select and its b input are tied to 0. Every other register uses a synchronized release"
