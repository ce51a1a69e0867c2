# Global placement

source $::env(FLOW_SRC)/common.tcl

open_stage $results/3_pdn.odb

# Place to the target density
# Timing-driven placement stopped with RSZ-2008 (wire step options empty) in the rebuffering of
# one of its own buffers once the row loader had joined the spine, whether its resizer changes
# were kept or not. Routability-driven placement then left the spine's cells unspread against
# its top edge: its last inflation round returned to a snapshot at 0.9 overflow, and legalizing
# moved the spine's cells 147 um on average. Placement is therefore driven by density alone,
# the resize stage repairs after scan stitching, and global routing judges congestion (run
# route-3).
global_placement -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_1_global_place.odb
puts "global_place: done"
