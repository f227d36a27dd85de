# A two-layer technology for the held_def.py test, written for it.
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
MACRO BUF
  SIZE 0.216 BY 0.27 ;
END BUF
END LIBRARY
