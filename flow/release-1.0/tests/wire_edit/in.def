VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 A ) ( u2 A ) + USE CLOCK
      + ROUTED M6 ( 1000 2000 ) ( 5000 * )
      NEW M5 ( 5000 2000 ) ( * 1000 )
      NEW M4 ( 1000 1000 ) ( 9000 * ) ;
    - b ( u3 A ) ( u4 A )
      + ROUTED M4 ( 1000 1000 ) ( 9000 * ) ;
END NETS
END DESIGN
