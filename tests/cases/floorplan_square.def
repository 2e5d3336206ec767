VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 41 ;
    - u_lb.u_ram0.u_macro fakeram_256x128 + FIRM ( 1080 100000 ) FN ;
    - u_lb.u_ram1.u_macro fakeram_256x128 + FIRM ( 40000 1104 ) FN ;
    - u_agg1.u_ram0.u_macro fakeram_256x128 + FIRM ( 100000 100000 ) FN ;
    - u_agg1.u_ram1.u_macro fakeram_256x128 + FIRM ( 146000 100000 ) N ;
    - u_agg2.u_ram0.u_macro fakeram_256x128 + FIRM ( 120000 1104 ) FN ;
    - u_agg2.u_ram1.u_macro fakeram_256x128 + FIRM ( 166000 1104 ) N ;
    - u_core.u_rf.entry_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 60000 50000 ) N ;
    - scan_end_0 INVx2_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - u_core.u_rf.entry_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 60540 50000 ) N ;
    - scan_end_1 INVx2_ASAP7_75t_R + PLACED ( 60540 60000 ) N ;
    - u_core.u_rf.entry_q[2] SDFHx1_ASAP7_75t_R + PLACED ( 61080 50000 ) N ;
    - scan_end_2 INVx2_ASAP7_75t_R + PLACED ( 61080 60000 ) N ;
    - u_core.u_rf.entry_q[3] SDFHx1_ASAP7_75t_R + PLACED ( 61620 50000 ) N ;
    - scan_end_3 INVx2_ASAP7_75t_R + PLACED ( 61620 60000 ) N ;
    - u_core.u_rf.entry_q[4] SDFHx1_ASAP7_75t_R + PLACED ( 62160 50000 ) N ;
    - scan_end_4 INVx2_ASAP7_75t_R + PLACED ( 62160 60000 ) N ;
    - u_core.u_rf.entry_q[5] SDFHx1_ASAP7_75t_R + PLACED ( 62700 50000 ) N ;
    - scan_end_5 INVx2_ASAP7_75t_R + PLACED ( 62700 60000 ) N ;
    - u_core.u_rf.entry_q[6] SDFHx1_ASAP7_75t_R + PLACED ( 63240 50000 ) N ;
    - scan_end_6 INVx2_ASAP7_75t_R + PLACED ( 63240 60000 ) N ;
    - u_core.u_rf.entry_q[7] SDFHx1_ASAP7_75t_R + PLACED ( 63780 50000 ) N ;
    - scan_end_7 INVx2_ASAP7_75t_R + PLACED ( 63780 60000 ) N ;
    - u_core.u_rf.entry_q[8] SDFHx1_ASAP7_75t_R + PLACED ( 64320 50000 ) N ;
    - scan_end_8 INVx2_ASAP7_75t_R + PLACED ( 64320 60000 ) N ;
    - u_core.u_rf.entry_q[9] SDFHx1_ASAP7_75t_R + PLACED ( 64860 50000 ) N ;
    - scan_end_9 INVx2_ASAP7_75t_R + PLACED ( 64860 60000 ) N ;
    - u_core.u_rf.entry_q[10] SDFHx1_ASAP7_75t_R + PLACED ( 65400 50000 ) N ;
    - scan_end_10 INVx2_ASAP7_75t_R + PLACED ( 65400 60000 ) N ;
    - u_core.u_rf.entry_q[11] SDFHx1_ASAP7_75t_R + PLACED ( 65940 50000 ) N ;
    - scan_end_11 INVx2_ASAP7_75t_R + PLACED ( 65940 60000 ) N ;
    - u_core.u_rf.entry_q[12] SDFHx1_ASAP7_75t_R + PLACED ( 66480 50000 ) N ;
    - scan_end_12 INVx2_ASAP7_75t_R + PLACED ( 66480 60000 ) N ;
    - u_core.u_rf.entry_q[13] SDFHx1_ASAP7_75t_R + PLACED ( 67020 50000 ) N ;
    - scan_end_13 INVx2_ASAP7_75t_R + PLACED ( 67020 60000 ) N ;
    - u_core.u_rf.entry_q[14] SDFHx1_ASAP7_75t_R + PLACED ( 67560 50000 ) N ;
    - scan_end_14 INVx2_ASAP7_75t_R + PLACED ( 67560 60000 ) N ;
    - u_core.u_rf.entry_q[15] SDFHx1_ASAP7_75t_R + PLACED ( 68100 50000 ) N ;
    - u_core.u_rf.entry_q[16] SDFHx1_ASAP7_75t_R + PLACED ( 68640 50000 ) N ;
    - u_core.u_rf.entry_q[17] SDFHx1_ASAP7_75t_R + PLACED ( 69180 50000 ) N ;
    - u_core.u_rf.entry_q[18] SDFHx1_ASAP7_75t_R + PLACED ( 69720 50000 ) N ;
    - scan_end_15 BUFx2_ASAP7_75t_R + PLACED ( 68100 60000 ) N ;
END COMPONENTS
PINS 35 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 20000 199930 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 21000 199930 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 22000 199930 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 23000 199930 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 24000 199930 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 25000 199930 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 26000 199930 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 27000 199930 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 28000 199930 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 29000 199930 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 30000 199930 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 31000 199930 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 32000 199930 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 33000 199930 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 34000 199930 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 35000 199930 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 36000 199930 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 37000 199930 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 38000 199930 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 39000 199930 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 40000 199930 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 41000 199930 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 42000 199930 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 43000 199930 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 44000 199930 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 45000 199930 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 46000 199930 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 47000 199930 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 48000 199930 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 49000 199930 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 50000 199930 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 51000 199930 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 120000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 20000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 100000 199930 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 4000 ) ( 198920 4000 )
      NEW M9 1600 + SHAPE STRIPE ( 4000 1080 ) ( 4000 198920 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 7200 ) ( 198920 7200 )
      NEW M9 1600 + SHAPE STRIPE ( 7200 1080 ) ( 7200 198920 ) ;
END SPECIALNETS
NETS 51 ;
    - n_si_0 ( PIN scan_in[0] ) ( u_core.u_rf.entry_q[0] SI ) + USE SIGNAL ;
    - n_end_0 ( u_core.u_rf.entry_q[0] QN ) ( scan_end_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_end_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - n_si_1 ( PIN scan_in[1] ) ( u_core.u_rf.entry_q[1] SI ) + USE SIGNAL ;
    - n_end_1 ( u_core.u_rf.entry_q[1] QN ) ( scan_end_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_end_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - n_si_2 ( PIN scan_in[2] ) ( u_core.u_rf.entry_q[2] SI ) + USE SIGNAL ;
    - n_end_2 ( u_core.u_rf.entry_q[2] QN ) ( scan_end_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_end_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - n_si_3 ( PIN scan_in[3] ) ( u_core.u_rf.entry_q[3] SI ) + USE SIGNAL ;
    - n_end_3 ( u_core.u_rf.entry_q[3] QN ) ( scan_end_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_end_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - n_si_4 ( PIN scan_in[4] ) ( u_core.u_rf.entry_q[4] SI ) + USE SIGNAL ;
    - n_end_4 ( u_core.u_rf.entry_q[4] QN ) ( scan_end_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_end_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - n_si_5 ( PIN scan_in[5] ) ( u_core.u_rf.entry_q[5] SI ) + USE SIGNAL ;
    - n_end_5 ( u_core.u_rf.entry_q[5] QN ) ( scan_end_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_end_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - n_si_6 ( PIN scan_in[6] ) ( u_core.u_rf.entry_q[6] SI ) + USE SIGNAL ;
    - n_end_6 ( u_core.u_rf.entry_q[6] QN ) ( scan_end_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_end_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - n_si_7 ( PIN scan_in[7] ) ( u_core.u_rf.entry_q[7] SI ) + USE SIGNAL ;
    - n_end_7 ( u_core.u_rf.entry_q[7] QN ) ( scan_end_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_end_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - n_si_8 ( PIN scan_in[8] ) ( u_core.u_rf.entry_q[8] SI ) + USE SIGNAL ;
    - n_end_8 ( u_core.u_rf.entry_q[8] QN ) ( scan_end_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_end_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - n_si_9 ( PIN scan_in[9] ) ( u_core.u_rf.entry_q[9] SI ) + USE SIGNAL ;
    - n_end_9 ( u_core.u_rf.entry_q[9] QN ) ( scan_end_9 A ) + USE SIGNAL ;
    - scan_out[9] ( scan_end_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - n_si_10 ( PIN scan_in[10] ) ( u_core.u_rf.entry_q[10] SI ) + USE SIGNAL ;
    - n_end_10 ( u_core.u_rf.entry_q[10] QN ) ( scan_end_10 A ) + USE SIGNAL ;
    - scan_out[10] ( scan_end_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - n_si_11 ( PIN scan_in[11] ) ( u_core.u_rf.entry_q[11] SI ) + USE SIGNAL ;
    - n_end_11 ( u_core.u_rf.entry_q[11] QN ) ( scan_end_11 A ) + USE SIGNAL ;
    - scan_out[11] ( scan_end_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - n_si_12 ( PIN scan_in[12] ) ( u_core.u_rf.entry_q[12] SI ) + USE SIGNAL ;
    - n_end_12 ( u_core.u_rf.entry_q[12] QN ) ( scan_end_12 A ) + USE SIGNAL ;
    - scan_out[12] ( scan_end_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - n_si_13 ( PIN scan_in[13] ) ( u_core.u_rf.entry_q[13] SI ) + USE SIGNAL ;
    - n_end_13 ( u_core.u_rf.entry_q[13] QN ) ( scan_end_13 A ) + USE SIGNAL ;
    - scan_out[13] ( scan_end_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - n_si_14 ( PIN scan_in[14] ) ( u_core.u_rf.entry_q[14] SI ) + USE SIGNAL ;
    - n_end_14 ( u_core.u_rf.entry_q[14] QN ) ( scan_end_14 A ) + USE SIGNAL ;
    - scan_out[14] ( scan_end_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - n_si_15 ( PIN scan_in[15] ) ( u_core.u_rf.entry_q[15] SI ) + USE SIGNAL ;
    - n_si_16 ( u_core.u_rf.entry_q[15] QN ) ( u_core.u_rf.entry_q[16] SI ) + USE SIGNAL ;
    - n_si_17 ( u_core.u_rf.entry_q[16] QN ) ( u_core.u_rf.entry_q[17] SI ) + USE SIGNAL ;
    - n_si_18 ( u_core.u_rf.entry_q[17] QN ) ( u_core.u_rf.entry_q[18] SI ) + USE SIGNAL ;
    - n_end_15 ( u_core.u_rf.entry_q[18] QN ) ( scan_end_15 A ) + USE SIGNAL ;
    - scan_out[15] ( scan_end_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
