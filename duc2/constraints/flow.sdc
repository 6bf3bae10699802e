# Flow constraints of release 2.0: those of release 1.x, and release 1.1's
# switch constraints, which sign-off reads in every mode since release 2.0
# has release 1.1's clock switches

source constraints/flow.sdc
source eco/switches.sdc
