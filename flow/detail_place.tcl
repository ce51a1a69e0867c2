# Detailed placement

source $::env(FLOW_SRC)/common.tcl

open_stage $results/4_3_resize.odb
source $constraints/scan.sdc

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_4_place.odb
write_verilog $results/4_4_place.v
puts "detail_place: done"
