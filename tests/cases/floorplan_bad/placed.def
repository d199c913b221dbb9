VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 118650 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_a fakeram_256x64 + FIXED ( 1080 76920 ) N ;
    - bank_b fakeram_256x64 + FIXED ( 1080 34920 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 1080 ) FS ;
    - scan_q SDFHx1_ASAP7_75t_L + PLACED ( 18360 40000 ) N ;
    - slow_inv INVx1_ASAP7_75t_SL + PLACED ( 50004 1080 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 32000 120000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 64 ) + PLACED ( 33000 0 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 60000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( plain_q CLK ) ( scan_q CLK ) ;
    - scan_en ( PIN scan_en ) ( scan_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_q SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( slow_inv Y ) ;
    - d_in ( PIN d_in ) ( plain_q D ) ( scan_q D ) ( slow_inv A ) ;
END NETS
END DESIGN
