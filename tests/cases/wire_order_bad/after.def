VERSION 5.8 ;
DESIGN wire_order_bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - n_moved ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 4520 * )
      NEW Metal1 ( 1000 1000 ) Via1_XY
      NEW Metal1 ( 5000 1000 ) Via1_XY ;
    - n_open ( u3 X ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 3000 ) ( 5000 * )
      NEW Metal2 ( 6000 3000 ) ( 9000 * )
      NEW Metal1 ( 1000 3000 ) Via1_XY
      NEW Metal1 ( 9000 3000 ) Via1_XY ;
END NETS
END DESIGN
