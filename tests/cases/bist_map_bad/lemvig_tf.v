// Cut from the top's final netlist (layout 10_finish): the table macros
// and partitions, without their connections
module lemvig_tf ();

 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_pt_table0.u_sram ();
 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_pt_table1.u_sram ();
 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_pt_table2.u_sram ();
 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_pt_table3.u_sram ();
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_road_table0.u_sram ();
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_road_table1.u_sram ();
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_road_table2.u_sram ();
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_road_table3.u_sram ();
 lemvig_sector u_sector0 ();
 lemvig_sector u_sector1 ();
 lemvig_sector u_sector2 ();
 lemvig_sector u_sector3 ();

endmodule
