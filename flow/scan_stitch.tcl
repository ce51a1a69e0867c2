# Scan stitching by location

source $::env(FLOW_SRC)/common.tcl

open_stage $results/4_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 550

# Registers by clock domain
set domains [dict create]
foreach inst [scan_flops $block] {
  dict lappend domains [clock_root $inst] $inst
}
foreach domain [dict keys $domains] {
  if {$domain ni {clk s_axil_aclk}} {
    error "scan_stitch: [llength [dict get $domains $domain]] scan registers on clock '$domain'"
  }
}

# Location of a register in a serpentine order over bands 50 um tall
proc serpentine_key {inst dbu} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / (50.0 * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

set chains {}
foreach domain {clk s_axil_aclk} {
  if {![dict exists $domains $domain]} continue
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [list {*}[serpentine_key $inst $dbu] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set count [llength $ordered]
  set chain_count [expr {($count + $chain_limit - 1) / $chain_limit}]
  puts "scan_stitch: $domain has $count registers in $chain_count chains"
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    # Never end a chain on a synchronizer's first stage
    set tail [lindex $members end]
    if {[synchronizer_input $tail $domain]} {
      for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
        set candidate [lindex $members $position]
        if {![synchronizer_input $candidate $domain]} {
          set members [lreplace $members $position $position]
          lappend members $candidate
          break
        }
      }
    }
    lappend chains [list $domain $members]
  }
}

set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {[llength $chains] > $ports} {
  error "scan_stitch: [llength $chains] chains need more than the $ports scan ports"
}
if {[llength $chains] < $ports} {
  puts "scan_stitch: warning, [llength $chains] chains for $ports scan ports, the rest stay tied"
}

# Connect each chain from scan_in to scan_out
set record [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $input connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  $output connect $net
  puts $record "chain $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  incr index
}
close $record
puts "scan_stitch: [llength $chains] chains"

# Scan ports now have paths
source $constraints/scan.sdc
write_db $results/4_2_scan.odb
puts "scan_stitch: done"
