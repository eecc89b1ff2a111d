/* A two-port macro for the test of gate_table_clocks.py, in the SRAM views' Liberty form */
library (test_macro){
    cell (test_table_2x4){
        area : 100;
        bus(din0){
            bus_type : data;
            direction  : input;
            pin(din0[3:0]){
            }
        }
        bus(dout0){
            bus_type : data;
            direction  : output;
            pin(dout0[3:0]){
            }
        }
        pin(csb0){
            direction  : input;
        }
        pin(web0){
            direction  : input;
        }
        pin(clk0){
            clock             : true;
            direction  : input;
        }
        bus(dout1){
            bus_type : data;
            direction  : output;
            pin(dout1[3:0]){
            }
        }
        pin(csb1){
            direction  : input;
        }
        pin(clk1){
            clock             : true;
            direction  : input;
        }
    }
}
