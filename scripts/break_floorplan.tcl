# Broken floorplan for the check's own test

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/results/4_4_place.odb
set block [ord::get_db_block]

# Turn one line-cache macro so that its pins face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set orient [$inst getOrient]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$orient eq "R0" ? "MX" : "R0"}]
    $inst setPlacementStatus FIRM
    puts "break_floorplan: [$inst getName] turned from $orient"
    break
  }
}

# Move tck from the west edge to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm tck] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMax] / 3}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 1000}] [expr {$x + 200}] [$die yMax]
puts "break_floorplan: tck moved to the north edge"

# Move one cell of the spine's units 300 um into the north band
set handle [open $flow_dir/reports/fences.txt]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign $line name box members
  if {$name ne "spine"} continue
  set inst [$block findInst [lindex $members 0]]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {[lindex $box 3] + 300000}]
  puts "break_floorplan: [$inst getName] moved out of the spine"
}
close $handle

# Hang one spare register on the clock and free one spare gate
set flop [$block findInst spare_0_flop]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
puts "break_floorplan: spare_0_flop clocked by clk"
set gate [$block findInst spare_1_nand]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + 50000}] $y
puts "break_floorplan: spare_1_nand freed and moved 50 um"

write_db $flow_dir/broken/broken.odb
