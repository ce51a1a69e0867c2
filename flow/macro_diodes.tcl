# Antenna diodes at the memories' pins
#
# The memories' LEF abstracts give each input pin a gate area but not the metal inside the macro,
# and the router's antenna check counts a driver's diffusion on every layer, also where only a
# higher metal joins it. In the GDS, with the macros' own metal and gates, a net into a macro
# input can so break the technology's cumulative ratio of 200 while check_antennas passes, and a
# gate driven by a macro output can see the lower metals before the macro's driver joins them.
# So every macro input pin gets an sg13g2_antennanp of its own in the rows just outside the macro
# edge that holds the pin, and every standard-cell input driven by a macro output gets one beside
# its cell, before global routing, so that the router joins each diode to the pin on the lowest
# metal.

set macro_diode_master sg13g2_antennanp
# Distance from a diode's centre to its pin's centre (macro pin) or cell's centre (driven gate)
# beyond which the stage fails: a diode further away may join its pin only on a higher metal.
set macro_diode_reach 50.0

# The macro pins and driven gates that need a diode, as {kind net iterm x y} in microns, where
# x y is the pin's centre (macro input) or the driven cell's centre (gate on a macro output).
proc macro_diode_targets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set direction [$mterm getIoType]
      if {$direction eq "INPUT"} {
        set box [$iterm getBBox]
        lappend targets [list input $net $iterm \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      } elseif {$direction eq "OUTPUT"} {
        set seen {}
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[[$sink_inst getMaster] isBlock]} continue
          if {![$sink isInputSignal]} continue
          if {[[$sink_inst getMaster] getName] eq $::macro_diode_master} continue
          if {[lsearch -exact $seen [$sink_inst getName]] >= 0} continue
          lappend seen [$sink_inst getName]
          set box [$sink_inst getBBox]
          lappend targets [list gate $net $sink \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
    }
  }
  return $targets
}

# A point just outside the macro edge nearest to (x, y), clear of the row cut's halo
proc macro_diode_outside {inst x y} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set gap 5.0
  set sides [list [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] \
                  [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]] \
                  [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] \
                  [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y]]
  set nearest [lindex [lsort -real -index 0 $sides] 0]
  return [lrange $nearest 1 2]
}

# Row levels beside a macro's bottom or top edge, nearest first, as lists of row segments
proc macro_diode_levels {block inst side count} {
  set box [$inst getBBox]
  set levels {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {$side eq "bottom" && [$rbox yMax] > [$box yMin]} continue
    if {$side eq "top" && [$rbox yMin] < [$box yMax]} continue
    dict lappend levels [$rbox yMin] $row
  }
  set order [lsort -integer -decreasing [dict keys $levels]]
  if {$side eq "top"} { set order [lsort -integer -increasing [dict keys $levels]] }
  set result {}
  foreach y [lrange $order 0 [expr {$count - 1}]] {
    lappend result [dict get $levels $y]
  }
  return $result
}

# Creates the diodes. A macro input's diode takes a site in one of the four rows nearest the
# macro edge that holds the pin, within 2.9 um of the pin's x, on the first row with room, and is
# fixed there for the rest of the flow, so that the legalisers move the other cells instead and the
# router joins the diode to the pin on the lowest metals. A pin with no such site, and a driven
# cell's diode, go to their targets and are legalised. detailed_placement follows in the caller.
proc place_macro_diodes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL" || $master eq ""} { error "macro_diodes: no master $::macro_diode_master" }
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  set inputs 0
  set fixed 0
  set gates 0
  # Input targets of each macro in the order of their x, so that neighbours fill a row in turn
  set targets [macro_diode_targets $block]
  set inputs_by_x [lsort -real -index 3 [lsearch -all -inline -index 0 $targets input]]
  set occupied {}
  foreach target [concat $inputs_by_x [lsearch -all -inline -index 0 $targets gate]] {
    lassign $target kind net iterm x y
    set inst [odb::dbInst_create $block $master "macro_diode_$count"]
    [$inst findITerm A] connect $net
    incr count
    if {$kind eq "gate"} {
      $inst setLocation [expr {round($x * $dbu - $width / 2.0)}] [expr {round($y * $dbu - $height / 2.0)}]
      $inst setPlacementStatus PLACED
      incr gates
      continue
    }
    incr inputs
    set macro [$iterm getInst]
    set mbox [$macro getBBox]
    set side [expr {$y * $dbu - [$mbox yMin] < [$mbox yMax] - $y * $dbu ? "bottom" : "top"}]
    set slot ""
    foreach level [macro_diode_levels $block $macro $side 4] {
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        foreach row $level {
          set rbox [$row getBBox]
          set site [[$row getSite] getWidth]
          set origin [lindex [$row getOrigin] 0]
          set left [expr {$origin + round(($x * $dbu - $width / 2.0 - $origin) / double($site)) * $site + $shift * $site}]
          if {$left < [$rbox xMin] || $left + $width > [$rbox xMax]} continue
          set key [$rbox yMin]
          set clear 1
          set spans {}
          if {[dict exists $occupied $key]} { set spans [dict get $occupied $key] }
          foreach span $spans {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clear 0; break }
          }
          if {!$clear} continue
          set slot [list $left [$rbox yMin] [$row getOrient]]
          dict lappend occupied $key [list $left [expr {$left + $width}]]
          break
        }
        if {$slot ne ""} break
      }
      if {$slot ne ""} break
    }
    if {$slot eq ""} {
      lassign [macro_diode_outside $macro $x $y] x y
      $inst setLocation [expr {round($x * $dbu - $width / 2.0)}] [expr {round($y * $dbu - $height / 2.0)}]
      $inst setPlacementStatus PLACED
      continue
    }
    lassign $slot left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "macro_diodes: $count diodes placed, $inputs at macro inputs ($fixed fixed in the rows beside\
 their pins) and $gates at gates driven by macro outputs"
  return $count
}

# Every macro input pin and every gate driven by a macro output must have a diode on its net
# within the reach; returns the number that do not, and writes each one to the report
proc check_macro_diodes {block report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set out [open $report_file w]
  set missing 0
  set worst 0.0
  set total 0
  foreach target [macro_diode_targets $block] {
    lassign $target kind net iterm x y
    incr total
    set nearest ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] ne $::macro_diode_master} continue
      set box [$inst getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$nearest eq "" || $nearest > $::macro_diode_reach} {
      incr missing
      puts $out [format "%s %s net %s: %s" $kind $pin_name [$net getName] \
        [expr {$nearest eq "" ? "no diode on the net" : [format "nearest diode %.1f um" $nearest]}]]
    } elseif {$nearest > $worst} {
      set worst $nearest
    }
  }
  set summary [format "macro_diodes: %d pins and gates, %d without a diode within %.1f um, worst of the rest %.1f um" \
    $total $missing $::macro_diode_reach $worst]
  puts $out $summary
  close $out
  puts $summary
  return $missing
}
