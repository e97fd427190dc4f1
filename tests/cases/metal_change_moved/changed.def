VERSION 5.8 ;
DESIGN retimer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
COMPONENTS 2 ;
    - tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - bit ( tie_high H ) + USE SIGNAL
      + ROUTED M2 ( 1134 135 ) ( 2000 * )
      NEW M1 ( 1134 135 ) VIA12 ;
END NETS
END DESIGN
