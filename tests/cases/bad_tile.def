VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbuf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180144 146880 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 3336 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 3336 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- bank_turned fakeram_256x128 + PLACED ( 20000 40000 ) W ;
- bank_upright fakeram_256x128 + PLACED ( 40000 60000 ) N ;
- stray_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 57240 59940 ) N ;
END COMPONENTS

PINS 2 ;
- wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 70020 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -120 ) ( 16 120 ) + PLACED ( 90016 146760 ) N ;
END PINS

NETS 2 ;
- wr_data[0] ( PIN wr_data[0] ) ;
- clk ( PIN clk ) ( stray_flop CLK ) ;
END NETS

END DESIGN
