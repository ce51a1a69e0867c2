# Electrical repair

source $::env(FLOW_SRC)/common.tcl

open_stage $results/4_2_scan.odb
source $constraints/scan.sdc
set block [ord::get_db_block]

# Give every tied pin its own tie cell, next to it
# Synthesis leaves one sg13g2_tiehi on the reset pin of every register without a reset, and repair_design
# does not buffer a tie net.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Buffer every port
# Sign-off wants a buffer or pad at each port that switches, and repair left 127 ports on logic
# (run signoff-4).
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
puts "resize: after repair_design"
report_worst_slack -max
report_tns

# Repair setup
repair_timing -setup
puts "resize: [join_fences $block] new cells joined their fences"

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_3_resize.odb
puts "resize: done"
