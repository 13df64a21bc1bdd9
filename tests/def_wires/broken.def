VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- a ( u1 X ) ( u2 A )
  + ROUTED Metal2 ( 1000 abc ) ( * 90000 ) ;
END NETS
END DESIGN
