VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
COMPONENTS 2 ;
    - u_legal INVx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_intruder INVx1_ASAP7_75t_R + PLACED ( 150000 90000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 90 + SHAPE FOLLOWPIN ( 0 95000 ) ( 160000 95000 )
      NEW M5 120 + SHAPE STRIPE ( 150000 0 ) ( 150000 100000 ) ;
END SPECIALNETS
NETS 3 ;
    - n_legal ( u_legal A )
      + ROUTED M2 ( 5000 10000 ) ( 20000 10000 ) ;
    - n_over ( u_intruder A )
      + ROUTED M5 ( 140000 50000 ) ( 140000 99000 )
      NEW M6 ( 130000 95000 ) ( 159000 95000 ) ;
    - n_under ( u_intruder Y )
      + ROUTED M3 ( 100000 90000 ) ( 155000 90000 ) ;
END NETS
END DESIGN
