# Seven metals with the kit's resistances in ohms a square or a cut.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 4000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  RESISTANCE RPERSQ 1.268 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  RESISTANCE 17.2 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  RESISTANCE RPERSQ 0.832 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  RESISTANCE 17.2 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  RESISTANCE RPERSQ 0.654 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  RESISTANCE 17.2 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  RESISTANCE RPERSQ 0.487 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  RESISTANCE 11.8 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  RESISTANCE RPERSQ 0.463 ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
  RESISTANCE 11.8 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  RESISTANCE RPERSQ 0.38 ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  RESISTANCE 8.2 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
  RESISTANCE RPERSQ 0.401 ;
END M7

END LIBRARY
