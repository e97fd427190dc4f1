VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retimer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 258660 172440 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 4780 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 216 86490 N DO 4780 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank\[0\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 61092 288 ) FN ;
    - bank\[1\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 89812 288 ) N ;
    - bank\[2\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 106532 288 ) FN ;
    - bank\[3\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 135252 288 ) N ;
    - bank\[4\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 151972 288 ) FN ;
    - bank\[5\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 190000 288 ) E ;
    - u_buffer.macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 73000 100000 ) FN ;
    - u_buffer.macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 101720 100000 ) N ;
    - u_buffer.macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 73000 142000 ) FN ;
    - u_buffer.macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 101720 142000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 216 270 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 129330 250 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 30000 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 220000 250 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 221000 250 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 222000 250 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 223000 250 ) N ;
    - out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 50000 ) N ;
    - in_tvalid + NET in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 20000 172190 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 129330 86220 ) ( 258660 172440 ) ;
END BLOCKAGES
END DESIGN
