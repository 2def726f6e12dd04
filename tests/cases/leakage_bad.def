VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leakage_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- inverter INVx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
- gate NAND2xp5_ASAP7_75t_R + PLACED ( 324 0 ) N ;
- decap DECAPx2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
END COMPONENTS
END DESIGN
