# Detailed routing

source $::env(FLOW_SRC)/common.tcl

open_stage_corners $results/6_1_global_route.odb 1
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5

# Route Metal1 to TopMetal1, nothing on TopMetal2
# The router runs to its own end (ROUTE_PASSES, 64 passes at most, the tool's default). Over
# the overflowed global route of run route-2 it was stopped after two passes, because the
# violations stayed at 64,000 to 100,000 from pass to pass.
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) -verbose 1

write_db $results/6_2_detail_route.odb
puts "detail_route: done"
