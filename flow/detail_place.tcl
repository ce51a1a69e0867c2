# Detailed placement

source $::env(FLOW_SRC)/common.tcl

open_stage $results/4_3_resize.odb
source $constraints/scan.sdc

# Drop the fences
# Global placement and repair kept each unit in its channel or the spine. With the fences kept,
# the legalizer emptied the middle of the spine and moved its cells 130 um on average (up to
# 720 um, wirelength +144%) once the rows were cut under the macros; without them it moves
# cells 3.4 um on average (run route-3). Later stages add cells beside their loads. The
# floorplan check reads the fences from reports/fences.txt, which the floorplan writes.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_4_place.odb
write_verilog $results/4_4_place.v
puts "detail_place: done"
