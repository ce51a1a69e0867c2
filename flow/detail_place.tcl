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
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Fences and their members as the floorplan wrote them, with the members' places before legalizing
set fences {}
set handle [open $reports/fences.txt]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign $line name box names
  set members {}
  foreach member $names {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} { lappend members [list $inst {*}[$inst getLocation]] }
  }
  lappend fences [list $box $members]
}
close $handle

detailed_placement

# Put back the cells that legalization took beyond their fence's reach
# On route-16's netlist the legalizer took a spine inverter 38 um into a channel, beyond the 20 um
# within which the repair stages and the floorplan check count a cell as its fence's. Each such cell
# is fixed on a free site inside its fence nearest its place before legalizing, and the legalizer
# then moves the cells that it overlaps.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set inset [expr {2 * $dbu}]
set returned {}
set left {}
foreach fence $fences {
  lassign $fence box members
  lassign $box x0 y0 x1 y1
  foreach member $members {
    lassign $member inst placed_x placed_y
    lassign [$inst getLocation] x y
    if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 - $reach && $y < $y1 + $reach} continue
    set width [[$inst getMaster] getWidth]
    set target_x [expr {min(max($placed_x, $x0 + $inset), $x1 - $inset - $width)}]
    set target_y [expr {min(max($placed_y, $y0 + $inset), $y1 - $inset)}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$target_y < [$row_box yMin] || $target_y >= [$row_box yMax]} continue
      if {$target_x < [$row_box xMin] || $target_x + $width > [$row_box xMax]} continue
      set site [[$row getSite] getWidth]
      set snapped_x [expr {[$row_box xMin] + $site * (($target_x - [$row_box xMin]) / $site)}]

      # Step along the row past cells already put back
      set free 0
      while {!$free && $snapped_x + $width <= [$row_box xMax]} {
        set free 1
        foreach other $returned {
          set other_box [$other getBBox]
          if {[$other_box yMin] == [$row_box yMin] && $snapped_x < [$other_box xMax] && $snapped_x + $width > [$other_box xMin]} {
            set free 0
            set snapped_x [expr {$snapped_x + $site * (([$other_box xMax] - $snapped_x + $site - 1) / $site)}]
          }
        }
      }
      if {!$free} break
      $inst setOrient [$row getOrient]
      $inst setLocation $snapped_x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend returned $inst
      break
    }
    if {$inst ni $returned} { lappend left [$inst getName] }
  }
}
puts "detail_place: [llength $returned] cells put back inside their fence"
if {[llength $left]} {
  puts "detail_place: no free site inside their fence for [llength $left] cells: [join $left {, }]"
}
if {[llength $returned]} {
  detailed_placement
  foreach inst $returned { $inst setPlacementStatus PLACED }
}

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_4_place.odb
write_verilog $results/4_4_place.v
puts "detail_place: done"
