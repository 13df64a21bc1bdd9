VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- a ( u1 X ) ( u2 A )
  + USE SIGNAL
  + ROUTED Metal2 ( 1000 1000 ) ( * 40000 ) Via2_YX
    NEW Metal3 ( 1000 40000 ) ( 60000 * ) RECT ( -100 -100 100 100 )
    NEW Metal2 ( 2000 2000 ) ( 2000 3000 ) ;
- b ( u3 X ) ( u4 A )
  + ROUTED Metal4 ( 5000 5000 0 ) ( 5000 70000 0 )
  + USE SIGNAL ;
END NETS
END DESIGN
