# ------------------------------------------------------------------
# stream_faults.def : design with an unknown cell, via and bare pin
# ------------------------------------------------------------------

# vias: 2
# rejects: no layout for cdde_no_layout (1 instances)
# rejects: 1 vias streamed, the database has 2
# rejects: pin scan_ghost has no text on its pin shape

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;

COMPONENTS 2 ;
    - u_inverter sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - u_blank cdde_no_layout + PLACED ( 9600 3780 ) N ;
END COMPONENTS

# scan_ghost has no port shape, as a pin that was never placed
PINS 2 ;
    - probe + NET probe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + FIXED ( 2400 300 ) N ;
    - scan_ghost + NET scan_ghost + DIRECTION INPUT + USE SIGNAL ;
END PINS

# via_ghost is defined neither here nor in any LEF
NETS 2 ;
    - probe ( PIN probe ) ( u_inverter A )
      + ROUTED Metal2 ( 2400 300 ) ( 2400 9000 ) Via1_YX
      NEW Metal2 ( 2400 9000 ) ( 8000 * ) via_ghost ;
    - scan_ghost ( PIN scan_ghost ) ;
END NETS

END DESIGN
