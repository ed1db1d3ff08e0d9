VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rle_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_KEEPOUT asap7sc7p5t 1080 70200 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_TOP asap7sc7p5t 1080 98650 FS DO 2757 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_window_ram_w0_l0.u_macro fakeram7_128x64 + FIXED ( 30024 3000 ) FN ;
    - u_window_ram_w1_l0.u_macro fakeram7_128x64 + FIXED ( 56744 3000 ) N ;
    - u_window_ram_w0_l1.u_macro fakeram7_128x64 + FIXED ( 30024 27000 ) N ;
    - u_window_ram_w1_l1.u_macro fakeram7_128x64 + FIXED ( 56744 27000 ) N ;
    - u_window_ram_w0_l2.u_macro fakeram7_128x64 + FIXED ( 30024 51000 ) FN ;
    - u_window_ram_w1_l2.u_macro fakeram7_128x64 + FIXED ( 56744 51000 ) N ;
    - u_window_ram_w0_l3.u_macro fakeram7_128x64 + FIXED ( 30024 75000 ) FN ;
    - u_window_ram_w1_l3.u_macro fakeram7_128x64 + FIXED ( 56744 75000 ) N ;
    - u_gap_ram_0 fakeregfile_64x64 + FIXED ( 150012 38664 ) FN ;
    - u_gap_ram_1 fakeregfile_64x64 + FIXED ( 170016 38664 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 5022 1080 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 11610 1080 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 13176 1080 ) FS ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 14742 1080 ) FS ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 100008 1080 ) FS ;
END COMPONENTS
PINS 9 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20016 12 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 199988 80016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40008 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 12 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42024 12 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 62016 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80016 12 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + PLACED ( 20000 99200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + PLACED ( 40000 99200 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 150000 66667 ) ( 200000 100000 ) ;
    - LAYER M2 RECT ( 150000 66667 ) ( 200000 100000 ) ;
    - LAYER M4 RECT ( 150000 66667 ) ( 200000 100000 ) ;
    - PLACEMENT + SOFT RECT ( 150000 66667 ) ( 200000 100000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) ;
    - scan_link_0 ( u_flop_0 QN ) ( u_flop_1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop_1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop_2 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_flop_2 QN ) ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( u_flop_1 SE ) ( u_flop_2 SE ) ( u_flop_3 SE ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_far A ) ;
    - m_axis_tlast ( PIN m_axis_tlast ) ( u_far Y ) ;
END NETS
END DESIGN
