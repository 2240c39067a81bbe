VERSION 5.8 ;
DESIGN kasai_msg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 69984 332640 ) ;
SPECIALNETS 4 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 327240 ) ( 67824 327240 ) ;
    - _0200_
      + ROUTED M2 18 ( 21000 327600 ) ( 22000 327600 )
      NEW M1 18 ( 21500 327400 ) ( 21500 327800 ) ;
    - clknet_leaf_1 + USE CLOCK
      + ROUTED M3 18 ( 21300 327000 ) ( 21300 328000 ) ;
    - _0300_
      + ROUTED M2 18 ( 40000 300000 ) ( 41000 300000 ) ;
END SPECIALNETS
END DESIGN
