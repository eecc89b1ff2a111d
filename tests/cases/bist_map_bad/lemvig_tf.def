# Cut from the top's final DEF (layout 10_finish): the header and the
# table and partition components, with u_pt_table2.u_sram taken out. The BIST
# map must refuse it, because one table macro has no placement.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemvig_tf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5195240 1039040 ) ;

COMPONENTS 11 ;
    - u_pt_table0.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 685860 65140 ) FS ;
    - u_pt_table1.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1959600 65140 ) FS ;
    - u_pt_table3.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 4507080 65140 ) FS ;
    - u_road_table0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 685860 557360 ) N ;
    - u_road_table1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1959600 557360 ) N ;
    - u_road_table2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3233340 557360 ) N ;
    - u_road_table3.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4507080 557360 ) N ;
    - u_sector0 lemvig_sector + FIXED ( 125120 65140 ) N ;
    - u_sector1 lemvig_sector + FIXED ( 1398860 65140 ) N ;
    - u_sector2 lemvig_sector + FIXED ( 2672600 65140 ) N ;
    - u_sector3 lemvig_sector + FIXED ( 3946340 65140 ) N ;
END COMPONENTS

END DESIGN
