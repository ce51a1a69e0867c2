# Incremental detailed routing on a routed block

# Route again, with the wires of every net that has a non-default rule taken off first
# An incremental route over the clock trunks' existing wires left them open: all four trunk
# nets after the repair stage's route on route-3 and route-4, and clk and s_axil_aclk again
# after an antenna round that followed the reopen stage (trial on route-3's database). With their
# wires taken off first, the same antenna round left no open and no antenna net (the same
# trial), so every incremental route here starts with the trunks unrouted.
proc route_incremental {block drc_report} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    lappend unrouted [$net getName]
  }
  puts "route_incremental: wires taken off [llength $unrouted] nets with a non-default rule"
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
}

# Antenna repair on the detailed route, in up to four rounds
# One iteration a round, which is all that the tool allows on a detailed route (GRT-0121).
# Route-6 kept one net over the rule (ratio 258) after two rounds.
proc repair_routed_antennas {block reports prefix} {
  for {set round 1} {$round <= 4} {incr round} {
    set violations [check_antennas -report_file $reports/${prefix}_antenna_$round.rpt]
    puts "$prefix: antenna round $round, $violations nets over the rule"
    if {$violations == 0 || ![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20]} break
    route_incremental $block $reports/${prefix}_route_drc.rpt
  }
  set left [check_antennas -report_file $reports/${prefix}_antenna.rpt]
  puts "$prefix: $left nets over the antenna rule after repair"
}

# Pins, masters and places of every net, to find the nets that a stage changes
# A resized cell keeps its name and place but not its pin shapes, so its nets are routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]@[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}
