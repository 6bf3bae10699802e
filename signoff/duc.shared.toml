# Settings that every configuration of duc shares: the macro, netlist
# exceptions, scan insertion, crossings other than the resets, coverage

[[macro]]
name = "fakeram7_2048x39"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register file answers every transfer with OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "only word transfers are defined: every access acts on the whole word at haddr[11:2], hsize is not checked, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 28 (PLACE_c's count field ends there)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and are stitched into eight chains after global placement; in the RTL scan_in is unread and scan_out is tied low"

# Chain outputs in the functional modes
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read only in mode shift, when the last flop of every chain runs on scan_clk too; in func_w and func_n the port merely follows a functional flop and nothing samples it"

# Configuration request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req"]
reason = "cfg_req is a level that duc_regs holds high until it sees the acknowledge, and u_ctrl.u_req_sync takes it into the core in two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cfg_ack"]
reason = "cfg_ack is a level that duc_ctrl holds high until the request has fallen, and u_regs.u_ack_sync takes it into hclk in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_target", "u_regs.cfg_data"]
reason = "duc_regs loads cfg_target and cfg_data one cycle before it raises cfg_req and keeps them until the acknowledge has fallen again. duc_ctrl loads them only in the one cycle in which the synchronized request is first seen and cfg_ack is still low"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_busy_counter.snap_value", "u_ctrl.u_points_counter.snap_value"]
reason = "the snapshots are taken in the core cycle that raises cfg_ack and change again only at the next CTRL capture, which needs a new request after the acknowledge has fallen, or at a core reset. duc_regs copies them only in the cycle in which the synchronized acknowledge is first seen"

# Status levels and error toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.running", "u_ctrl.mode_n", "u_sched.err_toggle"]
reason = "running and mode_n are registered levels and every err_toggle bit is a registered toggle for one kind of error on one carrier, each taken into hclk in two stages by u_regs.u_status_sync"

# Clock switches
[[crossing]]
scheme = "synchroniser"
from = ["u_core_switch.a_enable", "u_core_switch.sel_b_active", "u_smp_switch.a_enable", "u_smp_switch.sel_b_active"]
gated_by = ["u_ctrl.mode_sel"]
reason = "each side of a switch takes the other side's enable into a two-stage chain, and u_ctrl.u_active_sync takes both sel_b_active levels into the core. The select gates that enable without glitches, because duc_ctrl moves mode_sel only on leaving CLOSE and holds it until both switches report the new input. The select turns its own side's request off at once, and the other request turns on only after that side's enable has fallen, so each request makes one transition per switch"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.mode_sel"]
gated_by = ["u_core_switch.a_enable", "u_core_switch.sel_b_active", "u_smp_switch.a_enable", "u_smp_switch.sel_b_active"]
reason = "mode_sel is a registered level that duc_ctrl moves only on leaving CLOSE and holds until both switches report the new input. Each switch takes it into both input domains through a two-stage chain, gated by the other side's enable"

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
