#!/usr/bin/env python3
"""Build the control unit tests on RTL with one known fault each and expect a failure."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
OUT = ROOT / "build" / "ctrl" / "faults"

CELLS = ["tb/unit/ctrl/ICGx1_ASAP7_75t_R.sv", "tb/unit/ctrl/AO211x2_ASAP7_75t_R.sv"]
SYSTEM = ["rtl/duc_regs.sv", "rtl/duc_ctrl.sv", "rtl/duc_ctrl_counter.sv", "rtl/duc_sync.sv",
          "rtl/duc_reset_sync.sv", "rtl/duc_clock_switch.sv"] + CELLS
BENCHES = {
    "tb_ctrl_system": SYSTEM,
    "tb_clock_switch": ["rtl/duc_clock_switch.sv"] + CELLS,
    "tb_ctrl_counter": ["rtl/duc_ctrl_counter.sv"],
    "tb_sram": ["rtl/duc_sram.sv", "model/fakeram7_2048x39.sv"],
}

# name, file, text, replacement, bench, plusargs
FAULTS = [
    ("capture_on_synchronized_reset", "rtl/duc_regs.sv",
     "    if (!hresetn) begin\n      capture_valid", "    if (!ahb_rst_n) begin\n      capture_valid",
     "tb_ctrl_system", "+test=first_cycle"),
    ("no_wait_for_register_reset", "rtl/duc_regs.sv",
     "assign next_wait = ~ahb_rst_n |", "assign next_wait = 1'b0 |",
     "tb_ctrl_system", "+test=first_cycle"),
    ("ready_low_in_reset", "rtl/duc_regs.sv",
     "      ready         <= 1'b1;", "      ready         <= 1'b0;",
     "tb_ctrl_system", "+test=first_cycle"),
    ("held_copy_on_hresetn", "rtl/duc_regs.sv",
     "      if (!ahb_radio_rst_n) begin\n        held[c] <= '0;", "      if (!ahb_rst_n) begin\n        held[c] <= '0;",
     "tb_ctrl_system", "+test=hresetn_transfer"),
    ("channel_on_hresetn", "rtl/duc_regs.sv",
     "    if (!ahb_radio_rst_n) begin\n      channel    <= CH_IDLE;", "    if (!ahb_rst_n) begin\n      channel    <= CH_IDLE;",
     "tb_ctrl_system", "+test=hresetn_transfer"),
    ("ctrl_on_hresetn", "rtl/duc_regs.sv",
     "    if (!ahb_radio_rst_n) begin\n      ctrl_run  <= 1'b0;", "    if (!ahb_rst_n) begin\n      ctrl_run  <= 1'b0;",
     "tb_ctrl_system", "+test=resets"),
    ("no_stall_on_busy_target", "rtl/duc_regs.sv",
     "(~ahb_radio_rst_n | next_target_busy)", "(~ahb_radio_rst_n)",
     "tb_ctrl_system", "+test=basic"),
    ("busy_misses_completing_write", "rtl/duc_regs.sv",
     "assign cfg_busy_next    = cfg_pending | write_cfg;", "assign cfg_busy_next    = cfg_pending;",
     "tb_ctrl_system", "+test=basic"),
    ("no_wait_for_radio_reset", "rtl/duc_regs.sv",
     "(~ahb_radio_rst_n | next_target_busy)", "(next_target_busy)",
     "tb_ctrl_system", "+test=resets"),
    ("request_before_ack_falls", "rtl/duc_regs.sv",
     "        default: begin\n          if (!ack_seen) begin", "        default: begin\n          if (1'b1) begin",
     "tb_ctrl_system", "+test=basic"),
    ("window_not_reduced", "rtl/duc_regs.sv",
     "? 8'd128 : {hwdata[15:9], 1'b0}", "? 8'd128 : hwdata[15:8]",
     "tb_ctrl_system", "+test=basic"),
    ("error_clear_wins", "rtl/duc_regs.sv",
     "| (err_seen ^ err_last);", "| (err_seen ^ err_seen);",
     "tb_ctrl_system", "+test=basic"),
    ("error_clear_beats_set", "rtl/duc_regs.sv",
     "error_flags <= (error_flags & ~(write_error ? hwdata[7:0] : 8'd0)) | (err_seen ^ err_last);",
     "error_flags <= (error_flags | (err_seen ^ err_last)) & ~(write_error ? hwdata[7:0] : 8'd0);",
     "tb_ctrl_system", "+test=basic"),
    ("snap_without_carry", "rtl/duc_ctrl_counter.sv",
     "snap_value <= {high_next, low};", "snap_value <= {high, low};",
     "tb_ctrl_counter", ""),
    ("no_close_before_switch", "rtl/duc_ctrl.sv",
     "        if (smp_tick && close_ticks == 2'd1) begin", "        if (1'b1) begin",
     "tb_ctrl_system", "+test=mode_switch"),
    ("clear_without_switch_done", "rtl/duc_ctrl.sv",
     "        if (switched) begin\n          state_next = IDLE;", "        if (1'b1) begin\n          state_next = IDLE;",
     "tb_ctrl_system", "+test=mode_switch"),
    ("clear_one_short", "rtl/duc_ctrl.sv",
     "CLEAR_BITS'(CLEAR_CYCLES - 1)", "CLEAR_BITS'(CLEAR_CYCLES - 2)",
     "tb_ctrl_system", "+test=mode_switch"),
    ("start_off_tick", "rtl/duc_ctrl.sv",
     "(state == START) & smp_tick & run_request", "(state == START) & run_request",
     "tb_ctrl_system", "+test=mode_switch"),
    ("tick_one_cycle_late", "rtl/duc_ctrl.sv",
     "assign smp_tick = smp_toggle ^ toggle_seen;", "logic toggle_late;\n  always_ff @(posedge clk) toggle_late <= toggle_seen;\n  assign smp_tick = toggle_seen ^ toggle_late;",
     "tb_ctrl_system", "+test=mode_switch"),
    ("settings_kept_through_rst_n", "rtl/duc_ctrl.sv",
     "      if (!rst_n) begin\n        carrier_first[c]  <= '0;", "      if (1'b0) begin\n        carrier_first[c]  <= '0;",
     "tb_ctrl_system", "+test=resets"),
    ("switch_without_cross_coupling", "rtl/duc_clock_switch.sv",
     "assign a_request = ~sel_b & ~b_enable;", "assign a_request = ~sel_b;",
     "tb_clock_switch", ""),
    ("switch_without_latch", "rtl/duc_clock_switch.sv",
     "  ICGx1_ASAP7_75t_R u_gate_b (\n    .CLK  (clk_b),\n    .ENA  (b_gate_enable),\n    .SE   (1'b0),\n    .GCLK (b_gated)\n  );",
     "  assign b_gated = clk_b & b_gate_enable;",
     "tb_clock_switch", ""),
    ("switch_active_early", "rtl/duc_clock_switch.sv",
     "assign sel_b_active = b_enable;", "assign sel_b_active = b_stage0;",
     "tb_clock_switch", ""),
    ("switch_scan_leaks", "rtl/duc_clock_switch.sv",
     "assign a_gate_enable = a_enable & ~scan_mode;", "assign a_gate_enable = a_enable;",
     "tb_clock_switch", ""),
    ("sram_read_after_write", "model/fakeram7_2048x39.sv",
     "      rd_out <= memory[addr_in];\n      if (we_in) begin\n        memory[addr_in] <= wd_in;\n      end",
     "      rd_out <= we_in ? wd_in : memory[addr_in];\n      if (we_in) begin\n        memory[addr_in] <= wd_in;\n      end",
     "tb_sram", ""),
]


def run(name, path, text, replacement, bench, plusargs):
    work = OUT / name
    if work.exists():
        shutil.rmtree(work)
    sources = []
    for source in BENCHES[bench]:
        target = work / source
        target.parent.mkdir(parents=True, exist_ok=True)
        content = (ROOT / source).read_text()
        if source == path:
            if content.count(text) != 1:
                return f"fault text not found once in {path}"
            content = content.replace(text, replacement)
        target.write_text(content)
        sources.append(str(target))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2", "--top-module", bench,
         str(ROOT / "tb/unit/ctrl" / f"{bench}.sv")] + sources +
        ["-Mdir", str(work / "obj"), "-o", bench],
        capture_output=True, text=True)
    if build.returncode != 0:
        return "build failed"
    try:
        result = subprocess.run([str(work / "obj" / bench)] + plusargs.split(),
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "caught (timeout)"
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "ERROR"))]
    if any(line.startswith("PASS") for line in lines) and not any(line.startswith(("FAIL", "ERROR")) for line in lines):
        return "missed"
    first = next((line for line in lines if line.startswith("ERROR")), lines[-1] if lines else "no verdict")
    return "caught: " + first


def main():
    selected = set(sys.argv[1:])
    missed = 0
    for fault in FAULTS:
        if selected and fault[0] not in selected:
            continue
        verdict = run(*fault)
        print(f"{fault[0]:32s} {fault[4]} {fault[5]:22s} {verdict}", flush=True)
        if not verdict.startswith("caught"):
            missed += 1
    print(f"{len(FAULTS) - missed if not selected else len(selected) - missed} caught, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
