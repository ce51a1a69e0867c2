# Power grid

source $::env(FLOW_SRC)/common.tcl

read_db $results/2_floorplan.odb

# Supply connections, the macros' own pins too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are 6 um wide, which carries 54 mA at 60% of the LEF's 15 mA/um, against
# 22 mA at a tap.
set top_straps {-layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 90.0 -offset 20.0}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core {*}$top_straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Row straps
# The Metal5 straps spread the taps' current across the TopMetal1 straps. They form a grid of
# their own, because in the core grid pdngen takes the rails beside a strap parallel to them
# for channels that it cannot repair (PDN-0179). The 2 um straps lie over rails, in pairs
# 20 rows apart, and each carries 2.4 mA at 60% of the LEF's 2 mA/um. The grid repeats the
# TopMetal1 straps because a connect needs both of its layers in one grid; pdngen merges the
# equal shapes.
define_pdn_grid -name rows -voltage_domains CORE
add_pdn_stripe -grid rows -layer Metal5 -width 2.0 -spacing 1.78 -pitch 75.6 -offset 6.56
add_pdn_stripe -grid rows {*}$top_straps
add_pdn_connect -grid rows -layers {Metal5 TopMetal1}

# Macro grid
# Metal5 stripes cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 4.0 -spacing 4.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/3_pdn.odb
puts "pdn: done"
