set "::so::activity(clk)" {2.4e+08 0.5}
set "::so::activity(u_ram\[0\].u_macro.A_CLK)" {2.4e+08 0.5}
set "::so::activity(u_ram\[0\].u_macro.A_MEN)" {1e+07 0.9}
set "::so::activity(u_ram\[0\].u_macro.A_REN)" {1e+07 0.3}
set "::so::activity(u_ram\[0\].u_macro.A_WEN)" {1e+07 0.2}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
