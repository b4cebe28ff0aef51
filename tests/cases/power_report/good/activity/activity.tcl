set "::so::activity(clk)" {1.5361e+08 0.5}
set "::so::activity(d)" {1e+06 0.5}
set "::so::activity(en)" {2e+06 0.25}
set "::so::activity(sel)" {1e+06 0.6}
set "::so::activity(y)" {5e+05 0.5}
set "::so::activity(ANTENNA_1.DIODE)" {2e+06 0.25}
set "::so::activity(_10_.A0)" {1e+06 0.5}
set "::so::activity(_10_.A1)" {1e+06 0.5}
set "::so::activity(_10_.S)" {2e+06 0.25}
set "::so::activity(_10_.X)" {1e+06 0.5}
set "::so::activity(_11_.A1)" {2e+06 0.75}
set "::so::activity(_11_.A2)" {5e+05 0.5}
set "::so::activity(_11_.B1)" {2e+06 0.25}
set "::so::activity(_11_.B2)" {1e+06 0.5}
set "::so::activity(_11_.X)" {5e+05 0.5}
set "::so::activity(_12_.A)" {2e+06 0.25}
set "::so::activity(_12_.Y)" {2e+06 0.75}
set "::so::activity(_13_.A)" {5e+05 0.5}
set "::so::activity(_13_.Y)" {5e+05 0.5}
set "::so::activity(_14_.A)" {2e+06 0.25}
set "::so::activity(_14_.Y)" {2e+06 0.75}
set "::so::activity(clkbuf_0_clk.A)" {1.5361e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {1.5361e+08 0.5}
set "::so::activity(output1.A)" {5e+05 0.5}
set "::so::activity(output1.X)" {5e+05 0.5}
set "::so::activity(rebuffer1.A)" {2e+06 0.25}
set "::so::activity(rebuffer1.X)" {2e+06 0.25}
set "::so::activity(u_a.q\[0\]\$_DFFE_PP_.CLK)" {1.5361e+08 0.5}
set "::so::activity(u_a.q\[0\]\$_DFFE_PP_.D)" {1e+06 0.5}
set "::so::activity(u_a.q\[0\]\$_DFFE_PP_.Q)" {1e+06 0.5}
set "::so::activity(u_a.q\[1\]\$_DFFE_PP_.CLK)" {1.5361e+08 0.5}
set "::so::activity(u_a.q\[1\]\$_DFFE_PP_.D)" {5e+05 0.5}
set "::so::activity(u_a.q\[1\]\$_DFFE_PP_.Q)" {5e+05 0.5}
set "::so::activity(u_b.count\$_DFF_P_.CLK)" {9.2166e+07 0.5}
set "::so::activity(u_b.count\$_DFF_P_.D)" {5e+05 0.5}
set "::so::activity(u_b.count\$_DFF_P_.Q)" {5e+05 0.5}
set "::so::activity(u_b.u_gate.u_cell.CLK)" {1.5361e+08 0.5}
set "::so::activity(u_b.u_gate.u_cell.GATE)" {1e+06 0.6}
set "::so::activity(u_b.u_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_b.u_gate.u_cell.GCLK)" {9.2166e+07 0.3}
set "::so::activity(u_m.u_macro.clk0)" {1.5361e+08 0.5}
set "::so::activity(u_m.u_macro.clk1)" {1.5361e+08 0.5}
set "::so::activity(u_m.u_macro.csb0)" {2e+06 0.75}
set "::so::activity(u_m.u_macro.web0)" {2e+06 0.75}
set "::so::activity(u_m.u_macro.din0)" {1e+06 0.5}
set "::so::activity(u_m.u_macro.csb1)" {1e+06 0.6}
set "::so::activity(u_m.u_macro.dout1)" {8e+05 0.5}
set "::so::activity(u_m.rd_q\$_DFF_P_.CLK)" {1.5361e+08 0.5}
set "::so::activity(u_m.rd_q\$_DFF_P_.D)" {8e+05 0.5}
set "::so::activity(u_m.rd_q\$_DFF_P_.Q)" {8e+05 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
