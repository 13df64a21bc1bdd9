VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- a ( u1 X ) ( u2 A )
  + USE SIGNAL
  + ROUTED Metal2 ( 1000 1000 ) ( * 90000 ) ;
- b ( u3 X ) ( u4 A )
  + ROUTED TopMetal1 ( 5000 5000 ) ( 5000 7000 ) ;
- c ( u5 X ) ( u6 A )
  + ROUTED Metal5 ( 5000 5000 ) TopVia1EWNS ;
END NETS
END DESIGN
