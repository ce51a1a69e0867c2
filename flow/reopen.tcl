# Route again the nets that a routed repair stage left open
# In runs route-3 and route-4 the incremental detailed route left all four clock trunk nets
# (clk, s_axil_aclk, tck and the pad net ahead of the s_axil_aclk tree) open: tck lost its Metal3
# piece from the port, and the extraction then gave it no connections. The repair stage now
# routes with the trunks' wires taken off (route_procs.tcl), and this stage remains the net
# under it: scripts/check_opens.py lists open nets, this stage routes them again from their
# guides and repairs their antennas, and the final stage checks the list again.

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/route_procs.tcl

set prefix $::env(REOPEN_PREFIX)
read_db $results/${prefix}_routed.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5

set names {}
set list [open $reports/${prefix}_opens.txt]
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend names [lindex [split $line "\t"] 0]
}
close $list
puts "reopen: [llength $names] open nets: [join $names {, }]"

if {[llength $names] > 0} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "reopen: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
  route_incremental $block $reports/${prefix}_reopen_drc.rpt
  # The nets routed here have had no antenna repair (route-4 left tck at 261 against 200)
  repair_routed_antennas $block $reports ${prefix}_reopen
}

write_db $results/${prefix}.odb
puts "reopen: done"
