# Electrical repair

source $::env(FLOW_SRC)/common.tcl

open_stage $results/4_2_spare.odb
source $constraints/scan.sdc
set block [ord::get_db_block]

# Share tie cells among nearby pins
# Synthesis leaves one sg13g2_tiehi on the reset pin of every register without a reset, and repair_design
# does not buffer a tie net. The pins are taken in bands of 60 um, along each band in turn west to east
# and east to west, and share a tie cell in runs of at most 8 (the Liberty's fanout limit), placed at
# the run's middle. A run ends early where the next pin lies 60 um or more in x from the run's first
# pin, so that a run stays within 60 um by 60 um; squares of 60 um, each with runs of their own,
# leave many runs short of the fanout limit.
# A tie that drives a port keeps it. The spare groups' ties are dont_touch and are left alone,
# because the pins of their dont_touch gates can't be disconnected (ODB-0370).
set dbu [$block getDbUnitsPerMicron]
set bin [expr {60 * $dbu}]
set tie_count 0
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set pins {}
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend pins [list [expr {$y / $bin}] $y $x $iterm]
    }
    lappend old_ties $inst $net
  }
  set bands {}
  foreach pin [lsort -integer -index 2 $pins] {
    dict lappend bands [lindex $pin 0] $pin
  }
  set runs_of_pins {}
  foreach band [lsort -integer [dict keys $bands]] {
    set members [dict get $bands $band]
    if {$band % 2} { set members [lreverse $members] }
    set run {}
    foreach pin $members {
      if {[llength $run] == 8 || ([llength $run] > 0 && abs([lindex $pin 2] - [lindex $run 0 2]) >= $bin)} {
        lappend runs_of_pins $run
        set run {}
      }
      lappend run $pin
    }
    if {[llength $run] > 0} { lappend runs_of_pins $run }
  }

  set tie_master [[ord::get_db] findMaster $master]
  set runs 0
  foreach run $runs_of_pins {
    set tie [odb::dbInst_create $block $tie_master tie_shared_$tie_count]
    set net [odb::dbNet_create $block tie_shared_net_$tie_count]
    $net setSigType SIGNAL
    [$tie findITerm $port] connect $net
    set ys [lsort -integer [lmap pin $run {lindex $pin 1}]]
    set xs [lsort -integer [lmap pin $run {lindex $pin 2}]]
    $tie setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $tie setPlacementStatus PLACED
    foreach pin $run {
      set iterm [lindex $pin 3]
      $iterm disconnect
      $iterm connect $net
    }
    incr tie_count
    incr runs
  }

  # Remove the old ties that drive no port
  foreach {inst net} $old_ties {
    if {[llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "resize: [llength $pins] pins on $master now share $runs tie cells"
}

# Buffer every port
# Sign-off wants a buffer or pad at each port that switches, and repair left 127 ports on logic
# (run signoff-4).
buffer_ports -inputs -outputs

# Feed each channel from the spine
# A net with loads in two channels of a column took its repair buffers along a straight line
# over the macros between them; legalization moved them into one channel, and the route to the
# other channel's pins went round the column (2,494 um of wire for a 449 um pin box, A_DIN slew
# 1.36 ns against 0.60 ns, run signoff-6). Each channel's loads of such a net now hang on a
# buffer of their own in the spine, level with the channel, so that the net stays in the spine and
# each channel's part runs along its channel only.
set channels {}
set spine_group ""
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set name [$region getName]
  if {[string match channel_* $name]} {
    dict set channels $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$name eq "spine"} {
    set spine_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spine_group [lindex [$region getGroups] 0]
  }
}
if {[dict size $channels] != 4 || $spine_group eq ""} { error "resize: channel or spine fences missing" }

proc channel_of {channels x y reach} {
  dict for {name box} $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $reach && $y <= $y1 + $reach} { return $name }
  }
  return ""
}

set feeds {}
set fed_nets 0
set reach [expr {3 * $dbu}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set groups {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set clock 1 }
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} { set clock 1; break }
    set box [$iterm getBBox]
    set channel [channel_of $channels [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
    if {$channel eq ""} continue
    dict lappend groups $channel $iterm
  }
  if {$clock || [dict size $groups] < 2} continue
  incr fed_nets
  dict for {channel iterms} $groups {
    lappend feeds [list $channel $iterms]
  }
}

# Place the feeds in columns just inside the spine, a row apart, level with their channel
set row [expr {3.78 * $dbu}]
set stack {}
set count 0
foreach feed $feeds {
  lassign $feed channel iterms
  lassign [dict get $channels $channel] x0 y0 x1 y1
  lassign $spine_box sx0 sy0 sx1 sy1
  set index [expr {[dict exists $stack $channel] ? [dict get $stack $channel] : 0}]
  dict set stack $channel [expr {$index + 1}]
  set rows [expr {int(($y1 - $y0) / $row) - 2}]
  set column [expr {$index / $rows}]
  set y [expr {$y0 + $row * (1 + $index % $rows)}]
  set depth [expr {(8 + 6 * $column) * $dbu}]
  set x [expr {$x1 <= $sx0 ? $sx0 + $depth : $sx1 - $depth}]
  set macro_load 0
  foreach iterm $iterms { if {[[[$iterm getInst] getMaster] isBlock]} { set macro_load 1 } }
  set cell [expr {$macro_load ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name channel_feed_$count -net_name channel_feed_net_$count
  set feed_inst ""
  foreach candidate [[[lindex $iterms 0] getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set feed_inst [$candidate getInst] }
  }
  if {$feed_inst eq "" || ![string match sg13g2_buf* [[$feed_inst getMaster] getName]]} {
    error "resize: no feed buffer on [[[lindex $iterms 0] getNet] getName]"
  }
  $spine_group addInst $feed_inst
  incr count
}
puts "resize: $count channel feed buffers on $fed_nets nets with loads in two or more channels"
dict for {channel used} $stack { puts "resize: $channel takes $used feeds" }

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
