/* Cells for the test of gate_table_clocks.py, in the kit's Liberty forms */
library ("test_cells") {
    time_unit : "1ns";
    cell ("sky130_fd_sc_hd__conb_1") {
        area : 3.75;
        pin ("HI") {
            direction : "output";
            function : "1";
        }
        pin ("LO") {
            direction : "output";
            function : "0";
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
    cell ("sky130_fd_sc_hd__inv_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A)";
        }
    }
    cell ("sky130_fd_sc_hd__nand2_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("B") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A) | (!B)";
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
    cell ("sky130_fd_sc_hd__sdlclkp_4") {
        clock_gating_integrated_cell : "latch_posedge_precontrol";
        pin ("CLK") {
            clock_gate_clock_pin : "true";
            clock : "true";
            direction : "input";
        }
        pin ("GATE") {
            clock_gate_enable_pin : "true";
            direction : "input";
        }
        pin ("GCLK") {
            clock_gate_out_pin : "true";
            direction : "output";
            state_function : "(CLK*M0)";
        }
        pin ("M0") {
            direction : "internal";
        }
        pin ("SCE") {
            clock_gate_test_pin : "true";
            direction : "input";
        }
        statetable ("CLK GATE SCE","M0") {
            table : "L L L : - : L, \
                     L - H : - : H";
        }
    }
}
