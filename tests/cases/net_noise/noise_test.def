VERSION 5.8 ;
DESIGN noise_test ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_rb sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - u_f sg13g2_dfrbpq_1 + PLACED ( 5000 0 ) N ;
    - u_a sg13g2_dfrbpq_1 + PLACED ( 20000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - rst_n ( PIN rst_n ) ( u_rb A ) + USE SIGNAL ;
    - r ( u_rb X ) ( u_f RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 0 50000 ) ;
    - d ( u_a Q ) ( u_f D ) + USE SIGNAL
      + ROUTED Metal2 ( 420 0 ) ( 420 50000 ) ;
END NETS
END DESIGN
