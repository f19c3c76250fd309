set "::so::activity(clk_core)" {2.25225e+09 0.499979}
set "::so::activity(rx_valid\[0\])" {4.5e+08 0.5}
set "::so::activity(g_lane\[0\].u_align.u_bank_gate.u_icg.CLK)" {2.25225e+09 0.499979}
set "::so::activity(g_lane\[0\].u_align.u_bank_gate.u_icg.ENA)" {1.4342e+07 0.25}
set "::so::activity(g_lane\[0\].u_align.u_bank_gate.u_icg.GCLK)" {5.63062e+08 0.125}
set "::so::activity(g_lane\[0\].u_align.u_bank_gate.u_icg.SE)" {0 0}
set "::so::activity(g_lane\[0\].u_check.count\[0\]\$_DFF_P_.QN)" {1.4342e+07 0.75}
set "::so::activity(_0004_.Y)" {1.4342e+07 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
