# Antenna diodes at the gates that the GDS antenna check marked (antenna.sh)
#
# The check (scripts/antenna_gds.sh) counts a driver's or diode's diffusion only from the metal
# that joins it, and the router's check_antennas counts it on every layer once any metal joins
# it, so a gate that the router passes can break the kit's rule. Each marked gate's cell takes a
# new diode on every signal input net, placed on the cell and legalised beside it, and the changed
# nets are routed again; an input that already has a diode on its net within 3 um is routed again
# with it. A mark that lies in no standard cell, or a round that changes nothing, fails the stage.

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/route_procs.tcl
source $::env(FLOW_SRC)/diode_mend.tcl

set prefix $::env(ANTENNA_PREFIX)
read_db $::env(ANTENNA_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set master [[ord::get_db] findMaster $::macro_diode_master]
if {$master eq "NULL" || $master eq ""} { error "antenna_mend: no master $::macro_diode_master" }

# Marks of the check: "FAIL gate in CELL at (X, Y): RULE ..." in microns of the top cell
set marks {}
set handle [open $::env(ANTENNA_MARKS)]
foreach line [split [read $handle] "\n"] {
  if {![string match "FAIL *" $line]} continue
  if {![regexp {^FAIL gate in (\S+) at \(([-0-9.]+), ([-0-9.]+)\): (\S+)} $line -> cell x y rule]} {
    error "antenna_mend: a line of the check that is not a gate's mark: $line"
  }
  if {$cell ne $top} { error "antenna_mend: a mark in cell $cell, not in $top: $line" }
  lappend marks [list $x $y $rule $line]
}
close $handle
if {[llength $marks] == 0} { error "antenna_mend: no mark in $::env(ANTENNA_MARKS)" }
puts "antenna_mend: [llength $marks] marked gates"

global_route -start_incremental
set before [net_pins $block]

# The cell under each mark, found before any diode is added, since a new diode sits on its cell
# until it is legalised; the check marks a gate at each of its poly shapes, so one cell can carry
# several marks. A mark on the edge between two abutting cells belongs to the cell on its east or
# north side.
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "sg13g2_fill*" $name] || [string match "sg13g2_decap*" $name] \
      || $name eq $::macro_diode_master} continue
  lappend candidates $inst
}
set cells [dict create]
foreach mark $marks {
  lassign $mark x y rule line
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found {}
  foreach inst $candidates {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "antenna_mend: the mark at ($x, $y) lies in [llength $found] cells\
 ([join [lmap inst $found {$inst getName}] {, }]), not in one"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] isBlock]} {
    error "antenna_mend: the mark at ($x, $y) lies in macro [$inst getName], whose inputs have their diodes"
  }
  dict lappend cells [$inst getName] "$rule at ($x, $y)"
}
puts "antenna_mend: [dict size $cells] marked cells"

# The diodes for each marked cell's signal inputs
set reroute {}
set added 0
dict for {inst_name where} $cells {
  set inst [$block findInst $inst_name]
  set rule [lindex $where 0]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] == 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set near ""
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {[[$other getMaster] getName] eq $::macro_diode_master && [diode_mend_distance $other $cx $cy] <= 3.0} {
        set near [$other getName]
      }
    }
    set what "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName], [$net getName])"
    if {$near ne ""} {
      puts "antenna_mend: $rule: $what has diode $near within 3 um, routed again"
      if {[$net getName] ni $reroute} { lappend reroute [$net getName] }
      continue
    }
    set index 0
    while {[$block findInst "antenna_diode_${prefix}_$index"] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master "antenna_diode_${prefix}_$index"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "antenna_mend: $rule: $what takes diode [$diode getName]"
    incr added
  }
}
if {$added == 0 && [llength $reroute] == 0} { error "antenna_mend: the marks gave no diode and no net to route again" }
puts "antenna_mend: $added new diodes, [llength $reroute] nets with a near diode routed again"

# Legalise the new diodes beside their cells, the diodes already placed held where they are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::macro_diode_master && [$inst getPlacementStatus] eq "PLACED" \
      && ![string match "antenna_diode_${prefix}_*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
join_fences $block
detailed_placement
unlock_macro_diodes $block
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and off the listed nets, and route again
set after [net_pins $block]
set rerouted 0
dict for {name members} $after {
  if {$name ni $reroute && [dict exists $before $name] && [dict get $before $name] eq $members} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "antenna_mend: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt
route_incremental $block $reports/${prefix}_route_drc.rpt
repair_routed_antennas $block $reports $prefix
global_connect
set far [check_macro_diodes $block $reports/${prefix}_macro_diodes.rpt]
set handle [open $reports/${prefix}_macro_diodes.rpt]
set none [llength [lsearch -all [split [read $handle] "\n"] "*no diode on the net*"]]
close $handle
if {$none > 0} {
  error "antenna_mend: $none macro pins or gates without a diode on their net, see ${prefix}_macro_diodes.rpt"
}
write_db $results/${prefix}_routed.odb
puts "antenna_mend: done"
