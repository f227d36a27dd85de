VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
GCELLGRID X 0 DO 5 STEP 400 ;
GCELLGRID Y 0 DO 5 STEP 400 ;
COMPONENTS 2 ;
    - u1 BUF + PLACED ( 0 0 ) N ;
    - u2 BUF + PLACED ( 1000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 500 ) ( 900 * ) VIA12
      NEW M1 ( 900 500 0 ) ( * 700 )
      NEW M2 ( 100 500 ) RECT ( -20 -9 0 9 ) ;
    - b ( u2 Y ) ( u1 A ) + USE SIGNAL ;
    - c ( u1 B ) ( u2 B ) + USE SIGNAL
      + ROUTED M2 ( 1100 100 ) ( 1900 * ) ;
END NETS
END DESIGN
