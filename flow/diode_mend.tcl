# Antenna diodes parted from their macro pins by a routed repair
#
# A repair round that buffers a macro net moves some of its pins or driven cells to a new net and
# can leave their diodes (flow/macro_diodes.tcl) on the old one. mend_macro_diodes gives each pin
# or gate without a diode on its net within the reach one of its own; the caller legalises and
# routes. It uses macro_diodes.tcl's procs and settings. (The distance below is the one that
# check_macro_diodes computes; it is written out here so that macro_diodes.tcl, an input of the
# global-route stage, stays as it is.)

source $::env(FLOW_SRC)/macro_diodes.tcl

# Manhattan distance in microns from a diode instance's centre to a point
proc diode_mend_distance {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
}

# A pin or gate without a diode on its net within the reach takes first a diode within the reach
# that serves no pin or gate of its own net (one that a repair left on the old net when it moved
# the pins to a new one), and a new diode only where there is none. The diodes that were already
# placed and not fixed are locked while the caller legalises, so that only the new ones move;
# unlock_macro_diodes sets them PLACED again.
proc mend_macro_diodes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL" || $master eq ""} { error "diode_mend: no master $::macro_diode_master" }
  set targets [macro_diode_targets $block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_diode_master} { lappend diodes $inst }
  }
  # Diodes that serve a target of their own net
  set serving {}
  set unmet {}
  foreach target $targets {
    lassign $target kind net iterm x y
    set met 0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] ne $::macro_diode_master} continue
      if {[diode_mend_distance $inst $x $y] <= $::macro_diode_reach} {
        dict set serving [$inst getName] 1
        set met 1
      }
    }
    if {!$met} { lappend unmet $target }
  }
  set free {}
  foreach inst $diodes {
    if {![dict exists $serving [$inst getName]]} { lappend free $inst }
  }
  set moved 0
  set added 0
  set index 0
  foreach target $unmet {
    lassign $target kind net iterm x y
    set best ""
    set best_distance ""
    foreach inst $free {
      set d [diode_mend_distance $inst $x $y]
      if {$d <= $::macro_diode_reach && ($best eq "" || $d < $best_distance)} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best ne ""} {
      set pin [$best findITerm A]
      $pin disconnect
      $pin connect $net
      set free [lsearch -all -inline -not -exact $free $best]
      incr moved
      continue
    }
    if {$kind eq "input"} {
      lassign [macro_diode_outside [$iterm getInst] $x $y] x y
    }
    while {[$block findInst "macro_diode_mend_$index"] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master "macro_diode_mend_$index"]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
  }
  foreach inst $diodes {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  puts "diode_mend: [llength $unmet] macro pins and gates without a diode within [format %.1f $::macro_diode_reach] um,\
 $moved given a diode that served no pin of its own net, $added new diodes ([llength $free] such diodes left)"
  return [expr {$moved + $added}]
}

# The diodes that mend_macro_diodes locked become PLACED again
proc unlock_macro_diodes {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_diode_master && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
