VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prstx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_adder FAx9_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
