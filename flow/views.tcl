# Hand-off views: abstract LEF, and the Liberty timing model of one corner
# Each corner's model is written in a session of its own, because with several corners loaded
# the fast model gets the slow corner's clock-to-output.

source $::env(FLOW_SRC)/common.tcl

set corner $::env(VIEW_CORNER)
read_db $results/6_final.odb
read_libraries $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $constraints/ellesmere_rect.sdc
set_propagated_clock [all_clocks]
file mkdir $flow_dir/views
# The flow's extraction writes the tck port net with an empty *CONN section, which OpenSTA does not
# parse (run route-3); such nets are left out of the copy that the views read, and keep no
# parasitics.
set source [open $results/6_final.spef]
set copy [open $flow_dir/views/6_final_views.spef w]
set held {}
set dropped {}
while {[gets $source line] >= 0} {
  if {[string match "*D_NET *" $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held]} {
    lappend held $line
    if {[string match "*CONN*" $line]} continue
    if {[string match "*CAP*" $line] && [string match "*CONN*" [lindex $held end-1]]} {
      lappend dropped [lindex [lindex $held 0] 1]
      while {[gets $source line] >= 0 && ![string match "*END*" $line]} {}
      set held {}
      continue
    }
    puts $copy [join $held \n]
    set held {}
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "views: nets without connections left out of the SPEF: [join $dropped {, }]"
read_spef $flow_dir/views/6_final_views.spef

write_timing_model -library_name ellesmere_rect_${corner} -cell_name ellesmere_rect \
  $flow_dir/views/ellesmere_rect_${corner}.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/ellesmere_rect.lef
}
puts "views: $corner done"
