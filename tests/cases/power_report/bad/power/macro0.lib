library (tiny_sram_lib){
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    capacitive_load_unit(1, pF) ;
    cell(tiny_sram){
        pin(din0){
            direction  : input;
        }
        pin(csb0){
            direction  : input;
        }
        pin(web0){
            direction  : input;
        }
        pin(clk0){
            clock : true;
            direction  : input;
            internal_power(){
                when : "!csb0";
                rise_power(scalar){
                    values("1.0");
                }
                fall_power(scalar){
                    values("1.0");
                }
            }
            internal_power(){
                when : "csb0";
                rise_power(scalar){
                    values("1.0");
                }
                fall_power(scalar){
                    values("1.0");
                }
            }
        }
        pin(dout1){
            direction  : output;
        }
        pin(csb1){
            direction  : input;
        }
        pin(clk1){
            clock : true;
            direction  : input;
            internal_power(){
                rise_power(scalar){
                    values("1.0");
                }
                fall_power(scalar){
                    values("1.0");
                }
            }
        }
    }
}
