# each pass's routing moves the arrivals again by up to 0.03 ns, so a third pass starts from the
# second one's extracted wires
set balance_from rebalance
set balance_stage rebalance2
set balance_steps 200
source [file join [file dirname [info script]] balance.tcl]
