# Register names through synthesis, run in the canonicalize step

# Arrays to flops
#
# We map every array here, ahead of the memory passes in synth. Those passes
# widen the write ports of the delay lines (u_s1.delay_re[0] then holds two
# elements), and they fold the address register of a case table into the
# table's read port, which memory_map then builds as flops on the data side
# (u_m1_table.entry in place of m1_exponent). Either way the flops lose the
# names that they have in the RTL.
memory_collect
memory_map
opt_clean

# One cell for each flop bit, kept
#
# Without this, opt_merge joins registers that load equal values (ro_prefix
# bits 0 to 3, which every prefix length leaves at zero) and wreduce drops the
# sign copies of a register. Such registers are equal only after their first
# load, while the rtl check compares register by register from matching start
# states, so it reports what they feed as different. Flops that hold a
# constant are still removed.
simplemap {t:$dff} {t:$adff} {t:$aldff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} {t:$dffsr}
setattr -set keep 1 {t:$_*DFF*}
