# Hand-off views

source $::env(FLOW_SRC)/common.tcl

set odb $results/6_final.odb
set spef $results/6_final.spef
set out $flow_dir/views
if {[info exists ::env(VIEW_ODB)]} { set odb $::env(VIEW_ODB) }
if {[info exists ::env(VIEW_SPEF)]} { set spef $::env(VIEW_SPEF) }
if {[info exists ::env(VIEW_DIR)]} { set out $::env(VIEW_DIR) }
file mkdir $out

# Constraints of one mode, as the timer holds them
# The port budgets refer to the register nearest the mean clock arrival, which the SDC picks from
# the timing of the corners loaded, so all three are loaded with their own parasitics.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_db $odb
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
    set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
    read_liberty -corner $corner $cell_liberty/sg13g2_stdcell_${suffix}.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_${macro_suffix}.lib
    }
    read_spef -corner $corner [string map [list %CORNER% $corner] $::env(VIEW_SPEF_PATTERN)]
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $constraints/ellesmere_rect.sdc
  write_sdc -no_timestamp -digits 6 $out/ellesmere_rect_${mode}.sdc
  puts "views: $mode constraints done"
  exit
}

# Timing model of one corner
# Each corner's model is written in a session of its own, because with several corners loaded
# the fast model gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_db $odb
read_libraries $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# The models leave out the SDC's input driving cell: write_timing_model would count the clock
# port's driver into every arc, which makes hold at the chip look better than flat timing shows.
# The chip's own constraints give the drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints/ellesmere_rect.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ellesmere_rect_${corner} -cell_name ellesmere_rect \
  $out/ellesmere_rect_${corner}.lib
puts "views: $corner model done"

# Abstract and netlists, once
# Masters without a signal pin (fill) are left out of both netlists, as they have no function.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/ellesmere_rect.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/ellesmere_rect.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/ellesmere_rect.pg.v
  puts "views: abstract and netlists done"
}
