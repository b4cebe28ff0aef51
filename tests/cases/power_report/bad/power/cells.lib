library ("tiny_cells") {
    voltage_unit : "1V";
    capacitive_load_unit (1.0000000000, "pf");
    cell ("sky130_fd_sc_hd__a22o_1") {
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("B2") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(B1&B2) | (A1&A2)";
        }
    }
    cell ("sky130_fd_sc_hd__buf_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkbuf_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__dfxtp_1") {
        ff ("IQ","IQ_N") {
            clocked_on : "CLK";
            next_state : "D";
        }
        pin ("CLK") {
            clock : "true";
            direction : "input";
        }
        pin ("D") {
            direction : "input";
        }
        pin ("Q") {
            direction : "output";
            function : "IQ";
        }
    }
    cell ("sky130_fd_sc_hd__diode_2") {
        pin ("DIODE") {
            direction : "input";
        }
    }
    cell ("sky130_fd_sc_hd__inv_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A)";
        }
    }
    cell ("sky130_fd_sc_hd__mux2_1") {
        pin ("A0") {
            direction : "input";
        }
        pin ("A1") {
            direction : "input";
        }
        pin ("S") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A0&!S) | (A1&S)";
        }
    }
    cell ("sky130_fd_sc_hd__sdlclkp_4") {
        clock_gating_integrated_cell : "latch_posedge_precontrol";
        statetable ("CLK GATE SCE","M0") {
            table : "L L L : - : L";
        }
        pin ("CLK") {
            clock : "true";
            direction : "input";
        }
        pin ("GATE") {
            direction : "input";
        }
        pin ("GCLK") {
            direction : "output";
        }
        pin ("M0") {
            direction : "internal";
        }
        pin ("SCE") {
            direction : "input";
        }
    }
}
