# Second pass of the useful-skew stage, on the first pass's routes

set ::env(SKEW_PASS) 2
source $::env(FLOW_SRC)/skew.tcl
