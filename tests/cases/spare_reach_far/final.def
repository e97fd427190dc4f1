VERSION 5.8 ;
DESIGN retimer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 270 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - spare_0_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_0_1 INVx1_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
END COMPONENTS
END DESIGN
