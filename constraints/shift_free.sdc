# Mode shift with scan_en free, for the flow's own shift timing

source constraints/shift.sdc

# scan_en is released after the signed-off shift constraints are read. Held
# at 1 it keeps every clock gate's test enable constant, and OpenSTA then
# passes no clock through the gate, so the chains behind the engine, window,
# accumulator and loader gates would get no setup or hold check. Released,
# the gates pass scan_clk and every scan hop is timed. The port budgets above
# keep the reference register that the signed-off shift mode picks.
unset_case_analysis [get_ports scan_en]
