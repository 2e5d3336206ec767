VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 140000 ) ;
COMPONENTS 8 ;
    - u_lb.u_ram0.u_macro fakeram_256x128 + FIRM ( 1080 54920 ) FN ;
    - u_lb.u_ram1.u_macro fakeram_256x128 + FIRM ( 37800 1080 ) FN ;
    - u_agg1.u_ram0.u_macro fakeram_256x128 + FIRM ( 214380 54920 ) FN ;
    - u_agg1.u_ram1.u_macro fakeram_256x128 + FIRM ( 261200 54920 ) N ;
    - u_agg2.u_ram0.u_macro fakeram_256x128 + FIRM ( 131040 1080 ) FN ;
    - u_agg2.u_ram1.u_macro fakeram_256x128 + FIRM ( 177860 1080 ) N ;
    - u_in.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - scan_end_0 BUFx2_ASAP7_75t_R + PLACED ( 60500 21000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 140000 139930 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 60000 139930 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 61000 139930 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 4000 ) ( 278920 4000 )
      NEW M9 1600 + SHAPE STRIPE ( 4000 1080 ) ( 4000 138920 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 7200 ) ( 278920 7200 )
      NEW M9 1600 + SHAPE STRIPE ( 7200 1080 ) ( 7200 138920 ) ;
END SPECIALNETS
NETS 4 ;
    - in_valid ( PIN in_valid ) ( u_in.valid_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in.valid_q SI ) + USE SIGNAL ;
    - u_in.valid_q_n ( u_in.valid_q QN ) ( scan_end_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_end_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
