# the ECO's routing moves clock wires too, so the routed tree is balanced once more
set balance_from eco
set balance_stage rebalance
set balance_steps 200
source [file join [file dirname [info script]] balance.tcl]
