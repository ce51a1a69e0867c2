# Third repair round on the routed block

set ::env(ECO_ROUND) 3
source $::env(FLOW_SRC)/eco.tcl
